read_db $::env(BUILD_DIR)/groute.odb
source $::env(FLOW_DIR)/setup.tcl

# DETAILED ROUTE
# The layers come from the global route's guides, M2 to M7 with pin access on M1.
# The router stops after DROUTE_END_ITER passes and keeps what violations are left, which the DRC report lists.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $::env(DROUTE_END_ITER)
check_antennas -report_file $build/reports/route_antennas.rpt

# FILL
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def
