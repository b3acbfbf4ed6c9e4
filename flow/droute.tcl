read_db $::env(BUILD_DIR)/groute.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl

# DETAILED ROUTE
# The layers come from the global route's guides, M2 to M7 with pin access on M1.
# The router stops after DROUTE_END_ITER passes and keeps what violations are left, which the DRC report lists.
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $build/reports/route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $::env(DROUTE_END_ITER)
# The routed database is written before fill, so that a later step that stops keeps the route.
write_db $build/route.odb
check_antennas -report_file $build/reports/route_antennas.rpt

# FILL
# The placer fills each gap with cells of its neighbours' threshold voltage, so every flavour in use is listed.
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
connect_supplies "after the fill"

write_db $build/final.odb
write_def $build/final.def
