read_db $::env(BUILD_DIR)/cts.odb
# FLOW_CORNERS = fast: this session loads the fast corner alone.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl
if {$flow_corners ne "fast"} {
  error "the scan hold step runs with FLOW_CORNERS = fast, not '$flow_corners'"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/scan_order.tcl

# HOLD ON THE SCAN INPUTS, FAST CORNER
# With both corners loaded, the registers behind the divider's gate read the slow corner's latency up to the gate at
# the fast corner as well, 150 ps later than with the fast corner alone. The scan inputs are therefore judged with
# the fast corner alone; their setup paths have no logic and most of the shift period to spare.
source $::env(FLOW_DIR)/hold_common.tcl
set hold_report [open $build/reports/hold_scan.txt w]
puts $hold_report "hold violations at the fast corner before: [sta::endpoint_violation_count min]"

# SCAN INPUTS
# A hop from one leaf to the next, which has no logic, misses hold by up to the skew between the leaves. Each scan
# input that misses by more than the hold margin gets a delay cell beside it, in rounds until none misses; in a round, the cells go in
# with the slack of the round's start, which repair_timing would take one endpoint at a time.
# With 3 ps on the placement estimate, about 900 scan inputs missed hold by up to 49.6 ps after routing (run R9),
# each on a hop between two leaves, whose skew the estimate does not hold. Those hops, now about 4,900, get a wider
# margin; a hop inside one leaf has no skew to lose.
set hold_margin_ps 3.0
set leaf_hop_margin_ps 20.0
set scan_inputs {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend scan_inputs [list $iterm "[$inst getName]/SI"]
  }
}
set scan_delay_cells 0
for {set round 0} {$round < 10} {incr round} {
  set missing {}
  foreach item $scan_inputs {
    lassign $item iterm name
    set slack [get_property [get_pins $name] slack_min]
    set margin [expr {[info exists leaf_hop_input($name)] ? $leaf_hop_margin_ps : $hold_margin_ps}]
    if {$slack ne "" && $slack ne "INF" && $slack < $margin} {
      lappend missing $item
    }
  }
  puts $hold_report "scan input round $round: [llength $missing] scan inputs under their margin"
  if {![llength $missing]} {
    break
  }
  foreach item $missing {
    lassign $item iterm name
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [get_nets -of_objects [get_pins $name]] \
      -load_pins [get_pins $name] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_scan_${round}_$scan_delay_cells
    incr scan_delay_cells
  }
  estimate_parasitics -placement
}
puts $hold_report "scan input delay cells: $scan_delay_cells"

puts $hold_report "hold violations at the fast corner after: [sta::endpoint_violation_count min]"
close $hold_report

detailed_placement
check_placement -verbose
connect_supplies "after the scan input delay cells"
write_db $build/hold_scan.odb
