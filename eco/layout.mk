ifndef ECO_STAGE
# MASK ECO LAYOUT
# The patched partition is synthesised as the frozen one was, and the ECO
# stage then edits the frozen routed database.
ECO_BUILD := build/pcf_group_eco
ECO_RTL = $(shell python3 -c 'import json; print(*json.load(open("$(ECO_SRC)/designs/pcf_group.json"))["files"])')

.PHONY: eco-group
eco-group: eco-src
	$(MAKE) -f flow/lib/block.mk BLOCK=pcf_group BUILD_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL)" synth
	$(MAKE) -f eco/layout.mk ECO_STAGE=1 BUILD_DIR=$(ECO_BUILD) mask-eco

else
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/lib/asap7.mk
include flow/pcf_group/config.mk

FROZEN_DIR := build/pcf_group
FROZEN_CHAINS := $(FROZEN_DIR)/scan_chains.csv
ECO_CELLS := $(BUILD_DIR)/eco_cells.txt
# Keeping the unchanged wires stopped the detailed router while it read the
# guides, as in the routed-repair stage, so every net is routed again.
ECO_REROUTE ?= all
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)

export FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS DONT_USE
export NUM_THREADS BUILD_DIR REPORTS LOGS FLOW_SDC FILL_CELLS RCX_RULES TEST_INPUTS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ECO_SLEW_MARGIN ECO_HOLD_MARGIN
export FROZEN_DIR FROZEN_CHAINS ECO_CELLS ECO_REROUTE
export DESIGN_NAME := pcf_group
export BLOCK_DIR := flow/pcf_group
export FLOW_LIB := flow/lib
export CORNERS := slow fast

# The cell functions are read from one threshold flavour, which all share.
FUNCTION_LIBS := $(foreach lib,$(SLOW_LIBS),$(if $(findstring _LVT_,$(lib)),$(lib))) $(MACRO_LIBS)

$(ECO_CELLS): $(BUILD_DIR)/synth/synth.v $(FROZEN_DIR)/final.v $(FROZEN_DIR)/final.def eco/eco_cells.py
	@mkdir -p $(LOGS) $(REPORTS)
	python3 eco/eco_cells.py --frozen $(FROZEN_DIR)/final.v --def $(FROZEN_DIR)/final.def \
	  --synth $(BUILD_DIR)/synth/synth.v --liberty $(FUNCTION_LIBS) --out $@ | tee $(LOGS)/eco_cells.log

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef $(BUILD_DIR)/scan_chains.csv &: \
    $(ECO_CELLS) $(FROZEN_DIR)/final.odb $(FROZEN_DIR)/final.spef $(FROZEN_CHAINS) $(FLOW_SDC) \
    flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/stage_report.tcl flow/lib/clock_arrivals.tcl flow/lib/clock_gates.tcl flow/lib/run_mask_eco.tcl
	$(OPENROAD) -log $(LOGS)/mask_eco.log flow/lib/run_mask_eco.tcl > /dev/null
	@grep -E "^(eco_mask_placed|mask_eco) |FLW-061" $(LOGS)/mask_eco.log

.PHONY: mask-eco
mask-eco: $(BUILD_DIR)/final.odb
endif
