# INPUTS
# The layouts and parasitics are the ones that sign-off writes for each level.
FLOW_HOME ?= /opt/orfs/flow
include flow/lib/asap7.mk

CHECKS := build/checks
GROUP_OUT ?= build/signoff/pcf_group
TOP_OUT ?= build/signoff/pcf_top
GROUP_NETLIST ?= $(GROUP_OUT)/layout/final.v
TOP_NETLIST ?= $(TOP_OUT)/layout/final.v
GROUP_ODB ?= build/pcf_group/final.odb
TOP_ODB ?= build/pcf_top/final.odb
GROUP_CHAINS ?= build/pcf_group/scan_chains.csv
TOP_CHAINS ?= build/pcf_top/scan_chains.csv
TOP_FIRST_CHAIN ?= 64
PARTITIONS := u_group0 u_group1 u_group2 u_group3
PARTITION_CHAINS := u_group0:0 u_group1:16 u_group2:32 u_group3:48

# LIMITS
# A run that hangs is stopped after CHECK_TIMEOUT seconds and fails.
CHECK_TIMEOUT := 3600
MAX_SLVT_PCT := 28
MAX_INSERTION_PS := 600
MAX_SKEW_PS := 100

# CELL MODELS
# Gate-level runs take their cell models from the slow Liberty of every
# flavour. The clock gate and the SRAM have models of their own.
MODEL_LIBERTY := $(foreach library,$(call cell_libs,SS),--liberty $(library))
SCAN_MODELS := --model tests/models/ICGx1_ASAP7_75t_L.sv --model tests/models/fakeram_256x64.sv
X_MODELS := --model tests/x_check/ICGx1_ASAP7_75t_L.sv --model tests/models/fakeram_256x64.sv

.PHONY: checks scan-sim x-sim vt-share clock-report flat-timing
checks: scan-sim x-sim vt-share clock-report flat-timing

# SCAN SHIFT
.PHONY: scan-sim-group scan-sim-top
scan-sim: scan-sim-group scan-sim-top

scan-sim-group:
	python3 scripts/scan_sim.py --timeout $(CHECK_TIMEOUT) --netlist $(GROUP_NETLIST) --top pcf_group \
	  $(MODEL_LIBERTY) $(SCAN_MODELS) --record $(GROUP_CHAINS) --work $(CHECKS)/scan/pcf_group

# The top's record numbers its own chains from 0, and they start at scan bit
# 64. Each partition's record applies below its instance, at bit 16g.
scan-sim-top:
	python3 scripts/scan_sim.py --timeout $(CHECK_TIMEOUT) --netlist $(GROUP_NETLIST) --netlist $(TOP_NETLIST) \
	  --top pcf_top $(MODEL_LIBERTY) $(SCAN_MODELS) --record $(TOP_CHAINS)::$(TOP_FIRST_CHAIN) \
	  $(foreach entry,$(PARTITION_CHAINS),--record $(GROUP_CHAINS):$(entry)) \
	  --work $(CHECKS)/scan/pcf_top

# FOUR-STATE SIMULATION
TOP_RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
GROUP_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/pcf_group.json"))["files"])')
SHARED_RTL := rtl/pcf_clock_gate.sv rtl/pcf_sram_256x64.sv
TOP_ONLY_RTL := $(filter-out $(filter-out $(SHARED_RTL),$(GROUP_RTL)),$(TOP_RTL))
X_BENCH := --bench tests/x_check/pcf_top_x_tb.sv --top pcf_top_x_tb $(X_MODELS)

.PHONY: x-sim-rtl x-sim-group x-sim-gates
x-sim: x-sim-rtl x-sim-group x-sim-gates

x-sim-rtl:
	python3 scripts/x_sim.py --timeout $(CHECK_TIMEOUT) $(X_BENCH) $(foreach file,$(TOP_RTL),--source $(file)) \
	  --work $(CHECKS)/x/rtl

x-sim-group:
	python3 scripts/x_sim.py --timeout $(CHECK_TIMEOUT) $(X_BENCH) $(foreach file,$(TOP_ONLY_RTL),--source $(file)) \
	  --source $(GROUP_NETLIST) $(MODEL_LIBERTY) --work $(CHECKS)/x/group

x-sim-gates:
	python3 scripts/x_sim.py --timeout $(CHECK_TIMEOUT) $(X_BENCH) --source $(GROUP_NETLIST) --source $(TOP_NETLIST) \
	  $(MODEL_LIBERTY) --work $(CHECKS)/x/gates

