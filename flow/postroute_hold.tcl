read_db $::env(POSTROUTE_DIR)/$::env(POSTROUTE_NAME)_setup.odb
# FLOW_CORNERS = fast: this session loads the fast corner alone, as the hold stage does.
source $::env(FLOW_DIR)/setup.tcl
if {$flow_corners ne "fast"} {
  error "the hold session runs with FLOW_CORNERS = fast, not '$flow_corners'"
}
source $::env(FLOW_DIR)/postroute_common.tcl
set report $out_dir/reports/${stage}_hold.txt
close [open $report w]
set_thread_count $::env(REPAIR_THREADS)
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

postroute_timing $report "start, fast corner, sign-off parasitics"
set before [postroute_snapshot $block]

# HELD NETS
# The setup session's guard nets, the clock nets, and the fan-out of the tracker banks' read data, which is a
# one-cycle loop that no hold cell may enter.
set held {}
set guard_file [open $out_dir/reports/${stage}_guard_nets.txt]
foreach name [split [read $guard_file] "\n"] {
  set net [$block findNet $name]
  if {$name ne "" && $net ne "NULL"} {
    lappend held $net
  }
}
close $guard_file
set guard_count [llength $held]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend held $net
  }
}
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
set loop_nets {}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lreplace $queue end end]
  if {[dict exists $loop_nets [$net getName]]} {
    continue
  }
  dict set loop_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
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
lappend held {*}[dict values $loop_nets]
set set_here {}
foreach net $held {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend set_here $net
  }
}
set file [open $report a]
puts $file "held nets: $guard_count setup guard, [dict size $loop_nets] tracker loop, [llength $set_here] in all"
close $file

# HOLD REPAIR
set hold_margin_ps $::env(POSTROUTE_HOLD_MARGIN)
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5
foreach net $set_here {
  $net setDoNotTouch 0
}
postroute_timing $report "after hold repair, before legalization"

postroute_legalize $block $before
postroute_timing $report "after legalization (changed nets without wire parasitics)"

set counts [postroute_changes $block $before [postroute_snapshot $block] $out_dir/reports/${stage}_hold_changes.txt]
set file [open $report a]
puts $file "changed in the hold session: $counts"
close $file
write_db $out_dir/${stage}_hold.odb
