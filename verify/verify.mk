# OWN VERIFICATION
BUILD ?= build/flow
VERIFY_BUILD = $(BUILD)/verify
VERIFY_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VERIFY_MODELS = $(sort $(wildcard rtl/models/*.v)) verify/icg_model.v
VERIFY_THREADS = 2

.PHONY: xprop xprop-broken reverse-latency reverse-latency-broken scan-shift scan-shift-broken

# X PROPAGATION
# Once with the clk_axil gate's latch unknown at power-up and once with it closed, which gives clk_axil no edge
# in the power-up reset.
xprop:
	verify/run_sim.sh xprop $(VERIFY_BUILD)/xprop xprop_bench -- \
	  $(VERIFY_RTL) $(VERIFY_MODELS) verify/xprop_bench.v
	verify/run_sim.sh xprop_gate_closed $(VERIFY_BUILD)/xprop xprop_bench +gate_closed -- \
	  $(VERIFY_RTL) $(VERIFY_MODELS) verify/xprop_bench.v

# The bad copy leaves the valid of the reverse path's output register without its reset.
XPROP_BROKEN_RTL = $(VERIFY_BUILD)/xprop_broken/rtl

xprop-broken:
	rm -rf $(XPROP_BROKEN_RTL)
	mkdir -p $(XPROP_BROKEN_RTL)
	cp $(VERIFY_RTL) $(XPROP_BROKEN_RTL)/
	sed -i '/if (core_reset) begin/,/end else begin/{/output_valid <= 1.b0;/d}' $(XPROP_BROKEN_RTL)/tpr_reverse.v
	if cmp -s rtl/tpr_reverse.v $(XPROP_BROKEN_RTL)/tpr_reverse.v; then \
	  echo "FAIL xprop-broken: the reset was not removed"; exit 1; \
	fi
	if verify/run_sim.sh xprop $(VERIFY_BUILD)/xprop_broken xprop_bench -- \
	  $(addprefix $(XPROP_BROKEN_RTL)/,$(notdir $(VERIFY_RTL))) $(VERIFY_MODELS) verify/xprop_bench.v; then \
	  echo "FAIL xprop-broken: xprop passed RTL with a reset removed"; exit 1; \
	else \
	  echo "PASS xprop-broken: xprop refused RTL with a reset removed"; \
	fi

# REVERSE PATH LATENCY
REVERSE_LIMIT = 6

reverse-latency:
	verify/reverse_latency.sh $(VERIFY_BUILD)/reverse $(REVERSE_LIMIT) $(VERIFY_THREADS)

# The design gives 5 cycles, so a limit of 2 must be refused.
reverse-latency-broken:
	if verify/reverse_latency.sh $(VERIFY_BUILD)/reverse_broken 2 $(VERIFY_THREADS); then \
	  echo "FAIL reverse-latency-broken: a limit of 2 cycles was met"; exit 1; \
	else \
	  echo "PASS reverse-latency-broken: a limit of 2 cycles was refused"; \
	fi

# SCAN SHIFT
SCAN_DB = $(HANDOFF_DB)

scan-shift:
	verify/scan_shift.sh $(SCAN_DB) $(VERIFY_BUILD)/scan

# CI shifts the chains of the database that it places (CHECK_STAGE, with CI's gplaced), whose netlist has the
# stitched chains and no clock tree yet. The shift runs every flop, so a register clock gate that stays shut while
# scan_en is 1 leaves its flops out of the shift there, and scan_out shows it.
.PHONY: scan-shift-stage scan-shift-stage-broken
scan-shift-stage: $(BUILD)/$(CHECK_STAGE).odb
	verify/scan_shift.sh $< $(VERIFY_BUILD)/scan_$(CHECK_STAGE)

scan-shift-stage-broken: $(BUILD)/$(CHECK_STAGE).odb
	if verify/scan_shift.sh $< $(VERIFY_BUILD)/scan_$(CHECK_STAGE)_broken broken; then \
	  echo "FAIL scan-shift-stage-broken: scan-shift passed a netlist with a link cut"; exit 1; \
	else \
	  echo "PASS scan-shift-stage-broken: scan-shift refused a netlist with a link cut"; \
	fi

# The bad netlist has the scan input of its middle scan flop tied back to that flop's own output.
scan-shift-broken:
	if verify/scan_shift.sh $(SCAN_DB) $(VERIFY_BUILD)/scan_broken broken; then \
	  echo "FAIL scan-shift-broken: scan-shift passed a netlist with a link cut"; exit 1; \
	else \
	  echo "PASS scan-shift-broken: scan-shift refused a netlist with a link cut"; \
	fi
