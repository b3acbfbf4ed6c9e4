read_db $::env(REPORT_DB)
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# CLOCK TREE AND ROUTING
# The tree is known by the clock tree builder's buffer names.
set clock_tree 0
set routed 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set clock_tree 1
    break
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# PARASITICS
# REPORT_SPEF holds one file for both corners or words of the form
# corner=file. A routed database without SPEF is extracted with the kit's rules.
# They are loaded ahead of the SDC, whose port delays refer to the register
# nearest the mean clock arrival at the time it is read.
if {[info exists ::env(REPORT_SPEF)] && [string trim $::env(REPORT_SPEF)] ne ""} {
  set spef_files {}
  foreach word $::env(REPORT_SPEF) {
    if {[regexp {^([^=]+)=(.+)$} $word -> corner file]} {
      dict set spef_files $corner $file
    } else {
      foreach corner {slow fast} {
        dict set spef_files $corner $word
      }
    }
  }
  foreach corner {slow fast} {
    if {![dict exists $spef_files $corner]} {
      error "REPORT_SPEF names no file for the $corner corner"
    }
  }
  dict for {corner file} $spef_files {
    if {$corner ni {slow fast}} {
      error "REPORT_SPEF names corner $corner, which is neither slow nor fast"
    }
    if {![file readable $file]} {
      error "SPEF $file cannot be read"
    }
    read_spef -corner $corner $file
  }
  set parasitics "SPEF [join [lsort -unique [lmap file [dict values $spef_files] {file tail $file}]] {, }]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  # The timer sees the extraction only once it is read back as SPEF. Timed
  # straight after extraction, R9's final.odb read -124.2 ps against -425.4.
  set spef_file $build/reports/extracted_[pid].spef
  write_spef $spef_file
  foreach corner $flow_corners {
    read_spef -corner $corner $spef_file
  }
  file delete $spef_file
  set parasitics "extracted with the kit's rules"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# CONSTRAINTS
set ::clock_tree_built $clock_tree
read_sdc $::env(FLOW_SDC_FILE)
set core_period [format %g [get_property [get_clocks clk_core] period]]
if {abs($core_period - $::env(CORE_PERIOD_PS)) > 0.01} {
  error "clk_core has a period of $core_period ps, not the $::env(CORE_PERIOD_PS) ps asked for"
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

set conditions "[file tail $::env(REPORT_DB)], clock tree [expr {$clock_tree ? {built, propagated clocks} : {not built, ideal clocks}}], $parasitics"
