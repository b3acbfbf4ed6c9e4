source [file join [file dirname [info script]] timing_setup.tcl]

# FAILING ENDPOINTS AT SLOW
# An endpoint in several path groups counts once, at its worst slack.
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
array set worst {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack >= 0} {
    continue
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![info exists worst($endpoint)] || $slack < $worst($endpoint)} {
    set worst($endpoint) $slack
  }
}

set failing [array size worst]
set wns 0.0
set tns 0.0
array set bins {}
foreach endpoint [array names worst] {
  set slack $worst($endpoint)
  set wns [expr {min($wns, $slack)}]
  set tns [expr {$tns + $slack}]
  incr bins([expr {int(floor($slack / 5.0))}])
}

# REPORT
set axil_period [format %g [get_property [get_clocks clk_axil] period]]
set lines [list "setup at slow, clk_core $core_period ps, clk_axil $axil_period ps" $conditions \
  [format "failing endpoints %d, WNS %.1f ps, TNS %.1f ps" $failing $wns $tns] \
  [format "%-18s %10s" "slack bin (ps)" endpoints]]
foreach bin [lsort -integer -decreasing [array names bins]] {
  lappend lines [format "%-18s %10d" [format "%d to %d" [expr {5 * $bin}] [expr {5 * ($bin + 1)}]] $bins($bin)]
}
# The base revision has no limit at 877 ps, so the count is judged only when
# MAX_FAILING is given, as for the ECO revision.
set status 0
if {[info exists ::env(MAX_FAILING)] && $::env(MAX_FAILING) ne ""} {
  if {$failing <= $::env(MAX_FAILING)} {
    lappend lines "PASS setup at $core_period ps, $failing failing endpoints, limit $::env(MAX_FAILING)"
  } else {
    lappend lines "FAIL setup at $core_period ps, $failing failing endpoints, limit $::env(MAX_FAILING)"
    set status 1
  }
} else {
  lappend lines "no limit given, figures only"
}
set report [open $::env(REPORT_FILE) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit $status
