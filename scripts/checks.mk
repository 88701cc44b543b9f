# INPUTS
# The netlists and parasitics are the ones that sign-off writes for each
# level, and the databases and chain records are the flow's.
FLOW_HOME ?= /opt/orfs/flow
include flow/lib/asap7.mk

CHECKS ?= build/checks
GROUP_BUILD ?= build/pcf_group
TOP_BUILD ?= build/pcf_top
GROUP_OUT ?= build/signoff/pcf_group
TOP_OUT ?= build/signoff/pcf_top
GROUP_NETLIST ?= $(GROUP_OUT)/layout/final.v
TOP_NETLIST ?= $(TOP_OUT)/layout/final.v
GROUP_ODB ?= $(GROUP_BUILD)/final.odb
TOP_ODB ?= $(TOP_BUILD)/final.odb
GROUP_CHAINS ?= $(GROUP_BUILD)/scan_chains.csv
TOP_CHAINS ?= $(TOP_BUILD)/scan_chains.csv
SDC_DIR ?= constraints
GROUP_BUDGETS ?= signoff/pcf_group.toml
PARTITIONS := u_group0 u_group1 u_group2 u_group3
PARTITION_CHAINS := u_group0:0 u_group1:16 u_group2:32 u_group3:48

# LIMITS
# A check that runs past CHECK_TIMEOUT seconds is stopped and fails. The
# utilisation bar is the flow's placement bar, and holds for the routed
# database as well.
CHECK_TIMEOUT ?= 3600
# Checks run side by side, each single-threaded but random-init-sim (three).
CHECK_JOBS ?= 4
MAX_SLVT_PCT ?= 28
MAX_INSERTION_PS ?= 600
MAX_SKEW_PS ?= 100
MAX_LATENCY_CYCLES ?= 48
MAX_UTILIZATION_PCT ?= 70

# The partition budgets assume that each partition's mean register clock
# sits within 30 ps of the top's.
MAX_HIERARCHY_OFFSET_PS ?= 30

# CHECK LISTS
TIMING_CORNERS := SS TT FF
TIMING_MODES := func shift
corner_modes = $(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),$(1)-$(corner)-$(mode)))
CLOCK_GROUP_TARGETS := $(call corner_modes,clock-report-group)
CLOCK_TOP_TARGETS := $(call corner_modes,clock-report-top)
FLAT_GROUP_TARGETS := $(call corner_modes,flat-timing-group)
FLAT_TOP_TARGETS := $(call corner_modes,flat-timing-top)
BUDGET_TARGETS := $(call corner_modes,budget-check-top)
BUDGET_CORNER_TARGETS := $(foreach corner,$(TIMING_CORNERS),budget-check-top-$(corner))

RTL_CHECKS := x-sim-rtl latency
GROUP_CHECKS := floorplan-check-group utilization-group vt-share-group scan-sim-group x-sim-group \
  $(CLOCK_GROUP_TARGETS) $(FLAT_GROUP_TARGETS)
TOP_CHECKS := floorplan-check-top utilization-top vt-share-top scan-sim-top x-sim-gates random-init-sim \
  $(CLOCK_TOP_TARGETS) $(FLAT_TOP_TARGETS) $(BUDGET_TARGETS)

# SUMMARY
# Every check leaves one line with its verdict and figure in
# $(CHECKS)/results. A list runs with -k, so that one failure does not hide
# the rest, and its lines are gathered in $(CHECKS)/summary.txt.
RUN_CHECK = python3 scripts/run_check.py --timeout $(CHECK_TIMEOUT) --results $(CHECKS)/results --name $@

define gather
	@mkdir -p $(CHECKS)/results
	@rm -f $(foreach name,$(1),$(CHECKS)/results/$(name).txt)
	-@$(MAKE) --no-print-directory -k -j$(CHECK_JOBS) $(1)
	@for name in $(1); do \
	  cat $(CHECKS)/results/$$name.txt 2>/dev/null || printf '%-28s FAIL  did not run\n' $$name; \
	done > $(CHECKS)/summary.txt
	@echo "checks: $$(grep -c '^[^ ]* *PASS' $(CHECKS)/summary.txt) passed," \
	  "$$(grep -c '^[^ ]* *FAIL' $(CHECKS)/summary.txt) failed, listed in $(CHECKS)/summary.txt"
	@cat $(CHECKS)/summary.txt
	@! grep -q '^[^ ]* *FAIL' $(CHECKS)/summary.txt
endef

.PHONY: checks checks-rtl checks-group checks-top signoff-report
checks:
	$(call gather,$(RTL_CHECKS) $(GROUP_CHECKS) $(TOP_CHECKS))

