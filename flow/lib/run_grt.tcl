source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/repair.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/stage_report.tcl
source $::env(FLOW_LIB)/clock_arrivals.tcl

read_db $::env(BUILD_DIR)/cts.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
prepare_block
set_wire_rc -clock -layer M5

# GLOBAL ROUTE CAPACITY
# M2 and M3 also carry the pin access of dense rows and the SRAM pin strips,
# so the global router plans less on them than on the upper layers.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2

# GLOBAL ROUTE
# Any overflow left after the congestion passes stops the stage.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing

# PORT BUDGETS
# The constraints are read again on the routed estimate, so that the port
# budgets count from the register nearest its mean clock arrival, and the
# estimate is made again after them. Read on the bare wires of the tree's
# database alone, the budgets put port input hold at FF 3.2 ps better than on
# the estimate (eighth closure run, cfg_addr to u_regs.cfg_rdata).
read_constraints $::env(FLOW_SDC)
estimate_parasitics -global_routing
report_stage grt_unrepaired
report_clock_arrivals grt_unrepaired

# REPAIR
# The repaired cells are legalised and their nets routed again after each
# repair, since hold is repaired on a legal placement (see run_cts.tcl).
proc legalise_repairs {report} {
  global_route -start_incremental
  source_block_step place.tcl
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/$report
  estimate_parasitics -global_routing
}
repair_slew
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
recover_power $::env(SETUP_MARGIN)
legalise_repairs congestion_repair.rpt
repair_hold $::env(HOLD_MARGIN) $::env(SETUP_MARGIN)
legalise_repairs congestion_hold.rpt
check_placement -verbose

# CHECKS
global_connect
estimate_parasitics -global_routing
check_constrained
report_stage grt
report_clock_arrivals grt
write_db $::env(BUILD_DIR)/grt.odb
