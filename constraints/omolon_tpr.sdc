# Units are ps and fF, as in the ASAP7 Liberty.
source /opt/signoff/sdc.tcl

if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 909
}
set axil_period [expr {2 * $core_period}]

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk]

# The AXI4-Lite clock is the clock gate's output, open on alternate core cycles with a high phase of half a core
# cycle, so it is synchronous and timed against clk_core with no exception.
set axil_gate_out [get_pins -hierarchical -filter "lib_pin_name == GCLK" *u_axil_gate*]
create_generated_clock -name clk_axil -source [get_ports clk] -edges {1 2 5} $axil_gate_out

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV, and 10% on the SRAMs, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram7_256x256} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_outside [at_mean_arrival clk_core]
set axil_outside [at_mean_arrival clk_axil]

proc core_budget {ports share} {
    global core_outside core_period
    set delay [expr {$share * $core_period / 100.0}]
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$core_outside -max $delay $inputs
        set_input_delay {*}$core_outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$core_outside -max $delay $outputs
        set_output_delay {*}$core_outside -min 0 $outputs
    }
}

# FORWARD INGRESS AND DESCRIPTORS
core_budget {fwd_in_*} 40
core_budget {desc_*} 46

# FORWARD EGRESS
core_budget {fwd_out_*} 40

# REVERSE HEADER STREAM
core_budget {rev_in_* rev_out_*} 48

# AXI4-LITE, half of its own period
set axil_delay [expr {0.5 * $axil_period}]
set axil_inputs [get_ports axil_* -filter "direction == input"]
set axil_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$axil_outside -max $axil_delay $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max $axil_delay $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# RESET, STATUS AND SCAN PORTS
core_budget {rst_n irq clkdiv_phase scan_en scan_mode scan_in* scan_out*} 50
