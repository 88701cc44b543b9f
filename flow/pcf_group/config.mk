DESIGN_JSON := designs/pcf_group.json
CLOCK_PERIOD_PS := 943
FLOW_SDC ?= constraints/pcf_group.flow.sdc

# FLOORPLAN
CORE_UTILIZATION := 54
CORE_ASPECT_RATIO := 1.2
PLACE_SITE := asap7sc7p5t
MIN_ROUTING_LAYER := M2
MIN_CLOCK_LAYER := M4
MAX_ROUTING_LAYER := M6

# SCAN
SCAN_CHAINS := 16
SCAN_FIRST_BIT := 0
SCAN_MAX_LENGTH := 400
SCAN_EXCLUDE :=
SCAN_ENABLE_FANOUT := 24
SCAN_ENABLE_BUFFER := BUFx12f_ASAP7_75t_$(PRIMARY_TAG)

# PLACEMENT
PLACE_DENSITY := 0.60

# CLOCK TREE AND REPAIR
# The flow constraints leave the test inputs free, and sign-off holds them by
# case analysis.
# Hold inside a partition reads a few ps worse in flat timing than alone, so
# the hold margin is kept above that.
CLOCK_FILES := flow/pcf_group/clock.tcl flow/lib/clock_gates.tcl
SETUP_MARGIN := 5
HOLD_MARGIN := 15
TEST_INPUTS := scan_en test_mode

# ROUTED REPAIR
# Only real misses on the extracted layout are repaired, since every change
# there routes the design again.
ECO_SLEW_MARGIN := 0
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN := 0

# PICTURES
IMAGE_WIDTH := 600
