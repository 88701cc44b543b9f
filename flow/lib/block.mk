SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/lib/asap7.mk
include flow/$(BLOCK)/config.mk

BUILD_DIR ?= build/$(BLOCK)
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports

export FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS
export SLOW_LIBS FAST_LIBS DONT_USE TIEHI TIELO BUFFER TAP_CELL
export NUM_THREADS BUILD_DIR REPORTS LOGS
export DESIGN_NAME := $(BLOCK)
export BLOCK_DIR := flow/$(BLOCK)
export FLOW_LIB := flow/lib
export SCRIPTS_DIR := scripts
export CORNERS := slow fast

OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
PYTHON_EXE ?= python3
TOOL_VERSIONS := $(shell yosys -V; openroad -version)

# CONTENT STAMPS
# A stage is redone when the content of its inputs or settings changes, never
# for a file date alone: each stamp is rewritten only when its hash differs.
# A top also counts its partitions' views, in BLOCK_INPUTS, as inputs of
# every stage.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D) $(LOGS) $(REPORTS)
	@{ sha256sum $(2) $(3) $(BLOCK_INPUTS); echo '$(TOOL_VERSIONS) $(foreach v,$(4),$(v)=$($(v)))'; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])')
endif
ABC_SCRIPT ?= abc_speed
SYNTH_SETTINGS := RTL_FILES ASAP7_USE_VT SYNTH_DONT_USE DFF_LIB CLOCK_PERIOD_PS SLOW_LIBS TIEHI TIELO BUFFER \
  ABC_SCRIPT
$(eval $(call stamp,synth,,$(RTL_FILES) flow/lib/synth.tcl,$(SYNTH_SETTINGS)))

$(BUILD_DIR)/synth.v: export RTL_FILES := $(RTL_FILES)
$(BUILD_DIR)/synth.v: export SYNTH_DONT_USE := $(SYNTH_DONT_USE)
$(BUILD_DIR)/synth.v: export DFF_LIB := $(DFF_LIB)
$(BUILD_DIR)/synth.v: export CLOCK_PERIOD_PS := $(CLOCK_PERIOD_PS)
$(BUILD_DIR)/synth.v: export ABC_SCRIPT := $(ABC_SCRIPT)
$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sha
	yosys -q -l $(LOGS)/synth.log -c flow/lib/synth.tcl > /dev/null
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(REPORTS)/synth_stat.txt

# FLOORPLAN, SCAN FLOPS AND POWER GRID
export FLOW_SDC CORE_UTILIZATION CORE_ASPECT_RATIO PLACE_SITE SCAN_EXCLUDE
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_ASPECT_RATIO SCAN_EXCLUDE DONT_USE TAP_CELL \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CORNERS SLOW_LIBS FAST_LIBS
FLOORPLAN_FILES := $(FLOW_SDC) flow/lib/setup.tcl flow/lib/run_floorplan.tcl scripts/scan.tcl \
  $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/io.tcl $(BLOCK_DIR)/pdn.tcl flow/lib/rail_reach.tcl
$(eval $(call stamp,floorplan,$(BUILD_DIR)/synth.v,$(FLOORPLAN_FILES),$(FLOORPLAN_SETTINGS)))

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/lib/run_floorplan.tcl > /dev/null

# PLACEMENT, SCAN CHAINS AND REPAIR
# Optional steps of a block: anchors.tcl ahead of global placement, ports.tcl
# ahead of repair, place.tcl ahead of every legalisation.
BLOCK_PLACE_STEPS := $(wildcard $(BLOCK_DIR)/anchors.tcl $(BLOCK_DIR)/ports.tcl $(BLOCK_DIR)/place.tcl)
SLEW_DONT_USE ?=
POWER_RECOVERY ?=
export SLEW_DONT_USE POWER_RECOVERY
export PLACE_DENSITY SCAN_CHAINS SCAN_FIRST_BIT SCAN_MAX_LENGTH SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFER
export PARTITION_MASTER PORT_BUFFER_SPAN PORT_BUFFER_CELL
PLACE_SETTINGS := SLEW_DONT_USE PLACE_DENSITY SCAN_CHAINS SCAN_FIRST_BIT SCAN_MAX_LENGTH SCAN_ENABLE_FANOUT \
  SCAN_ENABLE_BUFFER DONT_USE CORNERS PARTITION_MASTER PORT_BUFFER_SPAN PORT_BUFFER_CELL
