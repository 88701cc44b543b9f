source $::env(FLOW_LIB)/setup.tcl
source $::env(SCRIPTS_DIR)/scan.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(DESIGN_NAME)
read_constraints $::env(FLOW_SDC)

# FLOORPLAN AND PINS
source $::env(BLOCK_DIR)/floorplan.tcl
source $::env(BLOCK_DIR)/io.tcl
prepare_block

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block. Each load
# gets its own before placement.
foreach {cell port} [list {*}$::env(TIELO) {*}$::env(TIEHI)] {
  set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $lib/$cell/$port
}

# SCAN FLOPS
scan_swap $::env(SCAN_EXCLUDE)

# POWER GRID
source $::env(BLOCK_DIR)/pdn.tcl

write_db $::env(BUILD_DIR)/floorplan.odb
