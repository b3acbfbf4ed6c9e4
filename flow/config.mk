export DESIGN_NAME = omolon_tpr
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KIT = $(FLOW_HOME)/platforms/asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/omolon_tpr.sdc

# MACROS
MACROS = fakeregfile_128x64 fakeram7_64x256 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)

# SYNTHESIS
# Mapping is done at the slow corner, where the design is signed off. The flops
# and clock buffers come from the first Vt named, so LVT leads and SLVT is left
# to the mapper and to repair.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export DFF_LIB_FILE = $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ABC_CLOCK_PERIOD_IN_PS ?= 909

# The stock FAx1/HAxp5 adder map and the generic ABC pass ahead of the
# timing-driven one both cost about 150 ps a stage at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Units are kept as modules, so that cell counts per unit can be read from the
# netlist and from every later database. Constants and unused ports are still
# optimized across the module boundaries. The project Makefile's FLAT_SYNTHESIS
# sets SYNTH_HIERARCHICAL to 0 on the command line.
export SYNTH_HIERARCHICAL ?= 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER = 1

# Flat names keep the unit path with the separator that the linker uses.
ifeq ($(SYNTH_HIERARCHICAL),0)
export SYNTH_HIER_SEPARATOR = /
endif

export SKIP_REPORT_METRICS = 1
