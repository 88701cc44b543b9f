source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/cut_keepouts.tcl

read_db $::env(BUILD_DIR)/grt.odb
prepare_block

# DETAILED ROUTE
set keepouts [add_pin_cut_keepouts]
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -output_maze $::env(LOGS)/route_maze.log \
  -verbose 1
remove_keepouts $keepouts
check_antennas -report_file $::env(REPORTS)/antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 401 "The design has unrouted nets."
}
write_db $::env(BUILD_DIR)/route.odb
