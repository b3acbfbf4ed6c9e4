# OMOLON-TPR, TCP payload rewrite slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000 placed instances

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909                  # 1.10 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_axil"]
modes = ["func"]
period_ns = 1.818                  # half the core clock
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_shift"]
modes = ["shift"]
period_ns = 5.0                    # scan shift, 200 MHz on the core clock pin
uncertainty_ns = [0.008, 0.025]

# PORTS, functional mode, as a share of the clock that times each port
[[timing.port]]
name = ["fwd_in_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_pct = [0.0, 46.0]
output_pct = [0.0, 46.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["fwd_out_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rev_in_*", "rev_out_*"]
modes = ["func"]
input_pct = [0.0, 48.0]
output_pct = [0.0, 48.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_pct = [0.0, 50.0]            # of clk_axil
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# PORTS, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_egress_gbps"       # FIGURE egress_gbps from the workload run
min = 563.0                        # one 64-byte beat per cycle at 1.10 GHz

# OUTLINE, fixed at RTL freeze: 48% starting utilization of the synthesized cells and macros, north edge 1.6 times
# the side (core 324.864 x 203.04 um inside a 2.16 um margin)
[[goal]]
figure = "die_area_um2"
max = 68300.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