checks-rtl:
	$(call gather,$(RTL_CHECKS))

checks-group:
	$(call gather,$(GROUP_CHECKS))

checks-top:
	$(call gather,$(TOP_CHECKS))

# After the sign-off runs of both levels, their verdicts join the checks.
signoff-report:
	$(call gather,signoff-verdict-group signoff-verdict-top $(RTL_CHECKS) $(GROUP_CHECKS) $(TOP_CHECKS))

# ASSEMBLY WITH THE ECO PARTITION
# The same checks on the ECO partition and on the top assembled with it, in a
# folder of their own. The ECO partition has no placed database, so its
# floorplan check is the frozen one's, and the top's own layout, whose
# floorplan, utilisation and Vt share the frozen checks judge, is unchanged.
ECO_CHECKS_DIR ?= build/checks-eco
ECO_CHECK_INPUTS := CHECKS=$(ECO_CHECKS_DIR) GROUP_BUILD=build/pcf_group_eco GROUP_OUT=build/signoff/pcf_group_eco \
  TOP_OUT=build/signoff/pcf_top_eco GROUP_BUDGETS=signoff/pcf_group_eco.toml
ECO_ASSEMBLY_CHECKS := $(filter-out floorplan-check-group,$(GROUP_CHECKS)) \
  $(filter-out floorplan-check-top utilization-top vt-share-top,$(TOP_CHECKS))

.PHONY: checks-eco signoff-report-eco checks-eco-gather signoff-report-eco-gather
checks-eco:
	$(MAKE) --no-print-directory $(ECO_CHECK_INPUTS) checks-eco-gather

signoff-report-eco:
	$(MAKE) --no-print-directory $(ECO_CHECK_INPUTS) signoff-report-eco-gather

checks-eco-gather:
	$(call gather,$(ECO_ASSEMBLY_CHECKS))

signoff-report-eco-gather:
	$(call gather,signoff-verdict-group signoff-verdict-top $(ECO_ASSEMBLY_CHECKS))

# SIGN-OFF VERDICTS
# A level counts only with SIGNOFF PASS. OPEN, with its misses on the
# pending list, exits 0 from sign-off and still fails here.
.PHONY: signoff-verdict-group signoff-verdict-top
signoff-verdict-group signoff-verdict-top: signoff-verdict-%:
	$(RUN_CHECK) python3 scripts/signoff_verdict.py $(if $(filter group,$*),$(GROUP_OUT),$(TOP_OUT))/report.json

# CELL MODELS
# Gate-level runs take their cell models from the slow Liberty of every
# flavour. The clock gate and the SRAM have models of their own.
MODEL_LIBERTY := $(foreach library,$(call cell_libs,SS),--liberty $(library))
# Both levels resize their clock gates by load (the top to ICGx5 at the tree
# stage, and to ICGx6p67DC where a gate's routed net is slow), and the
# larger gates are modelled on ICGx1.
GATE_SIZES := --model tests/models/ICGx2_ASAP7_75t_L.sv --model tests/models/ICGx5_ASAP7_75t_L.sv \
  --model tests/models/ICGx6p67DC_ASAP7_75t_L.sv
SCAN_MODELS := --model tests/models/ICGx1_ASAP7_75t_L.sv $(GATE_SIZES) --model tests/models/fakeram_256x64.sv
X_MODELS := --model tests/x_check/ICGx1_ASAP7_75t_L.sv $(GATE_SIZES) --model tests/models/fakeram_256x64.sv

# FLOORPLAN AND UTILISATION
# Each level's placed floorplan check holds its starting utilisation and
# outline. It runs on the placed database as it stands, and -o keeps make
# from rebuilding that. The routed database gives the utilisation after
# clock tree, repair and routing.
.PHONY: floorplan-check-group floorplan-check-top utilization-group utilization-top
floorplan-check-group:
	$(RUN_CHECK) --figure '(starting utilisation.*)' $(MAKE) --no-print-directory -f flow/lib/block.mk \
	  BLOCK=pcf_group BUILD_DIR=$(GROUP_BUILD) -o $(GROUP_BUILD)/placed.odb CHECK_TARGETS='$(GROUP_TARGETS)' check

floorplan-check-top:
	$(RUN_CHECK) --figure '(placed utilisation.*)' $(MAKE) --no-print-directory -f flow/lib/block.mk \
	  BLOCK=pcf_top BUILD_DIR=$(TOP_BUILD) -o $(TOP_BUILD)/placed.odb check

