source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/stage_report.tcl

read_db $::env(BUILD_DIR)/cts.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
prepare_block
source $::env(BLOCK_DIR)/route.tcl

# GLOBAL ROUTE
# Any overflow left after the congestion passes stops the stage.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_unrepaired

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# The repaired cells are legalised and their nets routed again.
global_route -start_incremental
source $::env(BLOCK_DIR)/place.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
check_placement -verbose

# CHECKS
global_connect
estimate_parasitics -global_routing
check_constrained
report_stage grt
write_db $::env(BUILD_DIR)/grt.odb
