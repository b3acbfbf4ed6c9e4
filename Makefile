SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

# FLOW SETTINGS
# Results repeat exactly only at a fixed thread count.
NUM_CORES = 6
TREE_CORES = 12
REPAIR_CORES = 4
HOLD_CORES = 4
BALANCE_CORES = 3
GROUTE_CORES = 6
ROUTE_CORES = 12
HOLD_REPAIR = 1
# With 0.3 on M2 to M7 the global router was still removing overflow in its 18th extra pass after 30 minutes.
# With 0.15 it ended with none after 37 minutes.
ROUTE_ADJUSTMENT = 0.15
# Passes of the global router to remove overflow (the tool's default is 50). With the egress placement guide,
# five passes took 11 minutes and left 34 overflows (run R8); without it fifty took 1 h 40 min and left 24 with
# 420,000 um of detours (run R6).
ROUTE_CONGESTION_ITERATIONS = 5
# 1: slew and capacitance are repaired with the global route's parasitics, and the changed nets routed again; 2: setup
# too. On a route with overflow each repeater rerouted its nets and repair_design took over 47 minutes without an end
# (run E1); on R8's route (34 overflows) it took eight minutes and left 109 of 1,627 pins over the slew or capacitance
# limit, setup from -403.0 to -385.7 ps (run E4, stopped unfinished in repair_timing).
GRT_REPAIR = 1
# The detailed router's passes count from 0, so 0 is one pass. On this block (about 119,000 instances) one pass
# takes over two hours on 12 threads and its memory reaches 48 GB, so the base stops after the first pass and keeps
# the violations that are left; the routing check of the whole sign-off lists them.
DROUTE_END_ITER = 0
# 1: the units are synthesized as one flat module, so that the mapper can take the inverter after each QN-only flop
# into the logic of the next unit. It left 99,169 cells (10,056 inverters) in place of 104,827 (15,642), but placed
# setup went from -88.2 to -169.3 ps, with 7,477 SLVT cells against 23,238 (run S5).
FLAT_SYNTHESIS = 0
BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FLOW_SDC ?= constraints/omolon_tpr.sdc
# Defined ahead of every rule that names them in a target or prerequisite, which make expands as it reads.
SIGNOFF_CONFIG = signoff/omolon_tpr.toml
SIGNOFF_OUT = $(abspath $(BUILD)/..)/signoff
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export BUILD_DIR = $(abspath $(BUILD))
export FLOW_SDC_FILE = $(abspath $(FLOW_SDC))
export FLOW_DIR = $(CURDIR)/flow
export NUM_CORES

# ORFS's own stages share files (its synthesis writes and reads a memory list in one folder) and run one at a time:
# under the jobserver of `make -j3` (make ci) two of them ran together and synthesis read an empty file (CI at
# 3ac8046, mem_dump.py JSONDecodeError).
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD_DIR) FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(FLOW_SDC_FILE) \
	DONT_USE_CELLS="$(DONT_USE)" SYNTH_HIERARCHICAL=$(if $(filter 1,$(FLAT_SYNTHESIS)),0,1)
SYNTH_RESULTS = $(BUILD)/results/asap7/omolon_tpr/base
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place cts hold route gds groute ir ir-db check-floorplan check-floorplan-broken check-supply-broken ci-flow clean-flow FORCE