utilization-group utilization-top: utilization-%:
	$(RUN_CHECK) openroad -python -no_init -exit scripts/utilization.py \
	  --odb $(if $(filter group,$*),$(GROUP_ODB),$(TOP_ODB)) --max-utilization $(MAX_UTILIZATION_PCT)

# SCAN SHIFT
.PHONY: scan-sim-group scan-sim-top
scan-sim-group:
	$(RUN_CHECK) python3 scripts/scan_sim.py --timeout $(CHECK_TIMEOUT) --netlist $(GROUP_NETLIST) --top pcf_group \
	  $(MODEL_LIBERTY) $(SCAN_MODELS) --record $(GROUP_CHAINS) --work $(CHECKS)/scan/pcf_group

# The top's record numbers its own chains by scan bit, 64 to 79. The
# partition's record numbers its chains from 0 and applies below each
# instance, from bit 16g.
scan-sim-top:
	$(RUN_CHECK) python3 scripts/scan_sim.py --timeout $(CHECK_TIMEOUT) --netlist $(GROUP_NETLIST) \
	  --netlist $(TOP_NETLIST) --top pcf_top $(MODEL_LIBERTY) $(SCAN_MODELS) --record $(TOP_CHAINS) \
	  $(foreach entry,$(PARTITION_CHAINS),--record $(GROUP_CHAINS):$(entry)) --work $(CHECKS)/scan/pcf_top

# FOUR-STATE SIMULATION
TOP_RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
GROUP_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/pcf_group.json"))["files"])')
SHARED_RTL := rtl/pcf_clock_gate.sv rtl/pcf_sram_256x64.sv
TOP_ONLY_RTL := $(filter-out $(filter-out $(SHARED_RTL),$(GROUP_RTL)),$(TOP_RTL))
X_BENCH := --bench tests/x_check/pcf_top_x_tb.sv --top pcf_top_x_tb $(X_MODELS)

.PHONY: x-sim-rtl x-sim-group x-sim-gates
x-sim-rtl:
	$(RUN_CHECK) python3 scripts/x_sim.py --timeout $(CHECK_TIMEOUT) $(X_BENCH) \
	  $(foreach file,$(TOP_RTL),--source $(file)) --work $(CHECKS)/x/rtl

x-sim-group:
	$(RUN_CHECK) python3 scripts/x_sim.py --timeout $(CHECK_TIMEOUT) $(X_BENCH) \
	  $(foreach file,$(TOP_ONLY_RTL),--source $(file)) --source $(GROUP_NETLIST) $(MODEL_LIBERTY) \
	  --work $(CHECKS)/x/group

x-sim-gates:
	$(RUN_CHECK) python3 scripts/x_sim.py --timeout $(CHECK_TIMEOUT) $(X_BENCH) --source $(GROUP_NETLIST) \
	  --source $(TOP_NETLIST) $(MODEL_LIBERTY) --work $(CHECKS)/x/gates

# RANDOM START
# The routed netlists from flops started at random, after the specified
# reset, against the case's records.
RANDOM_SEEDS ?= 8
.PHONY: random-init-sim
random-init-sim:
	$(RUN_CHECK) python3 scripts/random_init_sim.py --timeout $(CHECK_TIMEOUT) \
	  --bench tests/random_init/pcf_random_init_tb.sv --top pcf_random_init_tb $(X_MODELS) \
	  --netlist $(GROUP_NETLIST) --netlist $(TOP_NETLIST) $(MODEL_LIBERTY) \
	  --case tests/cases/workload --points 32 --seeds $(RANDOM_SEEDS) --jobs 3 --work $(CHECKS)/random_init

# LATENCY
# The testbench runs with a probe bound into it, which times every focal
# point from its last SRAM read to its line-buffer write.
.PHONY: latency
latency:
	$(RUN_CHECK) python3 scripts/latency.py --timeout $(CHECK_TIMEOUT) --design design.json \
	  --model tests/models/fakeram_256x64.sv --model tests/models/ICGx1_ASAP7_75t_L.sv \
	  --probe tests/latency/pcf_latency_probe.sv --max-cycles $(MAX_LATENCY_CYCLES) --work $(CHECKS)/latency

# VT SHARE
.PHONY: vt-share-group vt-share-top
vt-share-group vt-share-top: vt-share-%:
	$(RUN_CHECK) openroad -python -no_init -exit scripts/vt_share.py --max-slvt $(MAX_SLVT_PCT) \
	  --odb $(if $(filter group,$*),$(GROUP_ODB),$(TOP_ODB))

