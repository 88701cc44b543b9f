source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/stage_report.tcl

read_db $::env(BUILD_DIR)/eco.odb
prepare_block
set block [ord::get_db_block]

# MARKED NETS
# The markers are those of the judged rules in the block's last sign-off
# run. The router does not model them (V1.S.2, the corner spacing of two V1
# cuts with M2 end-caps), so every net within 0.1 um of a marker loses its
# wires and is routed again, with the cut keep-outs below.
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

# CUT KEEP-OUTS
# Routing the nets again alone put the cuts back where they were, and moving
# the cell by a site put them at its other end (group-signoff-8 and a trial),
# since the router takes the same access to the pin. The marker sits between
# a cut of a cell's own pin (the multi-finger clock gates carry V1 cuts in
# their pins) and the router's cut on an M1 finger of the same pin. While the
# nets are routed again, a V1 obstruction covers the marker and its
# surroundings on the side away from the pin's own cut, so that the router
# takes another access; the obstructions are removed afterwards.
set micron [$block getDbUnitsPerMicron]
set margin [expr {round(0.1 * $micron)}]
set reach [expr {round(0.05 * $micron)}]
set cut_layer [[$block getTech] findLayer V1]

proc overlaps {x1 y1 x2 y2 u1 v1 u2 v2} {
  expr {$x1 < $u2 && $x2 > $u1 && $y1 < $v2 && $y2 > $v1}
}

# The V1 cuts of an instance's pins, in database units.
proc pin_cuts {inst} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set cuts {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "V1"} {
          continue
        }
        set x1 [$box xMin]; set x2 [$box xMax]; set y1 [$box yMin]; set y2 [$box yMax]
        switch $orient {
          R0 { }
          MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
          MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
          R180 {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
          }
          default { utl::error FLW 806 "[$inst getName] has orientation $orient." }
        }
        lappend cuts [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
      }
    }
  }
  return $cuts
}

set obstructions {}
set file [open $::env(DRC_MARKERS)]
foreach line [split [read $file] \n] {
  if {[llength $line] != 5 || [string match #* $line]} {
    continue
  }
  lassign [lmap value [lrange $line 1 end] {expr {round($value * $micron)}}] x1 y1 x2 y2
  set near {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]} {
      foreach cut [pin_cuts $inst] {
        lassign $cut u1 v1 u2 v2
        if {[overlaps $u1 $v1 $u2 $v2 [expr {$x1 - 2}] [expr {$y1 - 2}] [expr {$x2 + 2}] [expr {$y2 + 2}]]} {
          lappend near $cut
        }
      }
    }
  }
  if {[llength $near] != 1} {
    utl::error FLW 807 "Marker $line touches [llength $near] pin cuts, not one."
  }
  # The keep-out spans the marker widened by the reach on every side, and is
  # cut back to the side of the marker away from the pin's cut.
  lassign [lindex $near 0] u1 v1 u2 v2
  set k1 [expr {$x1 - $reach}]; set k2 [expr {$x2 + $reach}]
  set l1 [expr {$y1 - $reach}]; set l2 [expr {$y2 + $reach}]
  if {$u1 >= $x2} { set k2 [expr {min($k2, $u1 - 1)}] }
  if {$u2 <= $x1} { set k1 [expr {max($k1, $u2 + 1)}] }
  if {$v1 >= $y2} { set l2 [expr {min($l2, $v1 - 1)}] }
  if {$v2 <= $y1} { set l1 [expr {max($l1, $v2 + 1)}] }
  if {[overlaps $k1 $l1 $k2 $l2 $u1 $v1 $u2 $v2]} {
    # The cut lies beside the marker on one axis only: keep out the far side
    # of the other axis.
    if {$u1 >= $x1 && $u2 <= $x2} {
      if {$v1 >= $y1} { set l2 [expr {$v1 - 1}] } else { set l1 [expr {$v2 + 1}] }
    } else {
      if {$u1 >= $x1} { set k2 [expr {$u1 - 1}] } else { set k1 [expr {$u2 + 1}] }
    }
  }
  lappend obstructions [odb::dbObstruction_create $block $cut_layer $k1 $l1 $k2 $l2]
  utl::info FLW 805 [format "V1 keep-out %.3f %.3f %.3f %.3f at marker %s." \
    [expr {$k1 / double($micron)}] [expr {$l1 / double($micron)}] \
    [expr {$k2 / double($micron)}] [expr {$l2 / double($micron)}] [join [lrange $line 1 end]]]
}
close $file
global_connect
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 803 "[llength $nets] nets at DRC markers routed again: [join [lmap net $nets {$net getName}] {, }]"

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS)/drc_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 804 "The design has unrouted nets after the DRC repair."
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
write_db $::env(BUILD_DIR)/drc.odb