# CONTENT STAMPS
# A stage is redone when the content of its sources changes, not their dates, so that a checkout over a kept
# build folder rebuilds only what changed. A stamp is rewritten only when the checksums of its sources differ.
STAMPS = $(BUILD)/stamps
SOURCES_synth = $(RTL_FILES) $(FLOW_SDC) flow/config.mk flow/unit_names.tcl
SOURCES_units = flow/report_units.tcl
SOURCES_floorplan = flow/setup.tcl flow/floorplan.tcl
SOURCES_pins = flow/pins.tcl
SOURCES_pdn = flow/pdn.tcl
SOURCES_scan = flow/scan.tcl
SOURCES_place = flow/place.tcl flow/supply.tcl $(FLOW_SDC) constraints/scan_ports.sdc
SOURCES_image = flow/layout_image.py
SOURCES_ir = flow/ir.tcl
SOURCES_groute = flow/groute.tcl
SOURCES_cts = flow/cts.tcl $(FLOW_SDC) constraints/scan_ports.sdc
SOURCES_tree_balance = flow/tree_balance.tcl flow/setup.tcl $(FLOW_SDC) constraints/scan_ports.sdc
SOURCES_cts_repair = flow/cts_repair.tcl flow/supply.tcl flow/setup.tcl $(FLOW_SDC) constraints/scan_ports.sdc
SOURCES_hold_scan = flow/hold_scan.tcl flow/supply.tcl flow/scan_order.tcl flow/hold_common.tcl flow/setup.tcl $(FLOW_SDC) constraints/scan_ports.sdc
SOURCES_hold_guard = flow/hold_guard.tcl flow/hold_common.tcl flow/setup.tcl $(FLOW_SDC) constraints/scan_ports.sdc
SOURCES_hold = flow/hold.tcl flow/supply.tcl flow/hold_common.tcl flow/setup.tcl $(FLOW_SDC) constraints/scan_ports.sdc
SOURCES_route = flow/route.tcl constraints/scan_ports.sdc
SOURCES_droute = flow/droute.tcl flow/supply.tcl
SOURCES_gds = flow/config.mk

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SOURCES_$*); $(if $(STAMP_SETTINGS_$*),echo "$(STAMP_SETTINGS_$*)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# SYNTHESIS
synth: $(BUILD)/reports/synth_units.txt

# ORFS redoes synthesis only for newer RTL or libraries, so its results are removed when the stamp changes. The flat
# netlist's mapped cells are then given the unit of the logic they feed.
STAMP_SETTINGS_synth = FLAT_SYNTHESIS=$(FLAT_SYNTHESIS)

$(SYNTH_RESULTS)/1_synth.odb: $(STAMPS)/synth.sha256
	rm -f $(SYNTH_RESULTS)/1_*
	$(ORFS) synth
	$(if $(filter 1,$(FLAT_SYNTHESIS)),SYNTH_DB=$@ $(OPENROAD) -log $(BUILD)/logs/unit_names.log flow/unit_names.tcl)

$(BUILD)/reports/synth_units.txt: $(SYNTH_RESULTS)/1_synth.odb $(STAMPS)/units.sha256
	mkdir -p $(BUILD)/reports $(BUILD)/logs
	STAGE_DB=$(SYNTH_RESULTS)/1_synth.odb UNIT_REPORT=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/synth_units.log flow/report_units.tcl

# FLOORPLAN, PINS, POWER GRID
floorplan: $(BUILD)/pdn.odb

$(BUILD)/floorplan.odb: $(SYNTH_RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha256
	$(OPENROAD) -log $(BUILD)/logs/floorplan.log flow/floorplan.tcl

$(BUILD)/pins.odb: $(BUILD)/floorplan.odb $(STAMPS)/pins.sha256
	$(OPENROAD) -log $(BUILD)/logs/pins.log flow/pins.tcl

$(BUILD)/pdn.odb: $(BUILD)/pins.odb $(STAMPS)/pdn.sha256
	$(OPENROAD) -log $(BUILD)/logs/pdn.log flow/pdn.tcl

# SCAN AND PLACEMENT
place: $(BUILD)/placed.odb $(BUILD)/reports/placed.png

$(BUILD)/scan.odb: $(BUILD)/pdn.odb $(STAMPS)/scan.sha256
	$(OPENROAD) -log $(BUILD)/logs/scan.log flow/scan.tcl

$(BUILD)/placed.odb: $(BUILD)/scan.odb $(STAMPS)/place.sha256
	$(OPENROAD) -log $(BUILD)/logs/place.log flow/place.tcl

# CI takes the flow through global placement and the scan chains only.
$(BUILD)/gplaced.odb: $(BUILD)/scan.odb $(STAMPS)/place.sha256
	PLACE_STOP=global $(OPENROAD) -log $(BUILD)/logs/gplace.log flow/place.tcl

$(BUILD)/reports/placed.png: $(BUILD)/placed.odb $(STAMPS)/image.sha256
	klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD)/placed.def -rd image=$@

# CLOCK TREE, ROUTING AND GDS
# These stages run on their own thread counts, pinned as well.
OPENROAD_TREE = openroad -no_init -threads $(TREE_CORES) -exit
OPENROAD_BALANCE = openroad -no_init -threads $(BALANCE_CORES) -exit
OPENROAD_GROUTE = openroad -no_init -threads $(GROUTE_CORES) -exit
OPENROAD_ROUTE = openroad -no_init -threads $(ROUTE_CORES) -exit

cts: $(BUILD)/cts.odb

$(BUILD)/cts_tree.odb: $(BUILD)/placed.odb $(STAMPS)/cts.sha256
	$(OPENROAD_TREE) -log $(BUILD)/logs/cts.log flow/cts.tcl

# The tree builder leaves gated branches up to 180 ps after the register mean. The balance step takes delay out
# ahead of them, measured at the slow corner alone, before setup is repaired at both corners.
$(BUILD)/tree_balance.odb: $(BUILD)/cts_tree.odb $(STAMPS)/tree_balance.sha256
	FLOW_CORNERS=slow $(OPENROAD_BALANCE) -log $(BUILD)/logs/tree_balance.log flow/tree_balance.tcl

$(BUILD)/cts.odb: $(BUILD)/tree_balance.odb $(STAMPS)/cts_repair.sha256
	REPAIR_THREADS=$(REPAIR_CORES) $(OPENROAD_TREE) -log $(BUILD)/logs/cts_repair.log flow/cts_repair.tcl

# HOLD
# Delay cells on the scan inputs, then the nets of setup-critical paths at the slow corner, then hold repair at the
# fast corner that leaves those nets alone; each step loads one corner. With HOLD_REPAIR = 1 the route starts from
# the hold stage's database, else from the tree's. The setting is part of the route stage's stamp, so that changing
# it routes again.
OPENROAD_HOLD = openroad -no_init -threads $(HOLD_CORES) -exit
ROUTE_BASE = $(if $(filter 1,$(HOLD_REPAIR)),hold,cts)
STAMP_SETTINGS_route = ROUTE_BASE=$(ROUTE_BASE) ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) GRT_REPAIR=$(GRT_REPAIR) \
	ROUTE_CONGESTION_ITERATIONS=$(ROUTE_CONGESTION_ITERATIONS)
