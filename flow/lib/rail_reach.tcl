# RAIL REACH
# The M1 and M2 rails are thin (about 46 ohm a micron on M2), so a cell far
# out on a rail beyond its last via to the straps drops most of its supply on
# the rail alone. A BUFx16f at a row end 2.5 um from the nearest VSS via
# dropped 0.536% against the partition's 0.5% limit (group-signoff-6), where
# row ends within 2 um of their vias dropped at most 0.19%. The check fails
# the grid when any rail of any row runs more than the limit (um) from a row
# end to its nearest via up from M2.
proc rail_reach {block} {
  set vias [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] \
            [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set worst [list 0 ""]
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
      set xs {}
      if {[dict exists $vias $y]} {
        foreach x [dict get $vias $y] {
          if {$x >= [$box xMin] && $x <= [$box xMax]} {
            lappend xs $x
          }
        }
      }
      if {[llength $xs]} {
        set xs [lsort -integer $xs]
        set reach [expr {max([lindex $xs 0] - [$box xMin], [$box xMax] - [lindex $xs end])}]
      } else {
        set reach [$box getDX]
      }
      if {$reach > [lindex $worst 0]} {
        set worst [list $reach "row [$row getName], rail at y = [expr {$y / 1e3}] um"]
      }
    }
  }
  return $worst
}

proc check_rail_reach {limit} {
  set block [ord::get_db_block]
  lassign [rail_reach $block] reach where
  set reach [expr {$reach / double([$block getDbUnitsPerMicron])}]
  if {$reach > $limit} {
    utl::error FLW 701 [format "A rail reaches %.3f um past its last via (%s), over the %.1f um limit." \
      $reach $where $limit]
  }
  utl::info FLW 702 [format "Rails reach at most %.3f um past their last via (%s), limit %.1f um." \
    $reach $where $limit]
}
