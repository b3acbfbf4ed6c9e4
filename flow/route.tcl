read_db $::env(BUILD_DIR)/$::env(ROUTE_BASE).odb
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/../constraints/scan_ports.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals stay on M1 to M7, since M8 and M9 carry the power mesh. Overflow left
# by the global router is kept and reported, so that detailed routing shows
# where it lands as DRC.
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $build/reports/route_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

set timing_report $build/reports/route_timing.txt
report_worst_slack -max -digits 1 > $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

write_db $build/groute.odb
