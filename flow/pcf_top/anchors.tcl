set block [ord::get_db_block]

# The flops within three cells of a net, on its load side or its driver side.
proc flops_near {net side depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set flop [regexp {^(DFF|SDF)} [$master getName]]
    if {$side eq "load" && [$iterm isInputSignal]} {
      if {$flop && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {!$flop && $depth > 1} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[flops_near [$output getNet] load [expr {$depth - 1}]]
          }
        }
      }
    } elseif {$side eq "driver" && [$iterm isOutputSignal]} {
      if {$flop} {
        lappend found $inst
      } elseif {$depth > 1} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend found {*}[flops_near [$input getNet] driver [expr {$depth - 1}]]
          }
        }
      }
    }
  }
  return $found
}

# Cells go into the listed rows in order of their target x. Each row fills
# from west to east and steps over the taps, and a cell takes the row where
# it lands nearest its target, counting the row's rank as extra distance.
proc lay_out {cells rows rank_cost} {
  global cursor taps
  foreach cell [lsort -integer -index 1 $cells] {
    lassign $cell inst target
    set width [[$inst getMaster] getWidth]
    set best {}
    set rank 0
    foreach row $rows {
      lassign $row y west east orient
      set x [expr {max($cursor($y), $west, $west + 54 * round(($target - $width / 2 - $west) / 54.0))}]
      foreach tap $taps($y) {
        lassign $tap tap_west tap_east
        if {$x < $tap_east && $x + $width > $tap_west} {
          set x [expr {$west + 54 * int(ceil(($tap_east - $west) / 54.0))}]
        }
      }
      set cost [expr {abs($x + $width / 2 - $target) + $rank * $rank_cost}]
      if {$x + $width <= $east && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $x $y $orient]
      }
      incr rank
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set cursor($y) [expr {$x + $width}]
  }
}

# ROWS AND TAPS OF THE STRIP
set strip_top [[[$block findInst u_group0] getBBox] yMin]
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_top} {
    lappend strip_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    if {![info exists cursor([$box yMin])] || [$box xMin] < $cursor([$box yMin])} {
      set cursor([$box yMin]) [$box xMin]
    }
    set taps([$box yMin]) {}
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[info exists taps([$box yMin])]} {
      lappend taps([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
}
foreach y [array names taps] {
  set taps($y) [lsort -integer -index 0 $taps($y)]
}

# PARTITION REGISTERS
# Every flop within three cells of a partition's south pin is placed under
# that pin, in the top rows of the strip, so that the partition's port budgets
# hold. Test pins are left out, as is a flop that serves two partitions.
foreach inst [$block getInsts] {
  if {![regexp {^u_group(\d)$} [$inst getName] -> group]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^(clk|scan_|test_mode|in_)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set side [expr {[$iterm isOutputSignal] ? "load" : "driver"}]
    foreach flop [flops_near [$iterm getNet] $side 3] {
      lappend owner([$flop getName]) $group
      set pin_x([$flop getName]) [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set anchored {}
foreach name [array names owner] {
  if {[llength [lsort -unique $owner($name)]] == 1} {
    lappend anchored [list [$block findInst $name] $pin_x($name)]
  }
}
set top_rows [lrange [lsort -integer -decreasing -index 0 $strip_rows] 0 39]

# PARTITION OUTPUT BUFFERS
# A partition's output budget assumes a light load at its pin. An output that
# fans out, or reaches a register that serves several partitions, gets a
# buffer at the pin, so that the wire beyond falls within the top's part of
# the path. Repair may resize them and pad hold behind them. Setup repair
# leaves them in place, since these paths have over 400 ps of slack.
set shared {}
foreach name [array names owner] {
  if {[llength [lsort -unique $owner($name)]] > 1} {
    lappend shared $name
  }
}
set pin_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^u_group\d$} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [regexp {^scan_} [[$iterm getMTerm] getName]]} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set far [expr {$loads > 1}]
    foreach flop [flops_near $net load 3] {
      if {[$flop getName] in $shared} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    set name [$inst getName]_[regsub -all {[^A-Za-z0-9]} [[$iterm getMTerm] getName] _]_buffer
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name $name]
    set box [$iterm getBBox]
    lappend pin_buffers [list [$block findInst [get_full_name $buffer]] [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
lay_out $pin_buffers $top_rows 1000
global_connect
utl::info FLW 304 "Buffered [llength $pin_buffers] partition outputs at their pins."

lay_out $anchored $top_rows 1000
utl::info FLW 301 "Placed [llength $anchored] partition registers under their pins."

# SCHEDULER AND RESET SYNCHRONISER
# The read scheduler sits in the west half next to the register port, a
# quarter of the die from the west edge. The reset synchroniser gates both
# cfg_ack in the west and out_valid in the east within their output budgets,
# so it sits at the middle of the die. Both groups are halfway up the strip.
set middle [expr {([[$block getCoreArea] yMin] + $strip_top) / 2}]
set rows {}
foreach row $strip_rows {
  lappend rows [concat [expr {abs([lindex $row 0] - $middle)}] $row]
}
set rows [lmap row [lsort -integer -index 0 $rows] {lrange $row 1 end}]
foreach {pattern share} {u_sched.* 4 u_rst_sync.* 2} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
        && ![$inst isPlaced]} {
      lappend flops [list $inst [expr {[[$block getDieArea] dx] / $share}]]
    }
  }
  lay_out $flops $rows 3000
  utl::info FLW 302 "Placed [llength $flops] registers of $pattern at 1/$share of the die width."
}
