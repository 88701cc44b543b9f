source $::env(FLOW_LIB)/setup.tcl

read_db $::env(BUILD_DIR)/grt.odb
prepare_block

# TRUNK RULE
# The trunk's double-width rule left 30 M5 RECTONLY markers that the router
# could not clear in its last passes, where wide segments meet the default-width
# pin stubs. The rule keeps its double spacing and takes the default width.
set tech [ord::get_db_tech]
set rule [[ord::get_db_block] findNonDefaultRule clock_double]
foreach layer [$tech getLayers] {
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule ne "NULL"} {
    $layer_rule setWidth [$layer getWidth]
  }
}

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -output_maze $::env(LOGS)/route_maze.log \
  -verbose 1
check_antennas -report_file $::env(REPORTS)/antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 401 "The design has unrouted nets."
}
write_db $::env(BUILD_DIR)/route.odb
