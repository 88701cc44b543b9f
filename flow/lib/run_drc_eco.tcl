source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/stage_report.tcl

read_db $::env(BUILD_DIR)/eco.odb
prepare_block
set block [ord::get_db_block]

# MARKED NETS
# The markers are those of the judged rules in the block's last sign-off
# run. The router does not model them (V1.S.2, the corner spacing of two V1
# cuts with M2 end-caps), so every net within 0.1 um of a marker loses its
# wires and is routed again, with a cell moved as below.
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

# MARKED CELLS
# Routing the nets again alone put the cuts back where they were (group-
# signoff-8), since the pin access is the same. The first cell with a pin
# within 0.1 um of a marker therefore moves by one or two sites to free
# space in its row, and all of its nets are routed again with the marked ones.
set micron [$block getDbUnitsPerMicron]
set margin [expr {round(0.1 * $micron)}]
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

proc free_at {inst x} {
  global block
  set box [$inst getBBox]
  set x2 [expr {$x + [$box getDX]}]
  set inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= $x && [$row_box xMax] >= $x2} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other isPlaced] && [overlaps [$other getBBox] $x [$box yMin] $x2 [$box yMax]]} {
      return 0
    }
  }
  return 1
}

set file [open $::env(DRC_MARKERS)]
set moved {}
foreach line [split [read $file] \n] {
  if {[llength $line] != 5 || [string match #* $line]} {
    continue
  }
  lassign [lmap value [lrange $line 1 end] {expr {round($value * $micron)}}] x1 y1 x2 y2
  set candidates {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getName] in $moved} {
        continue
      }
      if {[overlaps [$iterm getBBox] [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
            [expr {$x2 + $margin}] [expr {$y2 + $margin}]]} {
        lappend candidates [$inst getName]
      }
    }
  }
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    set x [lindex [$inst getLocation] 0]
    set target ""
    foreach offset [list $step [expr {-$step}] [expr {2 * $step}] [expr {-2 * $step}]] {
      if {[free_at $inst [expr {$x + $offset}]]} {
        set target [expr {$x + $offset}]
        break
      }
    }
    if {$target ne ""} {
      $inst setLocation $target [lindex [$inst getLocation] 1]
      lappend moved $name
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
          lappend nets $net
        }
      }
      utl::info FLW 805 "Moved $name by [expr {($target - $x) / double($micron)}] um."
      break
    }
  }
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
write_db $::env(BUILD_DIR)/drc.odb
