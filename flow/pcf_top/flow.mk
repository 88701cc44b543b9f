SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/lib/asap7.mk
include flow/pcf_top/config.mk

BUILD_DIR := build/pcf_top
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports

export FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS
export SLOW_LIBS FAST_LIBS DONT_USE TIEHI TIELO BUFFER TAP_CELL
export NUM_THREADS BUILD_DIR REPORTS LOGS
export DESIGN_NAME := pcf_top
export BLOCK_DIR := flow/pcf_top
export FLOW_LIB := flow/lib
export SCRIPTS_DIR := scripts
export CORNERS := slow fast

OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
PYTHON_EXE ?= python3
TOOL_VERSIONS := $(shell yosys -V; openroad -version)

# CONTENT STAMPS
# As in the library's block flow, a stage is redone when the content of its
# inputs or settings changes. The partition's views count as inputs of every
# stage.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D) $(LOGS) $(REPORTS)
	@{ sha256sum $(2) $(3) $(PARTITION_VIEW_FILES); echo '$(TOOL_VERSIONS) $(foreach v,$(4),$(v)=$($(v)))'; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

PARTITION_VIEW_FILES := $(addprefix $(PARTITION_VIEWS)/,pcf_group.lef pcf_group_slow.lib pcf_group_fast.lib)

.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH_SETTINGS := RTL_FILES ASAP7_USE_VT SYNTH_DONT_USE DFF_LIB CLOCK_PERIOD_PS SLOW_LIBS TIEHI TIELO BUFFER
$(eval $(call stamp,synth,,$(RTL_FILES) flow/lib/synth.tcl,$(SYNTH_SETTINGS)))

$(BUILD_DIR)/synth.v: export RTL_FILES := $(RTL_FILES)
$(BUILD_DIR)/synth.v: export SYNTH_DONT_USE := $(SYNTH_DONT_USE)
$(BUILD_DIR)/synth.v: export DFF_LIB := $(DFF_LIB)
$(BUILD_DIR)/synth.v: export CLOCK_PERIOD_PS := $(CLOCK_PERIOD_PS)
$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sha
	yosys -q -l $(LOGS)/synth.log -c flow/lib/synth.tcl > /dev/null
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(REPORTS)/synth_stat.txt

# FLOORPLAN, SCAN FLOPS AND POWER GRID
export FLOW_SDC PLACE_SITE SCAN_EXCLUDE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
FLOORPLAN_SETTINGS := SCAN_EXCLUDE DONT_USE TAP_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLOCK_LAYER CORNERS SLOW_LIBS FAST_LIBS
FLOORPLAN_FILES := $(FLOW_SDC) flow/lib/setup.tcl flow/lib/run_floorplan.tcl scripts/scan.tcl \
  $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/io.tcl $(BLOCK_DIR)/pdn.tcl
$(eval $(call stamp,floorplan,$(BUILD_DIR)/synth.v,$(FLOORPLAN_FILES),$(FLOORPLAN_SETTINGS)))

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/lib/run_floorplan.tcl > /dev/null

# PLACEMENT, SCAN CHAINS AND REPAIR
export PLACE_DENSITY SCAN_CHAINS SCAN_FIRST_BIT SCAN_MAX_LENGTH SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFER
PLACE_SETTINGS := PLACE_DENSITY SCAN_CHAINS SCAN_FIRST_BIT SCAN_MAX_LENGTH SCAN_ENABLE_FANOUT \
  SCAN_ENABLE_BUFFER DONT_USE CORNERS
PLACE_FILES := $(FLOW_SDC) flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/fanout.tcl \
  scripts/scan.tcl flow/lib/top_place.tcl $(BLOCK_DIR)/anchors.tcl
$(eval $(call stamp,place,$(BUILD_DIR)/floorplan.odb,$(PLACE_FILES),$(PLACE_SETTINGS)))

$(BUILD_DIR)/placed.odb: $(STAMPS)/place.sha
	$(OPENROAD) -log $(LOGS)/place.log flow/lib/top_place.tcl > /dev/null

# TIMING REPORTS
$(eval $(call stamp,report,$(BUILD_DIR)/placed.odb,$(FLOW_SDC) flow/lib/setup.tcl flow/lib/run_report.tcl,))

$(REPORTS)/placed_slow.rpt $(REPORTS)/placed_fast.rpt &: $(STAMPS)/report.sha
	for corner in slow fast; do \
	  CORNERS=$$corner STAGE=placed $(OPENROAD) -log $(LOGS)/report_$$corner.log \
	    flow/lib/run_report.tcl > /dev/null || exit 1; \
	done
	@grep -E "^(wns|tns|worst)" $(REPORTS)/placed_slow.rpt

# PICTURE
$(eval $(call stamp,image,$(BUILD_DIR)/placed.odb,$(BLOCK_DIR)/image.tcl,))

$(BUILD_DIR)/pcf_top_placed.png: $(STAMPS)/image.sha
	STAGE=placed IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(NUM_THREADS) \
	  -log $(LOGS)/image.log $(BLOCK_DIR)/image.tcl > /dev/null

# CLOCK TREE AND REPAIR
# The top builds its own trunk and register tree, and times its registers
# against the partitions' clock latency in their views.
SETUP_MARGIN := 0
HOLD_MARGIN := 10
TEST_INPUTS := scan_en test_mode
export SETUP_MARGIN HOLD_MARGIN TEST_INPUTS

# Each stage's wall time and peak memory are added to one file.
timed = /usr/bin/time -f "$(1) %e s %M kB" -a -o $(LOGS)/times.txt

CTS_SETTINGS := SETUP_MARGIN HOLD_MARGIN TEST_INPUTS DONT_USE CORNERS
CTS_FILES := $(FLOW_SDC) flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/stage_report.tcl \
  flow/lib/top_clock_report.tcl flow/lib/macro_clock.tcl flow/lib/clock_balance.tcl flow/lib/top_cts.tcl \
  $(BLOCK_DIR)/clock.tcl
$(eval $(call stamp,cts,$(BUILD_DIR)/placed.odb,$(CTS_FILES),$(CTS_SETTINGS)))

$(BUILD_DIR)/cts.odb: $(STAMPS)/cts.sha
	$(call timed,cts) $(OPENROAD) -log $(LOGS)/cts.log flow/lib/top_cts.tcl > /dev/null
	@grep -E "^cts " $(LOGS)/cts.log

# GLOBAL ROUTE AND REPAIR
GRT_FILES := $(FLOW_SDC) flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/stage_report.tcl \
  flow/lib/top_clock_report.tcl flow/lib/top_grt.tcl
$(eval $(call stamp,grt,$(BUILD_DIR)/cts.odb,$(GRT_FILES),$(CTS_SETTINGS)))

$(BUILD_DIR)/grt.odb: $(STAMPS)/grt.sha
	$(call timed,grt) $(OPENROAD) -log $(LOGS)/grt.log flow/lib/top_grt.tcl > /dev/null
	@grep -E "^grt |overflow" $(LOGS)/grt.log | tail -6

# DETAILED ROUTE
$(eval $(call stamp,route,$(BUILD_DIR)/grt.odb,flow/lib/setup.tcl flow/lib/top_route.tcl,))

$(BUILD_DIR)/route.odb: $(STAMPS)/route.sha
	$(call timed,route) $(OPENROAD) -log $(LOGS)/route.log flow/lib/top_route.tcl > /dev/null
	@grep -E "Number of violations" $(LOGS)/route.log | tail -1

# FILL, FINAL DATABASE, NETLIST AND PARASITICS
export FILL_CELLS RCX_RULES
FINAL_FILES := $(FLOW_SDC) flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/stage_report.tcl \
  flow/lib/run_final.tcl
$(eval $(call stamp,final,$(BUILD_DIR)/route.odb,$(FINAL_FILES),FILL_CELLS RCX_RULES))

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef &: $(STAMPS)/final.sha
	$(call timed,final) $(OPENROAD) -log $(LOGS)/final.log flow/lib/run_final.tcl > /dev/null
	@grep -E "^final " $(LOGS)/final.log

# GDS
# The partitions come in as the routed partition's own GDS.
PARTITION_GDS := $(PARTITION_VIEWS)/pcf_group.gds
$(eval $(call stamp,gds,$(BUILD_DIR)/final.def $(PARTITION_GDS),flow/lib/stream_gds.py,CELL_GDS KLAYOUT_TECH))

$(BUILD_DIR)/final.gds: $(STAMPS)/gds.sha
	$(call timed,gds) $(PYTHON_EXE) flow/lib/stream_gds.py --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) $(PARTITION_GDS) \
	  --def $(BUILD_DIR)/final.def --design $(DESIGN_NAME) --empty 'fakeram_.*' --out $@ > $(LOGS)/gds.log

