# A block's own views keep its partitions' real arcs.
unset -nocomplain ::env(BUDGET_VIEWS)
source $::env(FLOW_LIB)/setup.tcl

read_db $::env(BUILD_DIR)/$::env(STAGE).odb

# The model would count the clock port's driving cell into every arc, and the
# top then reads hold inside the block better than flat timing does, so the
# views are written as if every input were driven ideally.
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  if {[info commands $command] ne ""} {
    rename $command ""
    proc $command {args} {}
  }
}
set ::clock_tree_built [expr {$::env(STAGE) ni {floorplan global_place placed}}]
read_constraints $::env(FLOW_SDC)
prepare_block
if {[file exists $::env(BUILD_DIR)/$::env(STAGE).spef]} {
  read_spef $::env(BUILD_DIR)/$::env(STAGE).spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(VIEWS_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
}