STAMP_SETTINGS_droute = DROUTE_END_ITER=$(DROUTE_END_ITER)

hold: $(BUILD)/hold.odb

$(BUILD)/hold_scan.odb: $(BUILD)/cts.odb $(STAMPS)/hold_scan.sha256
	FLOW_CORNERS=fast $(OPENROAD_HOLD) -log $(BUILD)/logs/hold_scan.log flow/hold_scan.tcl

$(BUILD)/reports/hold_guard_nets.txt: $(BUILD)/hold_scan.odb $(STAMPS)/hold_guard.sha256
	FLOW_CORNERS=slow $(OPENROAD_HOLD) -log $(BUILD)/logs/hold_guard.log flow/hold_guard.tcl

$(BUILD)/hold.odb: $(BUILD)/hold_scan.odb $(BUILD)/reports/hold_guard_nets.txt $(STAMPS)/hold.sha256
	FLOW_CORNERS=fast $(OPENROAD_HOLD) -log $(BUILD)/logs/hold.log flow/hold.tcl

route: $(BUILD)/final.odb

$(BUILD)/groute.odb: $(BUILD)/$(ROUTE_BASE).odb $(STAMPS)/route.sha256
	ROUTE_BASE=$(ROUTE_BASE) ROUTE_ADJUSTMENT='$(ROUTE_ADJUSTMENT)' GRT_REPAIR=$(GRT_REPAIR) REPAIR_THREADS=$(GROUTE_CORES) \
	  ROUTE_CONGESTION_ITERATIONS=$(ROUTE_CONGESTION_ITERATIONS) \
	  $(OPENROAD_GROUTE) -log $(BUILD)/logs/route.log flow/route.tcl

$(BUILD)/final.odb: $(BUILD)/groute.odb $(STAMPS)/droute.sha256
	DROUTE_END_ITER=$(DROUTE_END_ITER) $(OPENROAD_ROUTE) -log $(BUILD)/logs/droute.log flow/droute.tcl

