source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/repair.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/fanout.tcl
source $::env(SCRIPTS_DIR)/scan.tcl

read_db $::env(BUILD_DIR)/floorplan.odb
read_constraints $::env(FLOW_SDC)
prepare_block

# GLOBAL PLACEMENT
# The timing-driven passes repair the netlist only virtually. Buffering is left
# to repair_design once the scan nets exist. A block's anchored cells hold
# their places through global placement and are released for repair and
# legalisation.
remove_buffers
source_block_step anchors.tcl
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
      && [[$inst getMaster] getName] ne $::env(TAP_CELL)} {
    $inst setPlacementStatus PLACED
  }
}

# SCAN CHAINS
scan_stitch scan_en $::env(SCAN_CHAINS) $::env(SCAN_MAX_LENGTH) $::env(BUILD_DIR)/scan_chains.csv \
  $::env(SCAN_FIRST_BIT)

# The scan enable reaches every scan flop and gets a tree of its own. Slew
# repair alone would string buffers one after another along it.
fanout_tree scan_en $::env(SCAN_ENABLE_FANOUT) $::env(SCAN_ENABLE_BUFFER) scan_enable
write_db $::env(BUILD_DIR)/global_place.odb

# REPAIR
buffer_ports
source_block_step ports.tcl
estimate_parasitics -placement
repair_slew
report_worst_slack -max
report_tns -max
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
source_block_step place.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
estimate_parasitics -placement
check_constrained
check_supplies
write_db $::env(BUILD_DIR)/placed.odb
