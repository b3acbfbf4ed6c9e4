# ECO REVISION AT 877 PS
# Each round runs the repair sessions of the routed database with its own edits, starting from a copy of the
# handed-off base before fill (postroute_route.odb) for the first round and from the round before for the next, with sign-off's parasitics of that start.
# No round resynthesizes. The instance count is held against the base database after every round.
BUILD ?= build/flow
ECO_BUILD = $(abspath $(BUILD)/..)/eco
ECO_PERIOD_PS = 877
ECO_LIMIT = 4000
ECO_ROUNDS = round1
# Round 1: at most this many LVT cells go to SLVT, then sizing and buffers for this many passes of repair_timing.
export ECO_SWAP_LIMIT = 2500
export ECO_SETUP_PASSES = 0
ECO_START_round1 = $(ECO_BUILD)/base_route.odb
ECO_SPEF_round1 = $(SIGNOFF_OUT)/full/parasitics
ECO_LAST = $(ECO_BUILD)/$(lastword $(ECO_ROUNDS))

.PHONY: eco eco-count eco-count-broken eco-frozen

eco: $(ECO_BUILD)/final.odb eco-count

$(ECO_BUILD)/base_route.odb: $(BUILD)/postroute_route.odb
	mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	cp $< $@

$(foreach round,$(ECO_ROUNDS),$(eval $(call postroute_sessions,$(ECO_BUILD),$(round),$(ECO_START_$(round)),$(ECO_SPEF_$(round)),eco/$(round).tcl,$(ECO_PERIOD_PS))))

$(ECO_BUILD)/final.odb: $(ECO_LAST).odb
	cp $(ECO_LAST).odb $@
	cp $(ECO_LAST).def $(ECO_BUILD)/final.def

# COUNT AGAINST THE BASE
eco-count: $(ECO_BUILD)/final.odb
	COUNT_BASE=$(HANDOFF_DB) COUNT_DB=$(ECO_BUILD)/final.odb COUNT_LIMIT=$(ECO_LIMIT) \
	  COUNT_REPORT=$(ECO_BUILD)/reports/count.txt \
	  $(COUNT_OPENROAD) -log $(ECO_BUILD)/logs/count.log eco/count_changes.tcl

# The bad database has one cell more than the limit moved by a site; the count must refuse it, and must fail
# on a database that does not exist.
ECO_BROKEN_COUNT = $(shell echo $$(($(ECO_LIMIT) + 1)))
eco-count-broken:
	mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	COUNT_BASE=$(HANDOFF_DB) COUNT_LIMIT=$(ECO_LIMIT) BROKEN_DB=$(ECO_BUILD)/broken_count.odb \
	  $(COUNT_OPENROAD) -log $(ECO_BUILD)/logs/break_count.log eco/break_count.tcl
	$(call expect_failure,COUNT_BASE=$(HANDOFF_DB) COUNT_DB=$(ECO_BUILD)/broken_count.odb COUNT_LIMIT=$(ECO_LIMIT) \
	  COUNT_REPORT=$(ECO_BUILD)/reports/broken_count.txt,eco/count_changes.tcl,$(ECO_BUILD)/logs/broken_count.log,FAIL $(ECO_BROKEN_COUNT) changed instances)
	$(call expect_failure,COUNT_BASE=$(HANDOFF_DB) COUNT_DB=$(ECO_BUILD)/missing.odb COUNT_LIMIT=$(ECO_LIMIT) \
	  COUNT_REPORT=$(ECO_BUILD)/reports/missing_count.txt,eco/count_changes.tcl,$(ECO_BUILD)/logs/missing_count.log,cannot be read)

# FROZEN NETLIST
# Sign-off's frozen check compares a round's database with the routed base: only sizes, buffers, inverter pairs,
# cloned gates and swaps of like pins may differ, and the clock tree, ports, pins and outline are kept.
ECO_ROUND ?= $(lastword $(ECO_ROUNDS))

eco-frozen: $(ECO_BUILD)/$(ECO_ROUND).odb
	signoff run signoff/omolon_tpr_eco.toml --only frozen -D odb=$(ECO_BUILD)/$(ECO_ROUND).odb \
	  -j $(NUM_CORES) --out $(SIGNOFF_OUT)/eco_$(ECO_ROUND)_frozen
