source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/repair.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/stage_report.tcl
source $::env(FLOW_LIB)/clock_arrivals.tcl
source $::env(FLOW_LIB)/macro_clock.tcl
source $::env(FLOW_LIB)/clock_balance.tcl

read_db $::env(BUILD_DIR)/placed.odb
read_constraints $::env(FLOW_SDC)
prepare_block

# CLOCK TREE
source $::env(BLOCK_DIR)/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals cts_unrepaired

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which the
# constraints find again once the tree is in.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage cts_unrepaired

# REPAIR
# Hold is repaired on a legal placement. Run straight after setup repair, on
# the partition of this round's floorplan, it kept none of its buffers and
# left -56 ps; after legalising first it met its margin.
repair_slew
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
source_block_step place.tcl
detailed_placement
estimate_parasitics -placement
repair_hold $::env(HOLD_MARGIN) $::env(SETUP_MARGIN)

# DETAILED PLACEMENT
source_block_step place.tcl
detailed_placement
check_placement -verbose

# CHECKS
global_connect
estimate_parasitics -placement
check_constrained
report_stage cts
report_clock_arrivals cts
write_db $::env(BUILD_DIR)/cts.odb
