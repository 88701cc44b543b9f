source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/repair.tcl
source $::env(FLOW_LIB)/gate_slew.tcl
source $::env(FLOW_LIB)/cut_keepouts.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/stage_report.tcl

read_db $::env(BUILD_DIR)/route.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
prepare_block

# EXTRACTED PARASITICS
# The routed design is judged as sign-off reads it, with the constraints read
# again once the parasitics are in. Read on the bare wires of the routed
# database alone, the port budgets counted from a register clocked 5.6 ps
# after sign-off's reference register at FF, and port input hold read 7.1 ps
# where sign-off read 1.5 ps (eighth closure run). The parasitics are read
# once more after the constraints, whose loads would otherwise be timed on the
# old net models.
proc extract_and_constrain {spef} {
  extract_corners $spef
  read_constraints $::env(FLOW_SDC)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract_and_constrain $::env(BUILD_DIR)/eco_before.spef
report_stage eco_unrepaired

# REPAIR
# The placed cells are locked, so that legalisation moves only the cells that
# the repair adds or resizes. With clock_steps, the block's own clock edits
# (eco.tcl) come first. Returns the cells added or resized.
set block [ord::get_db_block]
proc routed_repair {clock_steps} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  set edits $::clock_edits
  if {$clock_steps} {
    source_block_step eco.tcl
  }
  # The clock edits leave their nets without parasitics, so the gates' slew
  # is read in a pass that has none (gate_slew.tcl).
  if {$::clock_edits == $edits} {
    repair_clock_gate_slew
  }
  repair_slew -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  repair_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  source_block_step place.tcl
  detailed_placement
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  return $changed
}

# The repaired nets get new guides from an incremental global route. The
# detailed router then starts from the guides alone: on a database that kept
# its old wires, it stopped with a segmentation fault while it read the
# guides (run group-route-3). The database is written ahead of extraction,
# which drops the router's patches.
proc route_again {changed} {
  set block [ord::get_db_block]
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco.rpt
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 601 "[llength $changed] cells added or resized, $::clock_edits clock buffers added or removed, every net routed again."
  set keepouts [add_pin_cut_keepouts]
  detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -output_maze $::env(LOGS)/eco_maze.log \
    -verbose 1
  remove_keepouts $keepouts
  check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt
  if {![design_is_routed]} {
    utl::error FLW 402 "The design has unrouted nets after the ECO."
  }
  global_connect
  write_db $::env(BUILD_DIR)/eco.odb
  extract_and_constrain $::env(BUILD_DIR)/eco_after.spef
}

set ::clock_edits 0
set changed [routed_repair 1]

# A design that needs no repair keeps the routed database. It is copied, not
# written, because extraction has dropped the router's patches from the wires
# in this session (11,000 spacing and enclosure markers at sign-off, run
# group-route-3). The copy takes the time of the copying, or make would run
# the stage again.
if {![llength $changed] && !$::clock_edits} {
  utl::info FLW 602 "No cell added or resized; the routed database stands."
  report_stage eco
  file copy -force $::env(BUILD_DIR)/route.odb $::env(BUILD_DIR)/eco.odb
  file mtime $::env(BUILD_DIR)/eco.odb [clock seconds]
  exit
}
route_again $changed

# SECOND PASS
# The clock edits leave their nets without parasitics until they are routed,
# and timing read the edited branches up to 64 ps early at FF. Hold repaired
# on that estimate missed by 9.7 ps on the routed layout (trial on the
# fourth closure run's routed top). After clock edits, the routed and
# extracted design is therefore repaired and routed once more.
if {$::clock_edits} {
  report_stage eco_clock
  set changed [routed_repair 0]
  if {[llength $changed]} {
    route_again $changed
  }
}
check_constrained
report_stage eco