# HAND-OFF DATABASE AND GDS
# The base is handed off after the repair on the routed database below: handoff.odb is postroute.odb, and sign-off,
# the own checks and the views read it. The stock fakeram and fakeregfile views have no layout, so they stay empty
# cells in the GDS.
# HANDOFF_FROM = route hands off final.odb, the detailed route without that repair, and is for a sign-off of the
# route alone; the run record and the README then say that the post-route repair did not run.
HANDOFF_DB = $(BUILD)/handoff.odb
HANDOFF_GDS = $(BUILD)/handoff.gds
HANDOFF_FROM = postroute
ifeq ($(filter postroute route,$(HANDOFF_FROM)),)
$(error HANDOFF_FROM is postroute or route, not '$(HANDOFF_FROM)')
endif

gds: $(HANDOFF_GDS) $(BUILD)/reports/handoff.png

ifeq ($(HANDOFF_FROM),route)
$(HANDOFF_DB): $(BUILD)/final.odb FORCE
	cmp -s $(BUILD)/final.odb $@ || cp $(BUILD)/final.odb $@
	cmp -s $(BUILD)/final.def $(BUILD)/handoff.def || cp $(BUILD)/final.def $(BUILD)/handoff.def
else
$(HANDOFF_DB): $(BUILD)/postroute.odb $(BUILD)/reports/postroute_count.txt FORCE
	cmp -s $(BUILD)/postroute.odb $@ || cp $(BUILD)/postroute.odb $@
	cmp -s $(BUILD)/postroute.def $(BUILD)/handoff.def || cp $(BUILD)/postroute.def $(BUILD)/handoff.def
endif

$(HANDOFF_GDS): $(HANDOFF_DB) $(STAMPS)/gds.sha256
	cp $(BUILD)/handoff.def $(SYNTH_RESULTS)/6_final.def
	$(ORFS) do-gds GDS_ALLOW_EMPTY='fake.*'
	cp $(SYNTH_RESULTS)/6_final.gds $@

$(BUILD)/reports/handoff.png: $(HANDOFF_DB) $(STAMPS)/image.sha256
	klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD)/handoff.def -rd image=$@

# REPAIR ON THE ROUTED DATABASE
# Three sessions on the routed database before fill, each with sign-off's parasitics of one corner: slew and setup
# at the slow corner, hold at the fast corner, then the changed nets routed again globally, the whole block routed
# again in detail from the guides, and fill. Only changed cells are legalized. The same sessions run the ECO rounds
# below, with a round's edits in place of the stock repair.
# The parasitics come from sign-off's extraction of the routed database (final.odb), in a run of its own.
POSTROUTE_CORES = 8
POSTROUTE_SPEF ?= $(SIGNOFF_OUT)/routed/parasitics
POSTROUTE_SETUP_MARGIN = 5
POSTROUTE_HOLD_MARGIN = 5
POSTROUTE_SETUP_PASSES = 4
# The route session routes every net again in detail, so it stops after one pass (0), as the base's route does.
POSTROUTE_DROUTE_END_ITER = 0
POSTROUTE_SOURCES = flow/postroute_common.tcl flow/setup.tcl $(FLOW_SDC) constraints/scan_ports.sdc
OPENROAD_POSTROUTE = openroad -no_init -threads $(POSTROUTE_CORES) -exit
# The route session routes the whole block again from its guides, as the base's detailed route does, on as many
# threads.
POSTROUTE_ROUTE_CORES = $(ROUTE_CORES)
OPENROAD_POSTROUTE_ROUTE = openroad -no_init -threads $(POSTROUTE_ROUTE_CORES) -exit
COUNT_OPENROAD = openroad -no_init -threads 1 -exit

# $(call postroute_env,folder,name,start database,parasitics folder,edits,core period in ps)
postroute_env = POSTROUTE_DIR=$(1) POSTROUTE_NAME=$(2) POSTROUTE_START=$(3) POSTROUTE_SPEF=$(4) POSTROUTE_EDITS=$(5) \
	CORE_PERIOD_PS=$(6) POSTROUTE_SETUP_MARGIN=$(POSTROUTE_SETUP_MARGIN) POSTROUTE_HOLD_MARGIN=$(POSTROUTE_HOLD_MARGIN) \
	POSTROUTE_SETUP_PASSES=$(POSTROUTE_SETUP_PASSES) POSTROUTE_DROUTE_END_ITER=$(POSTROUTE_DROUTE_END_ITER) \
	ROUTE_ADJUSTMENT='$(ROUTE_ADJUSTMENT)' ROUTE_CONGESTION_ITERATIONS=$(ROUTE_CONGESTION_ITERATIONS) REPAIR_THREADS=$(POSTROUTE_CORES)

