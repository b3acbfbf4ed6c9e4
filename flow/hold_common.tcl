# Shared by the hold steps (flow/hold_scan.tcl, hold_guard.tcl and hold.tcl), after setup.tcl.

# The platform bars the HB delay cells with every other fractional drive; hold repair may use them.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The SDC is read with the tree built, as after the tree stage.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/../constraints/scan_ports.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
