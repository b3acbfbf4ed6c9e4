read_db $::env(POSTROUTE_DIR)/$::env(POSTROUTE_NAME)_hold.odb
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/../constraints/scan_ports.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out_dir $::env(POSTROUTE_DIR)
set stage $::env(POSTROUTE_NAME)
set report $out_dir/reports/${stage}_route.txt
close [open $report w]

# WIRES AND GUIDES
# The global router takes a net that has a wire or guides as routed, and the repair sessions have moved the pins of
# many such nets, so every signal and clock wire and guide is removed first.
set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
    $net clearGuides
  }
}

# GLOBAL ROUTE
# The whole block is routed again globally, with the base's route settings (flow/route.tcl), and the guides of every
# net are written anew. An incremental global route in a session that has not routed globally writes no guides for
# the nets that lack them, and a net without guides gets no detailed route.
set adjustment $::env(ROUTE_ADJUSTMENT)
if {[llength $adjustment] == 1} {
  set adjustment [list M2-M7 $adjustment]
}
foreach {layers value} $adjustment {
  set_global_routing_layer_adjustment $layers $value
}
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $out_dir/reports/${stage}_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)

# DETAILED ROUTE FROM THE GUIDES
# The router routes the whole block again from the new guides, in one pass (POSTROUTE_DROUTE_END_ITER = 0), as the
# base's route does. Every net of two or more pins must have guides by now; the stage stops if one has none.
set missing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 &&
      [llength [$net getGuides]] == 0} {
    lappend missing [$net getName]
  }
}
set file [open $report a]
puts $file "signal and clock wires destroyed: $wires; nets of two or more pins without guides: [llength $missing]"
close $file
if {[llength $missing]} {
  error "detailed route: [llength $missing] nets have no guides after the global route, first [lrange $missing 0 9]"
}
set start [clock seconds]
detailed_route -output_drc $out_dir/reports/${stage}_route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $::env(POSTROUTE_DROUTE_END_ITER)
set file [open $report a]
puts $file "detailed route: [expr {[clock seconds] - $start}] s"
close $file
write_db $out_dir/${stage}_route.odb
check_antennas -report_file $out_dir/reports/${stage}_antennas.rpt

# FILL
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
