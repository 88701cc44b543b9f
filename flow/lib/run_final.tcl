source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/stage_report.tcl

read_db $::env(BUILD_DIR)/drc.odb

# FILL
# Every gap in the rows gets a filler of its row's threshold flavour. The taps
# stay where they are.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies
report_design_area

# DATABASE, DEF AND NETLIST
# All are written before extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# EXTRACTION
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
prepare_block
extract_corners $::env(BUILD_DIR)/final.spef

# The port budgets count from the mean register arrival of the extraction, as
# in the routed repair.
read_constraints $::env(FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

# TIMING
report_stage final