# VT SHARE
.PHONY: vt-share-group vt-share-top
vt-share: vt-share-group vt-share-top

vt-share-group vt-share-top: vt-share-%:
	timeout $(CHECK_TIMEOUT) openroad -python -no_init -exit scripts/vt_share.py --max-slvt $(MAX_SLVT_PCT) \
	  --odb $(if $(filter group,$*),$(GROUP_ODB),$(TOP_ODB))

# FLAT TIMING AND CLOCK REPORT
# One sta session for each corner and mode, so make -j3 runs the corners side
# by side. The -group targets time the partition alone.
TIMING_CORNERS := SS TT FF
TIMING_MODES := func shift
LIBERTY_SS := $(SLOW_LIBS)
LIBERTY_TT := $(call cell_libs,TT) $(MACRO_LIBS)
LIBERTY_FF := $(FAST_LIBS)

flat_inputs = CORNER=$(1) LIBERTY="$(LIBERTY_$(1))" TOP=pcf_top NETLISTS="$(GROUP_NETLIST) $(TOP_NETLIST)" \
  SPEF=$(TOP_OUT)/parasitics/$(1).spef \
  BLOCK_SPEFS="$(foreach instance,$(PARTITIONS),$(instance) $(GROUP_OUT)/parasitics/$(1).spef)"
group_inputs = CORNER=$(1) LIBERTY="$(LIBERTY_$(1))" TOP=pcf_group NETLISTS=$(GROUP_NETLIST) \
  SPEF=$(GROUP_OUT)/parasitics/$(1).spef

CLOCK_TARGETS := $(foreach corner,$(TIMING_CORNERS),clock-report-$(corner))
CLOCK_GROUP_TARGETS := $(foreach corner,$(TIMING_CORNERS),clock-report-group-$(corner))
FLAT_TARGETS := $(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),flat-timing-$(corner)-$(mode)))
FLAT_GROUP_TARGETS := $(subst flat-timing-,flat-timing-group-,$(FLAT_TARGETS))
CLOCK_LIMITS := MAX_INSERTION=$(MAX_INSERTION_PS) MAX_SKEW=$(MAX_SKEW_PS)

.PHONY: clock-report-group flat-timing-group $(CLOCK_TARGETS) $(CLOCK_GROUP_TARGETS)
.PHONY: $(FLAT_TARGETS) $(FLAT_GROUP_TARGETS)
clock-report: $(CLOCK_TARGETS)
clock-report-group: $(CLOCK_GROUP_TARGETS)
flat-timing: $(FLAT_TARGETS)
flat-timing-group: $(FLAT_GROUP_TARGETS)

# OpenSTA passes no clock through a gate whose test enable is held at 1, as
# in shift mode, so the tree is measured in func mode. It is the same tree.
$(CLOCK_TARGETS): clock-report-%:
	env $(call flat_inputs,$*) SDC=constraints/pcf_top.func.sdc $(CLOCK_LIMITS) \
	  REPORT=$(CHECKS)/clock/pcf_top/$*.rpt timeout $(CHECK_TIMEOUT) sta -no_splash -exit scripts/clock_report.tcl

$(CLOCK_GROUP_TARGETS): clock-report-group-%:
	env $(call group_inputs,$*) SDC=constraints/pcf_group.func.sdc $(CLOCK_LIMITS) \
	  REPORT=$(CHECKS)/clock/pcf_group/$*.rpt timeout $(CHECK_TIMEOUT) sta -no_splash -exit scripts/clock_report.tcl

$(FLAT_TARGETS): flat-timing-%:
	env $(call flat_inputs,$(word 1,$(subst -, ,$*))) MODE=$(word 2,$(subst -, ,$*)) \
	  SDC=constraints/pcf_top.$(word 2,$(subst -, ,$*)).sdc \
	  REPORT=$(CHECKS)/flat/pcf_top/$*.rpt timeout $(CHECK_TIMEOUT) sta -no_splash -exit scripts/flat_timing.tcl

$(FLAT_GROUP_TARGETS): flat-timing-group-%:
	env $(call group_inputs,$(word 1,$(subst -, ,$*))) MODE=$(word 2,$(subst -, ,$*)) \
	  SDC=constraints/pcf_group.$(word 2,$(subst -, ,$*)).sdc \
	  REPORT=$(CHECKS)/flat/pcf_group/$*.rpt timeout $(CHECK_TIMEOUT) sta -no_splash -exit scripts/flat_timing.tcl
