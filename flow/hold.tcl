read_db $::env(BUILD_DIR)/hold_scan.odb
# FLOW_CORNERS = fast: this session loads the fast corner alone.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl
if {$flow_corners ne "fast"} {
  error "the hold step runs with FLOW_CORNERS = fast, not '$flow_corners'"
}
set block [ord::get_db_block]

# HOLD REPAIR, FAST CORNER
# The scan inputs have their delay cells from flow/hold_scan.tcl; the rest is repaired here with the fast corner
# alone. With both corners loaded, the registers behind the divider's gate take the slow corner's latency up to the
# gate at the fast one too (594 against 443 ps), and repair stopped with 107 endpoints failing, the worst an AXI4-Lite
# scan input at -127.0 ps that the fast corner alone does not show (run H1). Setup at the slow corner is kept by the
# nets that flow/hold_guard.tcl lists.
source $::env(FLOW_DIR)/hold_common.tcl
set hold_report [open $build/reports/hold.txt w]
puts $hold_report "hold violations at the fast corner before: [sta::endpoint_violation_count min]"

# SETUP GUARD
set held_nets {}
set guard_file [open $build/reports/hold_guard_nets.txt]
foreach line [split [read $guard_file] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    dict set held_nets $line 1
  }
}
close $guard_file
puts $hold_report "setup guard nets held: [dict size $held_nets]"

# THE TRACKER LOOP
# The tracker's read, adjust and write loop has one cycle from the bank read to the record register, so no hold
# buffer may go into it (specification, Flow tracker and Timing budgets). Every net in the combinational fan-out of
# the banks' read data is held while hold is repaired; the banks' address and write branches stay free for buffers.
set loop_nets {}
set queue {}
foreach inst [$block getInsts] {
  if {![string match u_tracker/* [$inst getName]] || ![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match rdata_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lreplace $queue end end]
  if {[dict exists $loop_nets [$net getName]]} {
    continue
  }
  dict set loop_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
if {![dict size $loop_nets]} {
  error "no net was found in the fan-out of the tracker banks' read data"
}
puts $hold_report "tracker loop nets held: [dict size $loop_nets]"
# The nets are held by the database's dont-touch flag, found by their database names.
set held {}
foreach name [dict keys [dict merge $held_nets $loop_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held net $name is not in the database"
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# THE REST
set hold_margin_ps 3.0
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 30
foreach net $held {
  $net setDoNotTouch 0
}
puts $hold_report "hold violations at the fast corner after: [sta::endpoint_violation_count min]"

# COUNT
# Both steps name their cells hold followed by numbers (an RTL register may start with hold too). Each is counted by
# the unit of the first load past any other hold cells: a unit, "port", or "top level" for the port buffers and other
# cells outside the units, with the SRAM inputs' share of each unit apart. Any hold cell on a loop net is named and stops the stage.
proc hold_is_cell {inst} {
  return [expr {[regexp {^hold([0-9]+|_scan_[0-9]+_[0-9]+)$} [lindex [split [$inst getName] /] end]]
                && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]}]
}
proc hold_unit {inst} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      return other
    }
    set net [$out getNet]
    if {[llength [$net getBTerms]]} {
      return port
    }
    set next ""
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {![hold_is_cell [$load getInst]]} {
        set name [[$load getInst] getName]
        set unit [expr {[string first / $name] < 0 ? "top level" : [lindex [split $name /] 0]}]
        if {[[[$load getInst] getMaster] isBlock]} {
          append unit " SRAM inputs"
        }
        return $unit
      }
      set next [$load getInst]
    }
    if {$next eq ""} {
      return other
    }
    set inst $next
  }
  return other
}
set hold_by_unit {}
set in_loop 0
foreach inst [$block getInsts] {
  if {![hold_is_cell $inst]} {
    continue
  }
  set unit [hold_unit $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $loop_nets [[$iterm getNet] getName]]} {
      incr in_loop
      puts $hold_report "in the tracker loop: [$inst getName]"
    }
  }
  dict incr hold_by_unit $unit
}
set total 0
foreach unit [lsort [dict keys $hold_by_unit]] {
  puts $hold_report [format "%-32s %6d" $unit [dict get $hold_by_unit $unit]]
  incr total [dict get $hold_by_unit $unit]
}
puts $hold_report "hold cells: $total, of which in the tracker loop: $in_loop"
close $hold_report
if {$in_loop} {
  error "$in_loop hold cells went into the tracker loop"
}

detailed_placement
check_placement -verbose
connect_supplies "after hold repair"
write_db $build/hold.odb
