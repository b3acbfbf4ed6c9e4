read_db $::env(BUILD_DIR)/tree_balance.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/supply.tcl
set_wire_rc -clock -layer M5

# TIMING WITH THE TREE
# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/../constraints/scan_ports.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set timing_report $build/reports/cts_timing.txt
report_checks -path_delay max -scenes slow -digits 1 > $timing_report
report_worst_slack -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report

# REPAIR
# Setup is repaired here at both corners; hold is repaired in its own stage (flow/hold.tcl), with the fast corner
# loaded alone.
set_thread_count $::env(REPAIR_THREADS)
repair_timing -setup -skip_pin_swap

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $timing_report
report_worst_slack -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_clock_skew -digits 1 >> $timing_report
report_clock_min_period >> $timing_report

connect_supplies "after the tree repair"
write_db $build/cts.odb
