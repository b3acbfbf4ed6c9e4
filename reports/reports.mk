# LAYOUT FIGURES
# Figures that the sign-off command does not give. A target fails when its
# figure breaks the specification's limit, where there is one, or when it
# cannot read its inputs. Each has a -broken twin that feeds it a bad input
# and expects it to fail.
BUILD ?= build/flow
DB ?= $(HANDOFF_DB)
REPORT_SPEF ?=
MAX_FAILING ?=
# Functional mode, in which the scan ports are held at 0.
REPORT_SDC ?= constraints/func.sdc
OWN = $(BUILD)/reports/own
REPORT_OPENROAD = openroad -no_init -threads 2 -exit
REPORT_ENV = BUILD_DIR=$(abspath $(BUILD)) FLOW_DIR=$(CURDIR)/flow FLOW_SDC_FILE=$(abspath $(REPORT_SDC)) \
	REPORT_SPEF="$(REPORT_SPEF)"

.PHONY: slvt-share slvt-share-broken pin-order pin-order-broken pin-order-file pin-order-file-broken endpoints-877 endpoints-877-broken \
	clock-figures clock-figures-broken reports-own reports-own-broken

# Runs a target's script on a bad input and passes only when the script fails
# with the expected message.
# $(call expect_failure,environment,script,log,message)
define expect_failure
if $(1) $(REPORT_OPENROAD) -log $(strip $(3)) $(strip $(2)); then \
  echo "$(strip $(2)) passed a bad input"; exit 1; \
elif grep -q "$(4)" $(strip $(3)); then \
  echo "$(strip $(2)) refused the bad input, as it must"; \
else \
  echo "$(strip $(2)) failed without the expected message: $(4)"; exit 1; \
fi
endef

# SLVT SHARE
slvt-share:
	mkdir -p $(OWN)
	REPORT_DB=$(DB) REPORT_FILE=$(OWN)/slvt_share.txt \
	  $(REPORT_OPENROAD) -log $(OWN)/slvt_share.log reports/slvt_share.tcl

slvt-share-broken:
	mkdir -p $(OWN)
	REPORT_DB=$(BUILD)/placed.odb BROKEN_DB=$(OWN)/broken_slvt.odb \
	  $(REPORT_OPENROAD) -log $(OWN)/break_slvt.log reports/break_slvt.tcl
	$(call expect_failure,REPORT_DB=$(OWN)/broken_slvt.odb REPORT_FILE=$(OWN)/broken_slvt_share.txt,\
	  reports/slvt_share.tcl,$(OWN)/broken_slvt_share.log,FAIL SLVT share)
	$(call expect_failure,REPORT_DB=$(OWN)/missing.odb REPORT_FILE=$(OWN)/missing_slvt_share.txt,\
	  reports/slvt_share.tcl,$(OWN)/missing_slvt_share.log,does not exist)

# NORTH PIN ORDER
pin-order:
	mkdir -p $(OWN)
	REPORT_DB=$(DB) REPORT_FILE=$(OWN)/north_pin_order.txt \
	  $(REPORT_OPENROAD) -log $(OWN)/pin_order.log reports/pin_order.tcl

pin-order-broken:
	mkdir -p $(OWN)
	REPORT_DB=$(BUILD)/placed.odb BROKEN_DB=$(OWN)/broken_pins.odb \
	  $(REPORT_OPENROAD) -log $(OWN)/break_pins.log reports/break_pins.tcl
	$(call expect_failure,REPORT_DB=$(OWN)/broken_pins.odb REPORT_FILE=$(OWN)/broken_north_pin_order.txt,\
	  reports/pin_order.tcl,$(OWN)/broken_pin_order.log,FAIL fwd_in pin 0 from the west)

# COMMITTED PIN ORDER
# doc/north_pin_order.txt is written by reports/pin_order.tcl (make pin-order, then copied) and goes to the
# pipeline's owner. The order written from DB must equal it line for line, the header line aside, which names the
# database. The comparison runs even when the order breaks a rule, so that both faults are shown.
PIN_ORDER_FILE = doc/north_pin_order.txt

# $(call pin_order_compare,database,written file,log)
define pin_order_compare
status=0; \
rm -f $(2) $(2).diff; \
REPORT_DB=$(1) REPORT_FILE=$(2) $(REPORT_OPENROAD) -log $(3) reports/pin_order.tcl || status=1; \
if [ ! -s $(2) ]; then \
  echo "FAIL no pin order was written from $(1)"; status=1; \