# TIMING LIBRARIES
# OpenSTA turns off the clock gates' CLK to GCLK arc, whose Liberty condition
# names the test enable, once case analysis holds test_mode at 1. No clock
# then reaches a gated register in shift mode, so the timing checks read
# copies of the flop libraries without that condition.
timing_libs = $(foreach library,$(1),$(if $(findstring _SEQ_,$(library)),$(CHECKS)/liberty/$(notdir $(library)),$(library)))
LIBERTY_SS := $(call timing_libs,$(SLOW_LIBS))
LIBERTY_TT := $(call timing_libs,$(TYPICAL_LIBS))
LIBERTY_FF := $(call timing_libs,$(FAST_LIBS))
TIMING_LIBS := $(filter $(CHECKS)/liberty/%,$(LIBERTY_SS) $(LIBERTY_TT) $(LIBERTY_FF))

$(CHECKS)/liberty/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.new
	@if cmp -s $< $@.new; then echo "no clock gate condition in $<"; rm $@.new; exit 1; fi
	@mv $@.new $@

# FLAT TIMING AND CLOCK REPORT
# One sta session for each corner and mode. The -group targets take the
# partition alone, the -top ones the top with its four partitions.
flat_inputs = CORNER=$(1) MODE=$(2) LIBERTY="$(LIBERTY_$(1))" TOP=pcf_top NETLISTS="$(GROUP_NETLIST) $(TOP_NETLIST)" \
  SPEF=$(TOP_OUT)/parasitics/$(1).spef SDC=$(SDC_DIR)/pcf_top.$(2).sdc \
  BLOCK_SPEFS="$(foreach instance,$(PARTITIONS),$(instance) $(GROUP_OUT)/parasitics/$(1).spef)"
group_inputs = CORNER=$(1) MODE=$(2) LIBERTY="$(LIBERTY_$(1))" TOP=pcf_group NETLISTS=$(GROUP_NETLIST) \
  SPEF=$(GROUP_OUT)/parasitics/$(1).spef SDC=$(SDC_DIR)/pcf_group.$(2).sdc
corner_of = $(word 1,$(subst -, ,$(1)))
mode_of = $(word 2,$(subst -, ,$(1)))
CLOCK_LIMITS := MAX_INSERTION=$(MAX_INSERTION_PS) MAX_SKEW=$(MAX_SKEW_PS)

.PHONY: clock-report-group clock-report-top flat-timing-group flat-timing-top
.PHONY: $(CLOCK_GROUP_TARGETS) $(CLOCK_TOP_TARGETS) $(FLAT_GROUP_TARGETS) $(FLAT_TOP_TARGETS)
clock-report-group: $(CLOCK_GROUP_TARGETS)
clock-report-top: $(CLOCK_TOP_TARGETS)
flat-timing-group: $(FLAT_GROUP_TARGETS)
flat-timing-top: $(FLAT_TOP_TARGETS)

$(CLOCK_GROUP_TARGETS): clock-report-group-%: $(TIMING_LIBS)
	$(RUN_CHECK) env $(call group_inputs,$(call corner_of,$*),$(call mode_of,$*)) $(CLOCK_LIMITS) \
	  REPORT=$(CHECKS)/clock/pcf_group/$*.rpt sta -no_splash -exit scripts/clock_report.tcl

$(CLOCK_TOP_TARGETS): clock-report-top-%: $(TIMING_LIBS)
	$(RUN_CHECK) env $(call flat_inputs,$(call corner_of,$*),$(call mode_of,$*)) $(CLOCK_LIMITS) \
	  REPORT=$(CHECKS)/clock/pcf_top/$*.rpt sta -no_splash -exit scripts/clock_report.tcl

$(FLAT_GROUP_TARGETS): flat-timing-group-%: $(TIMING_LIBS)
	$(RUN_CHECK) env $(call group_inputs,$(call corner_of,$*),$(call mode_of,$*)) \
	  REPORT=$(CHECKS)/flat/pcf_group/$*.rpt sta -no_splash -exit scripts/flat_timing.tcl

$(FLAT_TOP_TARGETS): flat-timing-top-%: $(TIMING_LIBS)
	$(RUN_CHECK) env $(call flat_inputs,$(call corner_of,$*),$(call mode_of,$*)) \
	  REPORT=$(CHECKS)/flat/pcf_top/$*.rpt sta -no_splash -exit scripts/flat_timing.tcl

# PARTITION PORT BUDGETS
# The flat design of the flat timing, against the partition's budgets for
# the same mode. A corner's target takes both modes, so that make -j3 runs
# the three corners side by side.
budget_inputs = $(call flat_inputs,$(1),$(2)) BUDGETS=$(GROUP_BUDGETS) BLOCK_SDC=$(SDC_DIR)/pcf_group.$(2).sdc \
  MAX_OFFSET=$(MAX_HIERARCHY_OFFSET_PS)

