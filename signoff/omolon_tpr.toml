include = ["signoff/omolon_tpr.limits.toml", "signoff/omolon_tpr.coverage.toml"]
design = "design.json"
patience = 4

# The database under judgement; a scratch run on an earlier stage sets -D odb=...
[vars]
odb = "build/flow/handoff.odb"

[files]
synth = "build/flow/results/asap7/omolon_tpr/base/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/handoff.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into 16 chains after global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_aresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a synchronizer in their own domain; the AXI4-Lite synchronizer output reaches the core strobes only through a second two-flop synchronizer in clk_core (u_axil_hold_sync), so a metastable first flop has a cycle to settle"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_aresetn"]
modes = ["shift"]
reason = "in shift mode scan_mode bypasses the reset synchronizers to the inactive level"

# POWER
[power]
mode = "func"
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram7_256x256 = 5.0

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register file answers OKAY (00) or SLVERR (10) only, so the low bit of each response is always 0"

[[allow]]
what = "constant_output"
names = ["fwd_out_tkeep[0]"]
reason = "every beat that egress sends carries at least its first byte, so the first keep bit is always 1"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "the registers are 32-bit words at word-aligned addresses, so the two byte-offset bits are ignored"
