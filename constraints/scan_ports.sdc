# Scan enable and test mode, from placement on. Units are ps.
# Both ports are static in functional use and change only in test, where the clock runs at the shift period and
# the shift constraints give them 40% of it. Here the same 3 ns of internal time is set against the core period
# by a negative input delay. Held at 50% of the core period they fail at every clock gate, whose clock arrives
# ahead of its registers, and in placement they took the worst slack (scan_mode to the AXI4-Lite readies, -674 ps)
# and 31,000 scan_en endpoints from the datapath. Sign-off holds both ports by case analysis in each mode.
set shift_period 5000
set scan_internal [expr {0.6 * $shift_period}]
set_input_delay {*}$core_outside -max [expr {$core_period - $scan_internal}] [get_ports {scan_en scan_mode}]
