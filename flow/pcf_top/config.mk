DESIGN_JSON := design.json
CLOCK_PERIOD_PS := 943
FLOW_SDC ?= constraints/pcf_top.flow.sdc

# PARTITION VIEWS
# pcf_group is bound to its abstract and timing views, so its RTL stays out
# of the top's synthesis. The clock gate and SRAM wrappers are shared.
PARTITION_VIEWS := build/pcf_group/views
PARTITION_FILES := $(shell python3 -c 'import json; print(*json.load(open("designs/pcf_group.json"))["files"])')
SHARED_FILES := rtl/pcf_clock_gate.sv rtl/pcf_sram_256x64.sv
RTL_FILES := $(filter-out $(filter-out $(SHARED_FILES),$(PARTITION_FILES)),\
  $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])'))
MACRO_LEFS += $(PARTITION_VIEWS)/pcf_group.lef
SLOW_LIBS += $(PARTITION_VIEWS)/pcf_group_slow.lib
FAST_LIBS += $(PARTITION_VIEWS)/pcf_group_fast.lib

# FLOORPLAN
PLACE_SITE := asap7sc7p5t
MIN_ROUTING_LAYER := M2
MIN_CLOCK_LAYER := M4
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