# $(call postroute_sessions,folder,name,start database,parasitics folder,edits,core period in ps)
define postroute_sessions
$(1)/$(2)_setup.odb: $(3) flow/postroute_setup.tcl $(POSTROUTE_SOURCES) $(5)
	mkdir -p $(1)/logs
	$$(call postroute_env,$(1),$(2),$(3),$(4),$(5),$(6)) FLOW_CORNERS=slow \
	  $$(OPENROAD_POSTROUTE) -log $(1)/logs/$(2)_setup.log flow/postroute_setup.tcl

$(1)/$(2)_hold.odb: $(1)/$(2)_setup.odb flow/postroute_hold.tcl $(POSTROUTE_SOURCES)
	$$(call postroute_env,$(1),$(2),$(3),$(4),$(5),$(6)) FLOW_CORNERS=fast \
	  $$(OPENROAD_POSTROUTE) -log $(1)/logs/$(2)_hold.log flow/postroute_hold.tcl

$(1)/$(2).odb: $(1)/$(2)_hold.odb flow/postroute.tcl
	$$(call postroute_env,$(1),$(2),$(3),$(4),$(5),$(6)) \
	  $$(OPENROAD_POSTROUTE_ROUTE) -log $(1)/logs/$(2)_route.log flow/postroute.tcl
endef

.PHONY: postroute
postroute: $(BUILD)/reports/postroute_count.txt

$(eval $(call postroute_sessions,$(BUILD),postroute,$(BUILD)/route.odb,$$(POSTROUTE_SPEF),,909))

# droute.tcl and postroute.tcl write the routed databases before fill beside their final ones.
$(BUILD)/route.odb: $(BUILD)/final.odb
	test -f $@

$(BUILD)/postroute_route.odb: $(BUILD)/postroute.odb
	test -f $@

# The extraction run judges parasitics alone; its verdict is not the base's, which the whole sign-off gives on the
# handed-off database, so only missing parasitics stop the build here.
$(BUILD)/postroute_setup.odb: $(SIGNOFF_OUT)/routed/parasitics/SS.spef

$(SIGNOFF_OUT)/routed/parasitics/SS.spef: $(BUILD)/final.odb
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D odb=$(abspath $(BUILD)/final.odb) -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/routed || echo "the extraction run of final.odb did not pass; its parasitics are used if written"
	test -f $@ && test -f $(@D)/FF.spef

$(BUILD)/reports/postroute_count.txt: $(BUILD)/postroute.odb eco/count_changes.tcl
	COUNT_BASE=$(BUILD)/final.odb COUNT_DB=$< COUNT_LIMIT= COUNT_REPORT=$@ \
	  $(COUNT_OPENROAD) -log $(BUILD)/logs/postroute_count.log eco/count_changes.tcl

# GLOBAL ROUTE ESTIMATE
groute: $(BUILD)/reports/groute.log

$(BUILD)/reports/groute.log: $(BUILD)/placed.odb $(STAMPS)/groute.sha256
	$(OPENROAD) -log $@ flow/groute.tcl

# STATIC IR DROP AT FLOORPLAN
ir: $(BUILD)/reports/ir.txt

$(BUILD)/reports/ir.txt: $(BUILD)/pdn.odb $(STAMPS)/ir.sha256
	$(OPENROAD) -log $(BUILD)/logs/ir.log flow/ir.tcl

# The same analysis on another database (DB=), for one, a routed one against sign-off's figure.
ir-db:
	IR_DB=$(abspath $(DB)) $(OPENROAD) -log $(BUILD)/logs/ir_db.log flow/ir.tcl

# FLOORPLAN AND SCAN TARGETS
# CHECK_STAGE = gplaced judges the globally placed database that CI builds.
CHECK_STAGE ?= placed

check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	CHECK_DB=$(BUILD)/$(CHECK_STAGE).odb $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl

