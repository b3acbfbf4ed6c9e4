# Functional mode: scan off.
source constraints/omolon_tpr.sdc

# Scan is off in functional use; the flow's own SDC leaves these free so that gated registers are repaired in shift too.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
