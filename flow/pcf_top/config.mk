DESIGN_JSON := design.json
CLOCK_PERIOD_PS := 943
FLOW_SDC ?= constraints/pcf_top.flow.sdc

# PARTITION VIEWS
# pcf_group is bound to its abstract and timing views, so its RTL stays out
# of the top's synthesis. The clock gate and SRAM wrappers are shared. The top
# is built on the routed partition's views, and CI reads the placed ones.
PARTITION_VIEW_SOURCE ?= final
PARTITION_VIEWS := build/pcf_group/views/$(PARTITION_VIEW_SOURCE)
BLOCK_INPUTS := $(addprefix $(PARTITION_VIEWS)/,pcf_group.lef pcf_group_slow.lib pcf_group_fast.lib)
BLOCK_GDS := build/pcf_group/views/final/pcf_group.gds
PARTITION_FILES := $(shell python3 -c 'import json; print(*json.load(open("designs/pcf_group.json"))["files"])')
SHARED_FILES := rtl/pcf_clock_gate.sv rtl/pcf_sram_256x64.sv
RTL_FILES := $(filter-out $(filter-out $(SHARED_FILES),$(PARTITION_FILES)),\
  $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])'))
MACRO_LEFS += $(PARTITION_VIEWS)/pcf_group.lef
SLOW_LIBS += $(PARTITION_VIEWS)/pcf_group_slow.lib
FAST_LIBS += $(PARTITION_VIEWS)/pcf_group_fast.lib
TYPICAL_LIBS += $(PARTITION_VIEWS)/pcf_group_typical.lib

# Hold and setup are repaired against the partition's output budgets, read
# from the partition's constraints (flow/lib/setup.tcl, BUDGET VIEWS).
export BUDGET_VIEWS := pcf_group
export BUDGET_SDC := constraints/pcf_group.func.sdc
BLOCK_INPUTS += scripts/budget_view.py scripts/block_sdc.tcl $(BUDGET_SDC)

# FLOORPLAN
PLACE_SITE := asap7sc7p5t
MIN_ROUTING_LAYER := M2
MIN_CLOCK_LAYER := M6
MAX_ROUTING_LAYER := M7

# SCAN
SCAN_CHAINS := 16
SCAN_FIRST_BIT := 64
SCAN_MAX_LENGTH := 400
SCAN_EXCLUDE := ^u_rst_sync\.
SCAN_ENABLE_FANOUT := 24
SCAN_ENABLE_BUFFER := BUFx12f_ASAP7_75t_$(PRIMARY_TAG)

# PLACEMENT
PLACE_DENSITY := 0.60
# Partition outputs whose top net spans more than 20 um (about 4 fF of
# wire, the partition's output load budget) get a buffer at the pin
# (flow/pcf_top/ports.tcl).
PARTITION_MASTER := pcf_group
PORT_BUFFER_SPAN := 20
PORT_BUFFER_CELL := BUFx4_ASAP7_75t_$(PRIMARY_TAG)

# CLOCK TREE AND REPAIR
# The top builds its own trunk and register trees, and times its registers
# against the partitions' clock latency in their views.
SETUP_MARGIN := 0
HOLD_MARGIN := 10
CLOCK_FILES := flow/pcf_top/clock.tcl flow/lib/clock_gates.tcl
TEST_INPUTS := scan_en test_mode

# ROUTED REPAIR
# Only real misses on the extracted layout are repaired, since every change
# there routes the design again. Hold is repaired to 10 ps: at 0 ps the flow
# read +0.8 ps where sign-off read -2.1 ps (top-signoff-3), and at 5 ps the
# full route after the repair left -2.8 ps at FF in the third closure run
# (top-route-6) and -2.4 ps in top trial 7. Slew is repaired
# with 20% of margin, since routing every net again moves slews: on the
# second closure run's top, nets under the 0.32 ns limit at repair came out
# at up to 0.344 ns after that route (top-signoff-5).
ECO_SLEW_MARGIN := 20
# Setup is repaired to 5 ps: routing every net again moved the top's worst
# path from +1.1 ps (second closure run) to -0.7 ps with the slew margin
# above (top trial 6, and the third closure run, top-route-6).
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN := 10

# PICTURES
# The top is drawn about 4 pixels a micron.
IMAGE_WIDTH := 2400

# CHECKS
CHECK_SCRIPT := flow/pcf_top/check.py
# Floorplan and scan targets that the check holds the placed top to.
CHECK_TARGETS := --aspect 3.6 --band 3 --channel 12 --strip 48 \
  --scan-chains 16 --scan-length 400 --scan-first 64 --scan-exclude '$(SCAN_EXCLUDE)'
