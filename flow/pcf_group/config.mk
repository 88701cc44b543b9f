DESIGN_JSON := designs/pcf_group.json
CLOCK_PERIOD_PS := 943
FLOW_SDC ?= constraints/pcf_group.flow.sdc

# SYNTHESIS
# Logic is mapped for area, with abc's delay target at the clock period. The
# speed script gave 13% more cell area, and 1.8 mW more logic power on the
# workload at global route, for paths that setup repair closes either way.
ABC_SCRIPT := abc_area

# The platform keeps the fractional-drive cells (*xp*) out to ease
# congestion. In release 1.1's outline, where the partition started at 46%,
# global route used 30% of M2 with them, so synthesis maps to them too: they
# took the logic power at global route from 16.2 to 13.7 mW in a trial, with
# the same setup and hold. Repair still sizes only to the other cells. Synthesis
# leaves SLVT out, and repair swaps to it where a path needs it: given all
# three flavours, abc mapped 47% of the cells to SLVT, and the routed trial
# kept 37.8% against the specification's 28%.
SYNTH_DONT_USE := $(filter-out *xp*_ASAP7*,$(DONT_USE)) SDF* *_ASAP7_75t_SL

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

# Slew misses are register outputs that fan out to 15 to 35 loads within
# about 15 um. With every buffer free, repair put a BUFx16f on most of them
# (0.94 mW on the workload in release 1.0), where a BUFx6f meets the limit.
SLEW_DONT_USE := BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
# Power recovery at global route may touch every path with slack.
POWER_RECOVERY := 100

# ROUTED REPAIR
# Slew and setup are repaired only where they miss on the extracted layout,
# since every change there routes the design again. Hold is repaired there to
# the flow's margin and 3 ps more, because routing every net again moves it.
# The global-route estimate read hold up to 10 ps better than the extraction,
# and with no routed margin the eighth closure run came to sign-off at
# 1.5 ps. On that run's routed database a routed margin of 15 ps gave 13.7 ps
# at FF after the new routes, and 18 ps gave 16.1 ps for 0.23 mW of logic
# power (runs hold-eco-1 and hold-eco-2).
ECO_SLEW_MARGIN := 0
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN := 18

# PICTURES
IMAGE_WIDTH := 600