PLACE_FILES := $(FLOW_SDC) flow/lib/setup.tcl flow/lib/repair.tcl flow/lib/checks.tcl flow/lib/fanout.tcl \
  flow/lib/run_place.tcl scripts/scan.tcl $(BLOCK_PLACE_STEPS)
$(eval $(call stamp,place,$(BUILD_DIR)/floorplan.odb,$(PLACE_FILES),$(PLACE_SETTINGS)))

$(BUILD_DIR)/placed.odb: $(STAMPS)/place.sha
	$(OPENROAD) -log $(LOGS)/place.log flow/lib/run_place.tcl > /dev/null

# Each stage's wall time and peak memory are added to one file.
timed = /usr/bin/time -f "$(1) %e s %M kB" -a -o $(LOGS)/times.txt

# CLOCK TREE AND REPAIR
# The block's clock.tcl builds its tree, with any files of its own that it
# sources listed in CLOCK_FILES.
CLOCK_FILES ?= $(BLOCK_DIR)/clock.tcl
# The tree is built to the clock transition limit of FLOW_SDC, divided by
# 1 + CLOCK_SLEW_MARGIN / 100, on the placement estimate. At the eighth
# closure run's tree stage the routed slew at a clock pin read up to 1.12
# times the estimate in the top and 1.07 times in the partition.
CLOCK_SLEW_MARGIN ?= 15
export SETUP_MARGIN HOLD_MARGIN TEST_INPUTS CLOCK_SLEW_MARGIN
CTS_SETTINGS := SETUP_MARGIN HOLD_MARGIN TEST_INPUTS DONT_USE CORNERS SLEW_DONT_USE POWER_RECOVERY CLOCK_SLEW_MARGIN
CTS_FILES := $(FLOW_SDC) flow/lib/setup.tcl flow/lib/repair.tcl flow/lib/checks.tcl flow/lib/stage_report.tcl \
  flow/lib/clock_arrivals.tcl flow/lib/macro_clock.tcl flow/lib/clock_balance.tcl scripts/block_sdc.tcl \
  flow/lib/run_cts.tcl $(CLOCK_FILES) $(BLOCK_PLACE_STEPS)
$(eval $(call stamp,cts,$(BUILD_DIR)/placed.odb,$(CTS_FILES),$(CTS_SETTINGS)))

$(BUILD_DIR)/cts.odb: $(STAMPS)/cts.sha
	$(call timed,cts) $(OPENROAD) -log $(LOGS)/cts.log flow/lib/run_cts.tcl > /dev/null
	@grep -E "^cts " $(LOGS)/cts.log

# GLOBAL ROUTE AND REPAIR
GRT_FILES := $(FLOW_SDC) flow/lib/setup.tcl flow/lib/repair.tcl flow/lib/checks.tcl flow/lib/stage_report.tcl \
  flow/lib/clock_arrivals.tcl flow/lib/run_grt.tcl $(BLOCK_PLACE_STEPS)
$(eval $(call stamp,grt,$(BUILD_DIR)/cts.odb,$(GRT_FILES),$(CTS_SETTINGS)))

$(BUILD_DIR)/grt.odb: $(STAMPS)/grt.sha
	$(call timed,grt) $(OPENROAD) -log $(LOGS)/grt.log flow/lib/run_grt.tcl > /dev/null
	@grep -E "^grt |overflow" $(LOGS)/grt.log | tail -4

# DETAILED ROUTE
$(eval $(call stamp,route,$(BUILD_DIR)/grt.odb,flow/lib/setup.tcl flow/lib/cut_keepouts.tcl flow/lib/run_route.tcl,))

$(BUILD_DIR)/route.odb: $(STAMPS)/route.sha
	$(call timed,route) $(OPENROAD) -log $(LOGS)/route.log flow/lib/run_route.tcl > /dev/null
	@grep -E "Number of violations" $(LOGS)/route.log | tail -1

