# Scan shift mode at 200 MHz on the core clock pin. Units are ps and fF.
source /opt/signoff/sdc.tcl

set shift_period 5000

# CLOCKS
create_clock -name clk_shift -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV, and 10% on the SRAMs, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram7_256x256} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Shift holds the scan enable and test mode high; the reset synchronizers are bypassed by scan_mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set shift_outside [at_mean_arrival clk_shift]
set port_delay [expr {0.4 * $shift_period}]
set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay {*}$shift_outside -max $port_delay $inputs
set_input_delay {*}$shift_outside -min 0 $inputs
set_output_delay {*}$shift_outside -max $port_delay [all_outputs]
set_output_delay {*}$shift_outside -min 0 [all_outputs]