# The check must refuse a database with a macro turned to R180.
check-floorplan-broken: $(BUILD)/$(CHECK_STAGE).odb
	CHECK_DB=$(BUILD)/$(CHECK_STAGE).odb BROKEN_DB=$(BUILD)/broken.odb $(OPENROAD) -log $(BUILD)/logs/break_floorplan.log flow/break_floorplan.tcl
	if CHECK_DB=$(BUILD)/broken.odb $(OPENROAD) -log $(BUILD)/logs/check_broken.log flow/check_floorplan.tcl; then \
	  echo "check_floorplan passed a database with a rotated macro"; exit 1; \
	else \
	  echo "check_floorplan refused the rotated macro, as it must"; \
	fi

# ECO REVISION'S DESIGN FILE
# designs/omolon_tpr_eco.json is written from design.json (period apart), so that the two testbench lists cannot drift.
.PHONY: eco-design eco-design-check eco-design-check-broken

eco-design:
	python3 designs/eco_design.py

eco-design-check:
	python3 designs/eco_design.py --check

# The check must refuse a copy that lacks one testbench run.
eco-design-check-broken:
	mkdir -p $(BUILD)
	python3 -c 'import json,sys; d=json.load(open("designs/omolon_tpr_eco.json")); d["bench"]["plusargs"].pop(); json.dump(d,open(sys.argv[1],"w"),indent=2)' $(BUILD)/eco_design_broken.json
	if python3 designs/eco_design.py --check design.json $(BUILD)/eco_design_broken.json; then \
	  echo "eco_design.py passed a design file that lacks a testbench run"; exit 1; \
	else \
	  echo "eco_design.py refused the design file that lacks a testbench run, as it must"; \
	fi

# The supply count of the placement stage must refuse a database with one cell left unconnected.
check-supply-broken: $(BUILD)/$(CHECK_STAGE).odb
	if CHECK_DB=$(BUILD)/$(CHECK_STAGE).odb $(OPENROAD) flow/break_supply.tcl > $(BUILD)/logs/check_supply_broken.log 2>&1; then \
	  echo "connect_supplies passed a database with an unconnected buffer"; exit 1; \
	elif grep -q "supply pins are unconnected with one buffer left unconnected" $(BUILD)/logs/check_supply_broken.log; then \
	  grep "supply pins are unconnected" $(BUILD)/logs/check_supply_broken.log; \
	  echo "connect_supplies refused the unconnected buffer, as it must"; \
	else \
	  echo "break_supply.tcl failed before the supply count"; exit 1; \
	fi

ci-flow: check-floorplan check-floorplan-broken check-supply-broken eco-design-check eco-design-check-broken scan-shift-stage \
	scan-shift-stage-broken

clean-flow:
	rm -rf $(BUILD)

# VERIFICATION

.PHONY: bench early model ci signoff

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(SIGNOFF_OUT)/bench

early: $(BUILD)/$(CHECK_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(CHECK_STAGE).odb -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early

model:
	$(MAKE) -C model model

# CHECK_STAGE is passed down on the command line: a target-specific value would not
# reach the prerequisite lists, which make expands when it reads this file.
# The bench and the flow share no file and run side by side (six workers and six threads), and the early sign-off
# follows the globally placed database; alone they took 26 min 3 s one after the other (clean clone of ec8f774).
ci:
	$(MAKE) -j3 --output-sync=target bench ci-flow early CHECK_STAGE=gplaced

# The whole sign-off on the routed database and GDS, outside CI. The
# project's own scripts follow it, and every one of them runs even when an
# earlier one fails.
SIGNOFF_CORES = 12
# The timing reports among them read sign-off's parasitics: on R8 the kit's extraction rules read the slow corner's
# setup at -124.2 ps where sign-off's parasitics give -548.9 ps.
SIGNOFF_SPEF = slow=$(SIGNOFF_OUT)/full/parasitics/SS.spef fast=$(SIGNOFF_OUT)/full/parasitics/FF.spef
OWN_CHECKS ?= scan-shift xprop reverse-latency slvt-share pin-order endpoints-877 clock-figures

# The judged database is the hand-off database, built through the post-route repair. The ECO revision is not built
# by this target.
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D odb=$(abspath $(HANDOFF_DB)) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/full || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check REPORT_SPEF="$(SIGNOFF_SPEF)" || status=1; done; \
	exit $$status

# OWN CHECKS
include verify/verify.mk
include reports/reports.mk
include eco/eco.mk
include flow/views.mk