# ROUTED REPAIR
# Slew, setup and hold are repaired once more on extracted parasitics, and
# the cells that this adds or resizes are placed and routed incrementally.
# Clock gates whose own net reads over the constraints' clock transition
# limit, less ECO_CLOCK_SLEW_MARGIN percent, on the extracted layout take
# the next size (flow/lib/gate_slew.tcl).
ECO_CLOCK_SLEW_MARGIN ?= 5
export FILL_CELLS RCX_RULES ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_CLOCK_SLEW_MARGIN
BLOCK_ECO_STEPS := $(wildcard $(BLOCK_DIR)/eco.tcl)
ECO_FILES := $(FLOW_SDC) flow/lib/setup.tcl flow/lib/repair.tcl flow/lib/cut_keepouts.tcl flow/lib/checks.tcl flow/lib/stage_report.tcl \
  flow/lib/run_eco.tcl flow/lib/gate_slew.tcl scripts/block_sdc.tcl $(BLOCK_PLACE_STEPS) \
  $(if $(BLOCK_ECO_STEPS),$(BLOCK_ECO_STEPS) flow/lib/clock_balance.tcl flow/lib/clock_trim.tcl)
$(eval $(call stamp,eco,$(BUILD_DIR)/route.odb,$(ECO_FILES),ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN RCX_RULES CORNERS \
  SLEW_DONT_USE POWER_RECOVERY CLOCK_SLEW_MARGIN ECO_CLOCK_SLEW_MARGIN))

$(BUILD_DIR)/eco.odb: $(STAMPS)/eco.sha
	$(call timed,eco) $(OPENROAD) -log $(LOGS)/eco.log flow/lib/run_eco.tcl > /dev/null
	@grep -E "^eco |FLW-0601|Number of violations" $(LOGS)/eco.log | tail -6

# DRC REPAIR
# A block may list the markers of a sign-off run on its current layout in its
# drc_markers.txt, and the nets at them are routed again. Without a list the
# routed database passes on unchanged.
export DRC_MARKERS := $(BLOCK_DIR)/drc_markers.txt
DRC_FILES := flow/lib/setup.tcl flow/lib/stage_report.tcl flow/lib/cut_keepouts.tcl flow/lib/run_drc_eco.tcl \
  scripts/marker_nets.py $(wildcard $(DRC_MARKERS))
$(eval $(call stamp,drc,$(BUILD_DIR)/eco.odb,$(DRC_FILES),))

$(BUILD_DIR)/drc.odb: $(STAMPS)/drc.sha
	$(call timed,drc) $(OPENROAD) -log $(LOGS)/drc.log flow/lib/run_drc_eco.tcl > /dev/null
	@grep -E "FLW-080|Number of violations" $(LOGS)/drc.log | tail -3

# FILL, FINAL DATABASE, NETLIST AND PARASITICS
FINAL_FILES := $(FLOW_SDC) flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/stage_report.tcl \
  flow/lib/run_final.tcl
$(eval $(call stamp,final,$(BUILD_DIR)/drc.odb,$(FINAL_FILES),FILL_CELLS RCX_RULES))

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef &: $(STAMPS)/final.sha
	$(call timed,final) $(OPENROAD) -log $(LOGS)/final.log flow/lib/run_final.tcl > /dev/null
	@grep -E "^final " $(LOGS)/final.log

# GDS
# The cells stay instances of the kit's layouts, and pins go to the layer
# map's pin datatype. A top merges its partitions' own GDS, in BLOCK_GDS.
$(eval $(call stamp,gds,$(BUILD_DIR)/final.def $(BLOCK_GDS),flow/lib/stream_gds.py,CELL_GDS KLAYOUT_TECH))

$(BUILD_DIR)/final.gds: $(STAMPS)/gds.sha
	$(call timed,gds) $(PYTHON_EXE) flow/lib/stream_gds.py --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) $(BLOCK_GDS) \
	  --def $(BUILD_DIR)/final.def --design $(DESIGN_NAME) --empty 'fakeram_.*' --out $@ > $(LOGS)/gds.log

$(BUILD_DIR)/views/final/$(BLOCK).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# TIMING REPORTS
# One corner a session, as sign-off reads them.
$(eval $(call stamp,report,$(BUILD_DIR)/placed.odb,$(FLOW_SDC) flow/lib/setup.tcl flow/lib/run_report.tcl,))

