read_db $::env(BUILD_DIR)/placed.odb
source $::env(FLOW_DIR)/setup.tcl

# GLOBAL ROUTE ESTIMATE
# Signals stay on M2 to M7, since M8 and M9 carry the power mesh. The route
# is a congestion estimate of the placed design and is not saved.
set_global_routing_layer_adjustment M2-M7 0.3
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose
