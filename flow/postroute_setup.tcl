read_db $::env(POSTROUTE_START)
# FLOW_CORNERS = slow: this session loads the slow corner alone.
source $::env(FLOW_DIR)/setup.tcl
if {$flow_corners ne "slow"} {
  error "the setup session runs with FLOW_CORNERS = slow, not '$flow_corners'"
}
source $::env(FLOW_DIR)/postroute_common.tcl
set report $out_dir/reports/${stage}_setup.txt
close [open $report w]
set_thread_count $::env(REPAIR_THREADS)

postroute_timing $report "start, slow corner, sign-off parasitics"
set before [postroute_snapshot $block]

# CLOCK TREE
# The tree is frozen in the ECO revision, so its nets are kept out of every repair. Its cells are left free: a
# dont-touch clock gate also bars buffers on its enable (RSZ-3006), and the dont-use list keeps their masters.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    lappend clock_nets $net
    $net setDoNotTouch 1
  }
}
if {![llength $clock_nets]} {
  error "no clock net found in $::env(POSTROUTE_START)"
}
set file [open $report a]
puts $file "clock nets held: [llength $clock_nets]"
close $file

# REPAIR
# POSTROUTE_EDITS names a script of edits (an ECO round) that takes the place of the stock repair below.
set setup_margin_ps $::env(POSTROUTE_SETUP_MARGIN)
if {[info exists ::env(POSTROUTE_EDITS)] && $::env(POSTROUTE_EDITS) ne ""} {
  source $::env(POSTROUTE_EDITS)
} else {
  repair_design -slew_margin 10
  postroute_timing $report "after repair_design"
  repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap -max_passes $::env(POSTROUTE_SETUP_PASSES)
}
postroute_timing $report "after the edits, before legalization"

postroute_legalize $block $before
foreach net $clock_nets {
  $net setDoNotTouch 0
}
postroute_timing $report "after legalization (changed nets without wire parasitics)"

# SETUP GUARD FOR THE HOLD SESSION
# The hold session sees only the fast corner, so every net on the worst setup path of each endpoint with less than
# the guard of slack here is held there.
set guard_ps 30.0
set guard_nets {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $guard_ps] {
  foreach pin [[$path_end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      dict set guard_nets [[sta::sta_to_db_net $net] getName] 1
    }
  }
}
set guard_file [open $out_dir/reports/${stage}_guard_nets.txt w]
puts $guard_file [join [lsort [dict keys $guard_nets]] "\n"]
close $guard_file

set counts [postroute_changes $block $before [postroute_snapshot $block] $out_dir/reports/${stage}_setup_changes.txt]
set file [open $report a]
puts $file "changed in the setup session: $counts"
puts $file "setup guard nets for the hold session: [dict size $guard_nets]"
close $file
write_db $out_dir/${stage}_setup.odb