elif ! diff <(tail -n +2 $(PIN_ORDER_FILE)) <(tail -n +2 $(2)) > $(2).diff; then \
  echo "FAIL the north pin order of $(1) differs from $(PIN_ORDER_FILE) ($$(grep -c '^[<>]' $(2).diff) lines, in $(2).diff)"; \
  head -4 $(2).diff; status=1; \
else \
  echo "PASS the north pin order of $(1) equals $(PIN_ORDER_FILE)"; \
fi; \
exit $$status
endef

pin-order-file:
	mkdir -p $(OWN)
	$(call pin_order_compare,$(DB),$(OWN)/north_pin_order_file.txt,$(OWN)/pin_order_file.log)

# Two pins trade places in the bad database.
pin-order-file-broken:
	mkdir -p $(OWN)
	REPORT_DB=$(DB) BROKEN_DB=$(OWN)/broken_pins_file.odb \
	  $(REPORT_OPENROAD) -log $(OWN)/break_pins_file.log reports/break_pins.tcl
	if ( $(call pin_order_compare,$(OWN)/broken_pins_file.odb,$(OWN)/broken_north_pin_order_file.txt,$(OWN)/broken_pin_order_file.log) ) \
	    > $(OWN)/broken_pin_order_file.txt; then \
	  echo "FAIL pin-order-file-broken: a database with two pins swapped matched $(PIN_ORDER_FILE)"; exit 1; \
	elif grep -q "differs from $(PIN_ORDER_FILE)" $(OWN)/broken_pin_order_file.txt; then \
	  cat $(OWN)/broken_pin_order_file.txt; \
	  echo "PASS pin-order-file-broken: a database with two pins swapped was refused"; \
	else \
	  cat $(OWN)/broken_pin_order_file.txt; \
	  echo "FAIL pin-order-file-broken: refused without the expected message"; exit 1; \
	fi

# SETUP ENDPOINTS AT 877 AND 909 PS
# Both periods run. MAX_FAILING, when given, is the most failing endpoints
# either may have.
endpoints-877:
	mkdir -p $(OWN)
	status=0; \
	for period in 877 909; do \
	  $(REPORT_ENV) MAX_FAILING=$(MAX_FAILING) CORE_PERIOD_PS=$$period REPORT_DB=$(DB) \
	    REPORT_FILE=$(OWN)/endpoints_$$period.txt \
	    $(REPORT_OPENROAD) -log $(OWN)/endpoints_$$period.log reports/endpoints.tcl || status=1; \
	done; \
	exit $$status

# A parasitics file that is not SPEF must stop the report, and the placed
# design must fail a limit of no failing endpoint at 877 ps.
endpoints-877-broken:
	mkdir -p $(OWN)
	echo "this is not SPEF" > $(OWN)/broken.spef
	$(call expect_failure,$(REPORT_ENV) MAX_FAILING=0 CORE_PERIOD_PS=877 REPORT_DB=$(BUILD)/placed.odb \
	  REPORT_FILE=$(OWN)/limit_endpoints_877.txt,reports/endpoints.tcl,$(OWN)/limit_endpoints_877.log,FAIL setup at 877)
	$(call expect_failure,$(REPORT_ENV) REPORT_SPEF=$(OWN)/broken.spef CORE_PERIOD_PS=877 REPORT_DB=$(BUILD)/placed.odb \
	  REPORT_FILE=$(OWN)/broken_endpoints_877.txt,reports/endpoints.tcl,$(OWN)/broken_endpoints_877.log,syntax error)

# UTILIZATION, INSERTION DELAY AND SKEW
clock-figures:
	mkdir -p $(OWN)
	$(REPORT_ENV) CORE_PERIOD_PS=909 REPORT_DB=$(DB) REPORT_FILE=$(OWN)/clock_figures.txt \
	  $(REPORT_OPENROAD) -log $(OWN)/clock_figures.log reports/clock_figures.tcl

# The placed database has no clock tree.
clock-figures-broken:
	mkdir -p $(OWN)
	$(call expect_failure,$(REPORT_ENV) CORE_PERIOD_PS=909 REPORT_DB=$(BUILD)/placed.odb \
	  REPORT_FILE=$(OWN)/broken_clock_figures.txt,reports/clock_figures.tcl,$(OWN)/broken_clock_figures.log,FAIL no clock tree)

reports-own: slvt-share pin-order endpoints-877 clock-figures

reports-own-broken: slvt-share-broken pin-order-broken endpoints-877-broken clock-figures-broken
