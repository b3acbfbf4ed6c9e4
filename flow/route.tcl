read_db $::env(BUILD_DIR)/cts.odb
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/../constraints/scan_ports.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals stay on M1 to M7, since M8 and M9 carry the power mesh.
set_global_routing_layer_adjustment M2-M7 0.3
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

set timing_report $build/reports/route_timing.txt
report_worst_slack -max -digits 1 > $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
  -save_guide_updates -verbose 1
check_antennas -report_file $build/reports/route_antennas.rpt

# FILL
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def
