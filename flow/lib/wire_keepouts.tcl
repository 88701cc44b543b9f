# CLOCK WIRE KEEP-OUTS
# A routed ECO lays its new wires beside the frozen clock tree wherever a
# track is free, and every such wire adds coupling to a tree net that no
# repair can take back. On the eighth closure run's partition three new nets
# ran on the M5 tracks beside the trunk clknet_1_1__leaf_clk for 39 um and
# added 4.3 fF to it, which made the partition's latest register 2.1 ps
# later. With one track kept out, a new net on the second track still added
# 0.7 fF. While the ECO routes, each kept clock wire on the layers given gets
# obstructions on two tracks to either side, wherever no frozen wire, via,
# pin or macro stood within a spacing of the track before the ECO. A rerouted
# frozen net can then take its old track again. The obstructions must be
# removed before the database is written.

# Wire and via shapes of a net on the layers given (a dict of names), each as
# {layer x1 y1 x2 y2}. A via counts on its bottom and its top layer.
proc net_wire_shapes {net layers} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [list [[$shape getTechLayer] getName]]
      }
      foreach name $names {
        if {[dict exists $layers $name]} {
          lappend shapes [list $name {*}$box]
        }
      }
    }
  }
  return $shapes
}

# Shapes of the special nets, block pins and macros on the layers given. A
# macro counts as a whole on every layer.
proc fixed_shapes {block layers} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set names {}
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } elseif {[$box getTechLayer] ne "NULL"} {
          set names [list [[$box getTechLayer] getName]]
        }
        foreach name $names {
          if {[dict exists $layers $name]} {
            lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {[dict exists $layers $name]} {
          lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach name [dict keys $layers] {
        lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Routing layers from the lowest given up to the top routing layer, as a dict
# of name to {horizontal pitch width spacing}.
proc keepout_layers {lowest highest} {
  set tech [[ord::get_db_block] getTech]
  set low [[$tech findLayer $lowest] getRoutingLevel]
  set high [[$tech findLayer $highest] getRoutingLevel]
  set layers [dict create]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] ne "ROUTING" || $level < $low || $level > $high} {
      continue
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set pitch [expr {$horizontal ? [$layer getPitchY] : [$layer getPitchX]}]
    dict set layers [$layer getName] [list $horizontal $pitch [$layer getWidth] [$layer getSpacing]]
  }
  return $layers
}

# Returns the keep-outs as {layer x1 y1 x2 y2}, for the clock wires of the
# nets that keep their routes (a dict of names), from the layout as it stands
# before the ECO's nets lose their wires. Each side of a wire gets the given
# number of tracks, the first one at the wire's own spacing (its non-default
# rule's for a root net). A track is kept out only where the tracks between it
# and the wire are, since a frozen wire shields what lies behind it. Segments
# shorter than min_length (database units) are left out, and each keep-out
# stops two pitches short of any other shape on its track and of its
# segment's ends.
proc clock_wire_keepouts {block layers kept tracks min_length} {
  set tech [$block getTech]

  # Occupancy, by layer and track bucket, as {across_low across_high along_low along_high}.
  set occupied [dict create]
  set clock_segments {}
  set shapes [fixed_shapes $block $layers]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set rule [$net getNonDefaultRule]
    set widen [expr {$rule ne "NULL"}]
    set net_shapes [net_wire_shapes $net $layers]
    foreach shape $net_shapes {
      lappend shapes [list {*}$shape $widen]
    }
    if {[dict exists $kept [$net getName]]} {
      foreach shape $net_shapes {
        lappend clock_segments [list {*}$shape $rule]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape name x1 y1 x2 y2 widen
    lassign [dict get $layers $name] horizontal pitch width spacing
    if {$widen eq ""} {
      set widen 0
    }
    lassign [expr {$horizontal ? [list $y1 $y2 $x1 $x2] : [list $x1 $x2 $y1 $y2]}] low high start end
    set low [expr {$low - $widen * $spacing}]
    set high [expr {$high + $widen * $spacing}]
    for {set bucket [expr {($low - $spacing) / $pitch}]} {$bucket <= ($high + $spacing) / $pitch} {incr bucket} {
      dict lappend occupied "$name $bucket" [list $low $high $start $end]
    }
  }

  set keepouts {}
  foreach segment $clock_segments {
    lassign $segment name x1 y1 x2 y2 rule
    lassign [dict get $layers $name] horizontal pitch width spacing
    lassign [expr {$horizontal ? [list $y1 $y2 $x1 $x2] : [list $x1 $x2 $y1 $y2]}] low high start end
    if {$end - $start < $min_length || $high - $low > $end - $start} {
      continue
    }
    set gap $spacing
    if {$rule ne "NULL"} {
      set gap [[$rule getLayerRule [$tech findLayer $name]] getSpacing]
    }
    set trim [expr {2 * $pitch}]
    foreach side {-1 1} {
      set free [list [list [expr {$start + $trim}] [expr {$end - $trim}]]]
      set edge [expr {$side > 0 ? $high : $low}]
      for {set track 0} {$track < $tracks} {incr track} {
        set near [expr {$edge + $side * ($gap + $track * $pitch)}]
        set far [expr {$near + $side * $width}]
        set track_low [expr {min($near, $far)}]
        set track_high [expr {max($near, $far)}]
        set buckets [lsort -unique [list [expr {($track_low - $spacing) / $pitch}] \
          [expr {($track_high + $spacing) / $pitch}]]]
        foreach bucket $buckets {
          if {![dict exists $occupied "$name $bucket"]} {
            continue
          }
          foreach other [dict get $occupied "$name $bucket"] {
            lassign $other other_low other_high other_start other_end
            if {$other_high <= $track_low - $spacing || $other_low >= $track_high + $spacing} {
              continue
            }
            set cut_start [expr {$other_start - $trim}]
            set cut_end [expr {$other_end + $trim}]
            set remaining {}
            foreach interval $free {
              lassign $interval free_start free_end
              if {$cut_end <= $free_start || $cut_start >= $free_end} {
                lappend remaining $interval
                continue
              }
              if {$cut_start > $free_start} {
                lappend remaining [list $free_start $cut_start]
              }
              if {$cut_end < $free_end} {
                lappend remaining [list $cut_end $free_end]
              }
            }
            set free $remaining
          }
        }
        set free [lmap interval $free {
          if {[lindex $interval 1] - [lindex $interval 0] < $trim} continue
          set interval
        }]
        foreach interval $free {
          lassign $interval free_start free_end
          if {$horizontal} {
            lappend keepouts [list $name $free_start $track_low $free_end $track_high]
          } else {
            lappend keepouts [list $name $track_low $free_start $track_high $free_end]
          }
        }
      }
    }
  }
  return $keepouts
}

proc add_wire_keepouts {keepouts} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set obstructions {}
  set length 0
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2]
    incr length [expr {max($x2 - $x1, $y2 - $y1)}]
  }
  utl::info FLW 618 [format "%d keep-outs beside the kept clock wires, %.1f um long." [llength $obstructions] \
    [expr {$length / double([$block getDbUnitsPerMicron])}]]
  return $obstructions
}

proc remove_wire_keepouts {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 619 "[llength $obstructions] clock wire keep-outs removed."
}
