source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/stage_report.tcl
source $::env(FLOW_LIB)/cut_keepouts.tcl

read_db $::env(BUILD_DIR)/eco.odb
prepare_block
set block [ord::get_db_block]

# MARKED NETS
# A list of markers holds for the one layout whose sign-off run wrote it, and
# must go once the layout changes. Every net within 0.1 um of a listed marker
# loses its wires and is routed again. A block without a list passes its
# routed database on.
set nets {}
if {[file exists $::env(DRC_MARKERS)]} {
  write_def $::env(BUILD_DIR)/drc_before.def
  set names [exec python3 $::env(SCRIPTS_DIR)/marker_nets.py --def $::env(BUILD_DIR)/drc_before.def \
    --markers $::env(DRC_MARKERS) --margin 0.1]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 801 "Marked net $name is not in the design."
    }
    lappend nets $net
  }
}
if {![llength $nets]} {
  utl::info FLW 802 "No DRC marker touches a net; the routed database stands."
  file copy -force $::env(BUILD_DIR)/eco.odb $::env(BUILD_DIR)/drc.odb
  file mtime $::env(BUILD_DIR)/drc.odb [clock seconds]
  exit
}
global_connect
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 803 "[llength $nets] nets at DRC markers routed again: [join [lmap net $nets {$net getName}] {, }]"

# DETAILED ROUTE
set keepouts [add_pin_cut_keepouts]
detailed_route -output_drc $::env(REPORTS)/drc_eco_drc.rpt -verbose 1
remove_keepouts $keepouts
if {![design_is_routed]} {
  utl::error FLW 804 "The design has unrouted nets after the DRC repair."
}
write_db $::env(BUILD_DIR)/drc.odb