.PHONY: budget-check-top $(BUDGET_TARGETS) $(BUDGET_CORNER_TARGETS)
budget-check-top: $(BUDGET_TARGETS)

$(BUDGET_CORNER_TARGETS): budget-check-top-%: $(foreach mode,$(TIMING_MODES),budget-check-top-%-$(mode))

$(BUDGET_TARGETS): budget-check-top-%: $(TIMING_LIBS)
	$(RUN_CHECK) env $(call budget_inputs,$(call corner_of,$*),$(call mode_of,$*)) \
	  REPORT=$(CHECKS)/budget/pcf_top/$*.rpt sta -no_splash -exit scripts/budget_check.tcl

# POWER BREAKDOWN
# Sign-off's power table of each level by unit and kind, for reading only, so
# it stays out of the summary. The flow's netlist is read because it holds
# the fill and tap cells that the table lists.
POWER_LIBERTY := $(foreach library,$(call cell_libs,TT),--liberty $(library)) \
  $(foreach library,$(MACRO_LIBS),--macro $(library))
power_inputs = --netlist $(1)/final.v --power $(2)/power/instances.tsv --report $(2)/report.json $(POWER_LIBERTY)

.PHONY: power-breakdown power-breakdown-group power-breakdown-top
power-breakdown: power-breakdown-group power-breakdown-top

power-breakdown-group:
	@mkdir -p $(CHECKS)/power
	python3 scripts/power_breakdown.py $(call power_inputs,$(GROUP_BUILD),$(GROUP_OUT)) \
	  > $(CHECKS)/power/pcf_group.txt.new || { cat $(CHECKS)/power/pcf_group.txt.new; exit 1; }
	@mv $(CHECKS)/power/pcf_group.txt.new $(CHECKS)/power/pcf_group.txt

power-breakdown-top:
	@mkdir -p $(CHECKS)/power
	python3 scripts/power_breakdown.py $(call power_inputs,$(TOP_BUILD),$(TOP_OUT)) --macro $(GROUP_BUILD)/final.v \
	  > $(CHECKS)/power/pcf_top.txt.new || { cat $(CHECKS)/power/pcf_top.txt.new; exit 1; }
	@mv $(CHECKS)/power/pcf_top.txt.new $(CHECKS)/power/pcf_top.txt

# STAGE POWER
# The testbench's workload on the netlist of one stage database, at the
# typical corner in functional mode: make stage-power-group STAGE=placed.
# The partition is measured as u_group0 under the top's RTL, and the top
# with its partitions as RTL. A routed stage can read its extraction with
# SPEF=<file> in place of the estimate.
STAGE ?= placed
SPEF ?=
POWER_VIEWS ?= $(GROUP_BUILD)/views/final
stage_power_inputs = --platform $(PLATFORM_DIR) $(foreach library,$(TYPICAL_LIBS),--liberty $(library)) \
  $(foreach library,$(call cell_libs,SS),--model-liberty $(library)) $(SCAN_MODELS) \
  --bench tb/pcf_top_tb.sv --dump tests/power/pcf_power_dump.sv \
  --parasitics $(if $(filter grt,$(STAGE)),global_routing,placement) $(if $(SPEF),--spef $(SPEF)) \
  --report $(CHECKS)/power/$(1)_$(STAGE).txt --table $(CHECKS)/power/$(1)_$(STAGE).tsv \
  --work $(CHECKS)/power/work-$(1)-$(STAGE) --timeout $(CHECK_TIMEOUT)

.PHONY: stage-power-group stage-power-top
stage-power-group: ODB ?= $(GROUP_BUILD)/$(STAGE).odb
stage-power-group:
	python3 scripts/stage_power.py --block pcf_group --odb $(ODB) --instance pcf_top_tb.dut.u_group0 \
	  --sdc $(SDC_DIR)/pcf_group.func.sdc $(foreach file,$(TOP_ONLY_RTL),--source $(file)) \
	  $(call stage_power_inputs,pcf_group)

stage-power-top: ODB ?= $(TOP_BUILD)/$(STAGE).odb
stage-power-top:
	python3 scripts/stage_power.py --block pcf_top --odb $(ODB) --instance pcf_top_tb.dut \
	  --sdc $(SDC_DIR)/pcf_top.func.sdc $(foreach file,$(GROUP_RTL),--source $(file)) \
	  --liberty $(POWER_VIEWS)/pcf_group_typical.lib $(call stage_power_inputs,pcf_top)
