# HAND-OFF VIEWS
# VIEWS_REVISION = eco writes the ECO revision's views from its own routed database. Neither database is a
# prerequisite, so that writing views never starts the flow; a database or GDS that is missing fails the target.
VIEWS_REVISION ?= base
VIEWS_DB_base = $(HANDOFF_DB)
VIEWS_GDS_base = $(HANDOFF_GDS)
VIEWS_SPEF_base = $(SIGNOFF_OUT)/full/parasitics
VIEWS_PERIOD_base = 909
VIEWS_DB_eco = $(ECO_BUILD)/final.odb
VIEWS_GDS_eco = $(ECO_BUILD)/final.gds
VIEWS_SPEF_eco = $(SIGNOFF_OUT)/eco_full/parasitics
VIEWS_PERIOD_eco = $(ECO_PERIOD_PS)
VIEWS_DB ?= $(VIEWS_DB_$(VIEWS_REVISION))
VIEWS_GDS ?= $(VIEWS_GDS_$(VIEWS_REVISION))
VIEWS_SPEF ?= $(VIEWS_SPEF_$(VIEWS_REVISION))
VIEWS_PERIOD ?= $(VIEWS_PERIOD_$(VIEWS_REVISION))
VIEWS_DIR = $(BUILD)/views/$(VIEWS_REVISION)
VIEWS_CORES = 2
VIEWS_OPENROAD = openroad -no_init -threads $(VIEWS_CORES) -exit
VIEWS_CORNERS = slow typical fast
VIEWS_ENV = VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) CORE_PERIOD_PS=$(VIEWS_PERIOD)
VIEWS_FILES = omolon_tpr.gds omolon_tpr.lef omolon_tpr.v omolon_tpr_func.sdc omolon_tpr_shift.sdc \
	$(foreach corner,$(VIEWS_CORNERS),omolon_tpr_$(corner).lib omolon_tpr_$(corner).spef)

.PHONY: views views-check views-check-broken

# $(call views_timed,view,command): runs the command and adds its time and peak memory to the view's record.
define views_timed
/usr/bin/time -f "$(1) %e s %M kB" -a -o $(VIEWS_DIR)/logs/times.txt $(2)
endef

views:
	test -f $(VIEWS_DB) || { echo "FAIL views: $(VIEWS_DB) does not exist"; exit 1; }
	test -f $(VIEWS_GDS) || { echo "FAIL views: $(VIEWS_GDS) does not exist"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	echo "database $(abspath $(VIEWS_DB)), core period $(VIEWS_PERIOD) ps" > $(VIEWS_DIR)/logs/sources.txt

	$(call views_timed,gds,cp -L $(VIEWS_GDS) $(VIEWS_DIR)/omolon_tpr.gds)
	$(VIEWS_ENV) $(call views_timed,lef_netlist,$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/abstract.log) flow/views_abstract.tcl

# Sign-off's parasitics of the database when it has them, else the kit's extraction rules, whose one corner
# then serves all three.
	if [ -f $(VIEWS_SPEF)/SS.spef ] && [ -f $(VIEWS_SPEF)/TT.spef ] && [ -f $(VIEWS_SPEF)/FF.spef ]; then \
	  for pair in slow:SS typical:TT fast:FF; do \
	    $(call views_timed,spef_$${pair%%:*},cp -L $(VIEWS_SPEF)/$${pair##*:}.spef $(VIEWS_DIR)/omolon_tpr_$${pair%%:*}.spef); \
	  done; \
	  echo "parasitics: sign-off's, $(abspath $(VIEWS_SPEF))/{SS,TT,FF}.spef" >> $(VIEWS_DIR)/logs/sources.txt; \
	else \
	  $(VIEWS_ENV) $(call views_timed,spef_extract,$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/extract.log) flow/views_extract.tcl; \
	  for corner in $(VIEWS_CORNERS); do cp $(VIEWS_DIR)/logs/extracted.spef $(VIEWS_DIR)/omolon_tpr_$$corner.spef; done; \
	  rm $(VIEWS_DIR)/logs/extracted.spef; \
	  echo "parasitics: the kit's extraction rules, one extraction for all three corners (no sign-off parasitics in $(VIEWS_SPEF))" \
	    >> $(VIEWS_DIR)/logs/sources.txt; \
	fi

# One session a corner for the timing models, from the flow's SDC without the driving cell and clk_axil.
	tclsh flow/views_sdc.tcl $(FLOW_SDC) $(VIEWS_DIR)/logs/model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SDC=$(abspath $(VIEWS_DIR))/logs/model.sdc \
	    VIEWS_MODEL=$(abspath $(VIEWS_DIR))/omolon_tpr_$$corner.lib \
	    $(call views_timed,liberty_$$corner,$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/liberty_$$corner.log) \
	    flow/views_timing.tcl; \
	done

# The SDC of each sign-off mode, written out at the slow corner.
	for mode in func shift; do \
	  $(VIEWS_ENV) VIEWS_CORNER=slow VIEWS_MODE=$$mode VIEWS_SDC=constraints/$$mode.sdc \
	    $(call views_timed,sdc_$$mode,$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/sdc_$$mode.log) \
	    flow/views_timing.tcl; \
	done

	for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "FAIL views: $(VIEWS_DIR)/$$file was not written"; exit 1; }; \
	done
	$(MAKE) --no-print-directory views-check
	cat $(VIEWS_DIR)/logs/sources.txt $(VIEWS_DIR)/logs/times.txt

# FAST AGAINST SLOW MODEL
views-check:
	tclsh flow/views_check.tcl $(VIEWS_DIR)/omolon_tpr_fast.lib $(VIEWS_DIR)/omolon_tpr_slow.lib \
	  | tee $(VIEWS_DIR)/logs/check.txt

# The bad model is the fast one written in a session with the slow corner loaded first, from the views' own SDC
# and SPEF, so make views must have run. It takes about 6 minutes and 4.8 GB on R9.
views-check-broken:
	$(VIEWS_ENV) VIEWS_CORNER=fast VIEWS_EXTRA_CORNERS=slow VIEWS_SDC=$(abspath $(VIEWS_DIR))/logs/model.sdc \
	  VIEWS_MODEL=$(abspath $(VIEWS_DIR))/logs/broken_fast.lib \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/broken_fast.log flow/views_timing.tcl
	if tclsh flow/views_check.tcl $(VIEWS_DIR)/logs/broken_fast.lib $(VIEWS_DIR)/omolon_tpr_slow.lib \
	    > $(VIEWS_DIR)/logs/check_broken.txt; then \
	  echo "FAIL views-check-broken: a fast model written with the slow corner loaded passed"; exit 1; \
	elif grep -q "of slow .* ps, over" $(VIEWS_DIR)/logs/check_broken.txt; then \
	  tail -3 $(VIEWS_DIR)/logs/check_broken.txt; \
	  echo "PASS views-check-broken: a fast model written with the slow corner loaded was refused"; \
	else \
	  cat $(VIEWS_DIR)/logs/check_broken.txt; \
	  echo "FAIL views-check-broken: refused without the expected message"; exit 1; \
	fi