$(eval $(call stamp,routed_image,$(BUILD_DIR)/final.odb,$(BLOCK_DIR)/image.tcl,))

$(BUILD_DIR)/pcf_top_routed.png: $(STAMPS)/routed_image.sha
	STAGE=final IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(NUM_THREADS) \
	  -log $(LOGS)/routed_image.log $(BLOCK_DIR)/image.tcl > /dev/null

# CHECKS
# Floorplan and scan targets that the check holds the placed top to.
CHECK_TARGETS := --aspect 3.6 --band 3 --channel 12 --strip 48 \
  --scan-chains 16 --scan-length 400 --scan-first 64 --scan-exclude '$(SCAN_EXCLUDE)'

check: $(BUILD_DIR)/placed.odb
	openroad -python -no_init -exit $(BLOCK_DIR)/check.py --odb $< \
	  --chains $(BUILD_DIR)/scan_chains.csv --limits signoff/pcf_top.limits.toml \
	  $(CHECK_TARGETS) 2>&1 | grep -vE "^(OpenROAD |Features |This program|Components |swig)"

early: $(BUILD_DIR)/placed.odb
	signoff run signoff/pcf_top.toml --early $< --out $(BUILD_DIR)/early

.PHONY: synth floorplan place report image check early cts grt route final gds routed-image
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/placed.odb
report: $(REPORTS)/placed_slow.rpt
image: $(BUILD_DIR)/pcf_top_placed.png
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
routed-image: $(BUILD_DIR)/pcf_top_routed.png