$(REPORTS)/placed_slow.rpt $(REPORTS)/placed_fast.rpt &: $(STAMPS)/report.sha
	for corner in slow fast; do \
	  CORNERS=$$corner STAGE=placed $(OPENROAD) -log $(LOGS)/report_$$corner.log \
	    flow/lib/run_report.tcl > /dev/null || exit 1; \
	done
	@grep -E "^(wns|tns|worst)" $(REPORTS)/placed_slow.rpt

# ABSTRACT VIEWS
# One corner a session, so that the fast view keeps its own clock-to-output.
# Views of the routed block read its extracted parasitics. Each source keeps
# its own folder, so that the placed views never replace the routed ones.
VIEW_SOURCE ?= placed
VIEWS := $(BUILD_DIR)/views/$(VIEW_SOURCE)
VIEW_CORNERS := slow fast typical
VIEW_INPUTS := $(BUILD_DIR)/$(VIEW_SOURCE).odb $(if $(filter final,$(VIEW_SOURCE)),$(BUILD_DIR)/final.spef)
export TYPICAL_LIBS
$(eval $(call stamp,views,$(VIEW_INPUTS),$(FLOW_SDC) flow/lib/setup.tcl flow/lib/run_views.tcl,VIEW_SOURCE VIEW_CORNERS))

$(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK)_slow.lib $(VIEWS)/$(BLOCK)_fast.lib $(VIEWS)/$(BLOCK)_typical.lib &: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner STAGE=$(VIEW_SOURCE) VIEWS_DIR=$(VIEWS) \
	    $(OPENROAD) -log $(LOGS)/views_$$corner.log flow/lib/run_views.tcl > /dev/null || exit 1; \
	done

# PICTURES
export IMAGE_WIDTH
$(eval $(call stamp,image,$(BUILD_DIR)/placed.odb,flow/lib/run_image.tcl,IMAGE_WIDTH))

$(BUILD_DIR)/$(BLOCK)_placed.png: $(STAMPS)/image.sha
	STAGE=placed IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(NUM_THREADS) \
	  -log $(LOGS)/image.log flow/lib/run_image.tcl > /dev/null

$(eval $(call stamp,routed_image,$(BUILD_DIR)/final.odb,flow/lib/run_image.tcl,IMAGE_WIDTH))

$(BUILD_DIR)/$(BLOCK)_routed.png: $(STAMPS)/routed_image.sha
	STAGE=final IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(NUM_THREADS) \
	  -log $(LOGS)/routed_image.log flow/lib/run_image.tcl > /dev/null

# CHECKS
# The floorplan and scan targets come from the caller in CHECK_TARGETS.
CHECK_SCRIPT ?= scripts/check_floorplan.py
CHECK_ODB ?= $(BUILD_DIR)/placed.odb
check: $(BUILD_DIR)/placed.odb port-delays
	openroad -python -no_init -exit $(CHECK_SCRIPT) --odb $(CHECK_ODB) \
	  --chains $(BUILD_DIR)/scan_chains.csv --limits signoff/$(BLOCK).limits.toml \
	  $(CHECK_TARGETS) 2>&1 | grep -vE "^(OpenROAD |Features |This program|Components |swig)"

# The flow SDC may add margin to a port budget, never take it away.
MODE_SDCS := $(wildcard constraints/$(BLOCK).func.sdc constraints/$(BLOCK).shift.sdc)
port-delays: $(BUILD_DIR)/synth.v
	test -n "$(MODE_SDCS)"
	for mode in $(MODE_SDCS); do \
	  tclsh scripts/check_port_delays.tcl $< $(BLOCK) $(FLOW_SDC) $$mode || exit 1; \
	done

early: $(BUILD_DIR)/placed.odb
	signoff run signoff/$(BLOCK).toml --early $(BUILD_DIR)/placed.odb --out $(BUILD_DIR)/early $(EARLY_ARGS)

.PHONY: synth floorplan place report views image check port-delays early
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/placed.odb
report: $(REPORTS)/placed_slow.rpt
views: $(VIEWS)/$(BLOCK).lef
image: $(BUILD_DIR)/$(BLOCK)_placed.png

.PHONY: cts grt route eco drc final gds routed-image
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
drc: $(BUILD_DIR)/drc.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds $(BUILD_DIR)/views/final/$(BLOCK).gds
routed-image: $(BUILD_DIR)/$(BLOCK)_routed.png
