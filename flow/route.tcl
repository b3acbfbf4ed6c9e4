read_db $::env(BUILD_DIR)/$::env(ROUTE_BASE).odb
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/../constraints/scan_ports.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals stay on M1 to M7, since M8 and M9 carry the power mesh. Clock nets may use M2 to M7 as well: with the
# gated leaf buffers of flow/cts.tcl, 417 gated trunks cross the egress band, and with clocks held to M4 to M7 the
# tree of R14's placement routed with 5,431 overflows, 5,261 of them on M4 and M6; on M2 to M7, with 298 (run R16).
# Overflow left
# by the global router is kept and reported, so that detailed routing shows
# where it lands as DRC.
# ROUTE_ADJUSTMENT is one value for M2 to M7, or pairs of layers and values.
set adjustment $::env(ROUTE_ADJUSTMENT)
if {[llength $adjustment] == 1} {
  set adjustment [list M2-M7 $adjustment]
}
foreach {layers value} $adjustment {
  set_global_routing_layer_adjustment $layers $value
}
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $build/reports/route_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)
estimate_parasitics -global_routing

set timing_report $build/reports/route_timing.txt
set timing_file [open $timing_report w]
close $timing_file
proc report_route_timing {title} {
  global timing_report
  set timing_file [open $timing_report a]
  puts $timing_file "== $title"
  close $timing_file
  report_worst_slack -max -digits 1 >> $timing_report
  report_worst_slack -min -digits 1 >> $timing_report
  report_tns -digits 1 >> $timing_report
  report_check_types -max_slew -max_capacitance -violators >> $timing_report
}
report_route_timing "global route"

# REPAIR WITH THE GLOBAL ROUTE
# The placement estimate misses the detours of the global route: on run R4 one egress net of 1.09 ns wire delay
# took the slow corner's setup to -818 ps, and 1,751 pins broke the slew limit. With GRT_REPAIR of 1, slew and
# capacitance are repaired with the global route's parasitics and the nets that the repair changed are routed
# again; with 2, setup is repaired after that as well. On R8's route, repair_design and the incremental route took
# eight minutes and left 109 of 1,627 pins over the slew or capacitance limit (run E4); repair_timing was stopped
# there unfinished.
if {$::env(GRT_REPAIR) >= 1} {
  set_thread_count $::env(REPAIR_THREADS)
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/route_congestion_repair_design.rpt
  estimate_parasitics -global_routing
  report_route_timing "after repair_design"
}
if {$::env(GRT_REPAIR) >= 2} {
  repair_timing -setup -skip_pin_swap
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/route_congestion_repair_timing.rpt
  estimate_parasitics -global_routing
  report_route_timing "after repair_timing"
}
if {$::env(GRT_REPAIR) >= 1} {
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    >> $timing_report
}

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

write_db $build/groute.odb
