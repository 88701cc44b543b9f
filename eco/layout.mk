FLOW_HOME ?= /opt/orfs/flow
NUM_THREADS ?= 10
export FLOW_HOME NUM_THREADS

ifndef ECO_STAGE
# MASK ECO LAYOUT
# The patched partition is synthesised as the frozen one was, and the ECO
# stage then edits the frozen routed database.
include eco/eco.mk
ECO_BUILD ?= build/pcf_group_eco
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

FROZEN_DIR ?= build/pcf_group
FROZEN_CHAINS := $(FROZEN_DIR)/scan_chains.csv
ECO_CELLS := $(BUILD_DIR)/eco_cells.txt
# Only the changed nets lose their wires, unless this is "all".
ECO_REROUTE ?= changed
# Hold margin (ps) of the ECO's own endpoints at placement. The new clock
# branches arrive up to 14 ps later after routing than the placement estimate
# gives, so 20 ps there leaves about 5 ps on the extracted layout.
MASK_HOLD_MARGIN := 20
# Setup margin (ps) of the ECO's functional paths at placement, of which
# hold repair may take half. In trials on the area-mapped base, whose new
# cells spread along the register block, the mask's clock gate enable went
# from +64.6 ps after setup repair to +30 ps after hold repair at placement
# and to -1.9 ps on sign-off's extraction.
MASK_SETUP_MARGIN := 100
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
VIEWS := $(BUILD_DIR)/views/final
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
PYTHON_EXE ?= python3
timed = /usr/bin/time -f "$(1) %e s %M kB" -a -o $(LOGS)/times.txt

export FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS TYPICAL_LIBS DONT_USE
export NUM_THREADS BUILD_DIR REPORTS LOGS FLOW_SDC FILL_CELLS RCX_RULES TEST_INPUTS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ECO_SLEW_MARGIN MASK_HOLD_MARGIN MASK_SETUP_MARGIN
export FROZEN_DIR FROZEN_CHAINS ECO_CELLS ECO_REROUTE
export DESIGN_NAME := pcf_group
export BLOCK_DIR := flow/pcf_group
export FLOW_LIB := flow/lib
export SCRIPTS_DIR := scripts
export CORNERS := slow fast

# CELL LIST
# The cell functions are read from one threshold flavour, which all share.
FUNCTION_LIBS := $(foreach lib,$(SLOW_LIBS),$(if $(findstring _LVT_,$(lib)),$(lib))) $(MACRO_LIBS)

$(ECO_CELLS): $(BUILD_DIR)/synth/synth.v $(FROZEN_DIR)/final.v $(FROZEN_DIR)/final.def eco/eco_cells.py
	@mkdir -p $(LOGS) $(REPORTS)
	$(call timed,eco_cells) python3 eco/eco_cells.py --frozen $(FROZEN_DIR)/final.v --def $(FROZEN_DIR)/final.def \
	  --synth $(BUILD_DIR)/synth/synth.v --liberty $(FUNCTION_LIBS) --out $@ | tee $(LOGS)/eco_cells.log

# EDIT, PLACEMENT, REPAIR AND ROUTE
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef $(BUILD_DIR)/scan_chains.csv &: \
    $(ECO_CELLS) $(FROZEN_DIR)/final.odb $(FROZEN_DIR)/final.spef $(FROZEN_CHAINS) $(FLOW_SDC) \
    flow/lib/setup.tcl flow/lib/repair.tcl flow/lib/cut_keepouts.tcl flow/lib/wire_keepouts.tcl flow/lib/checks.tcl flow/lib/stage_report.tcl flow/lib/clock_arrivals.tcl \
    flow/lib/clock_balance.tcl flow/lib/run_mask_eco.tcl eco/layout.mk
	$(call timed,mask_eco) $(OPENROAD) -log $(LOGS)/mask_eco.log flow/lib/run_mask_eco.tcl > /dev/null
	@grep -E "^(eco_mask_placed|mask_eco) |FLW-061" $(LOGS)/mask_eco.log

# GDS
# As for the frozen partition: kit cells stay instances, the SRAMs empty cells.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/lib/stream_gds.py
	$(call timed,gds) $(PYTHON_EXE) flow/lib/stream_gds.py --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --def $(BUILD_DIR)/final.def --design $(DESIGN_NAME) --empty 'fakeram_.*' --out $@ > $(LOGS)/gds.log

$(VIEWS)/$(DESIGN_NAME).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# TIMING VIEWS
# One corner a session, from the extracted parasitics, as for the frozen
# partition's routed views.
$(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME)_slow.lib $(VIEWS)/$(DESIGN_NAME)_fast.lib $(VIEWS)/$(DESIGN_NAME)_typical.lib &: \
    $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(FLOW_SDC) flow/lib/setup.tcl flow/lib/run_views.tcl
	@mkdir -p $(VIEWS)
	for corner in slow fast typical; do \
	  CORNERS=$$corner STAGE=final VIEWS_DIR=$(VIEWS) $(call timed,views_$$corner) \
	    $(OPENROAD) -log $(LOGS)/views_$$corner.log flow/lib/run_views.tcl > /dev/null || exit 1; \
	done

# FROZEN EXCEPTIONS
# The ECO partition's sign-off reads this list: the mask's own cells, and the
# frozen cells that the ECO removes (the old cfg_rdata select), under the
# names that the frozen synthesis and repair gave them.
$(BUILD_DIR)/frozen.toml: $(ECO_CELLS) signoff/pcf_group_eco.except.toml eco/frozen_except.py
	python3 eco/frozen_except.py --cells $(ECO_CELLS) --base signoff/pcf_group_eco.except.toml --out $@

.PHONY: mask-eco
mask-eco: $(BUILD_DIR)/final.odb $(VIEWS)/$(DESIGN_NAME).gds $(VIEWS)/$(DESIGN_NAME).lef \
  $(BUILD_DIR)/pcf_group_eco_routed.png $(BUILD_DIR)/frozen.toml

# PICTURE
# Drawn from the ECO database as the frozen partition's routed picture is.
export IMAGE_WIDTH
$(BUILD_DIR)/pcf_group_eco_routed.png: $(BUILD_DIR)/final.odb flow/lib/run_image.tcl
	STAGE=final IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(NUM_THREADS) \
	  -log $(LOGS)/routed_image.log flow/lib/run_image.tcl > /dev/null
endif
