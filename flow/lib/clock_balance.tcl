# Balancing of trees that the tree builder leaves apart: nets listed with
# clock_tree_synthesis -clk_nets, and a trunk of our own. Groups of sinks are
# delayed by buffers ahead of one pin, never sped up.

# Walks the nets below the roots through buffers and, with through_gates,
# through clock gates too. Returns the nets in the order reached, each as
# {net registers macros gates}: the register and macro clock pins on it and
# the clock gates whose clock pin it drives.
proc walk_clock_tree {roots {through_gates 0}} {
  set found {}
  set nets $roots
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set registers {}
    set macros {}
    set gates {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match ICG* [$master getName]]} {
        if {[$iterm getMTerm] eq [$master findMTerm CLK]} {
          lappend gates $inst
          set output [[$inst findITerm GCLK] getNet]
          if {$through_gates && $output ne "NULL"} {
            lappend nets $output
          }
        }
      } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        lappend registers $iterm
      } elseif {[$master isBlock]} {
        lappend macros $iterm
      }
    }
    lappend found [list $net $registers $macros $gates]
  }
  return $found
}

# Register and macro clock pins below a net.
proc clock_sinks {net {through_gates 0}} {
  set sinks {}
  foreach entry [walk_clock_tree [list $net] $through_gates] {
    lappend sinks {*}[lindex $entry 1] {*}[lindex $entry 2]
  }
  return $sinks
}

# Mean arrival in ps at one corner, midway between the early and the late
# path, as the port budgets take it.
proc mean_arrival {iterms corner} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [mean_arrival_of $iterm $corner]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# One pin, with timing already up to date.
proc mean_arrival_of {iterm corner} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

proc delay_clock_pin {iterm cell} {
  set block [ord::get_db_block]
  set name clock_delay_[incr ::clock_delay_count]
  set net [$iterm getNet]
  $iterm disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation [expr {$x - 1500}] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
}

# Delays a group to the target: the expected number of buffers at once, then
# one more while the group is still short by over half a buffer. Returns the
# group's new mean.
set ::clock_delay_count 0
set ::clock_delay_step 20.0
proc delay_group {pins sinks offset target cell corner} {
  set mean [expr {[mean_arrival $sinks $corner] + $offset}]
  set start $mean
  set added 0
  for {set round 0} {$round < 3 && $target - $mean > $::clock_delay_step / 2.0} {incr round} {
    set count [expr {max(1, round(($target - $mean) / $::clock_delay_step))}]
    for {set index 0} {$index < $count} {incr index} {
      foreach pin $pins {
        delay_clock_pin $pin $cell
      }
    }
    incr added $count
    estimate_parasitics -placement
    set mean [expr {[mean_arrival $sinks $corner] + $offset}]
  }
  if {$added > 0} {
    set ::clock_delay_step [expr {0.5 * $::clock_delay_step + 0.5 * ($mean - $start) / $added}]
  }
  return [list $start $mean $added]
}

# Every leaf net below the roots that clocks registers directly, and every
# clock gate, is a group. A leaf group is delayed at its driver's input, a
# gate at its clock pin. Leaves go first, since a gate may hang on a leaf.
proc balance_clock_groups {roots cell corner} {
  set leaves {}
  set gates {}
  foreach entry [walk_clock_tree $roots] {
    lassign $entry net registers macros net_gates
    foreach gate $net_gates {
      lappend gates [list [$gate findITerm CLK] [clock_sinks [[$gate findITerm GCLK] getNet]] [$gate getName]]
    }
    if {[llength $registers] > 0 && $net ni $roots} {
      set driver [[$net getFirstOutput] getInst]
      lappend leaves [list [$driver findITerm A] $registers [$net getName]]
    }
  }
  set gates [lmap gate $gates {if {[llength [lindex $gate 1]] > 0} {set gate} else continue}]

  estimate_parasitics -placement
  set means [lmap group [concat $leaves $gates] {mean_arrival [lindex $group 1] $corner}]
  set target [tcl::mathfunc::max {*}$means]
  set total 0
  foreach group [concat $leaves $gates] {
    lassign $group pin sinks name
    lassign [delay_group [list $pin] $sinks 0.0 $target $cell $corner] start mean added
    incr total $added
  }
  set means [lmap group [concat $leaves $gates] {mean_arrival [lindex $group 1] $corner}]
  balance_clock_sinks [concat {*}[lmap group [concat $leaves $gates] {lindex $group 1}]] $target $cell $corner
  utl::info FLW 311 [format "%d buffers on %d leaf nets and %d clock gates, target %.1f ps, group means %.1f to %.1f ps." \
    $total [llength $leaves] [llength $gates] $target [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# A leaf net that reaches far-apart registers clocks the near ones early.
# Every register still early by over half a buffer gets buffers of its own.
proc balance_clock_sinks {sinks target cell corner} {
  sta::worst_slack_cmd max
  set added 0
  foreach round {1 2} {
    foreach iterm $sinks {
      set early [expr {$target - [mean_arrival_of $iterm $corner]}]
      set count [expr {round($early / $::clock_delay_step)}]
      for {set index 0} {$index < $count} {incr index} {
        delay_clock_pin $iterm $cell
        incr added
      }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  utl::info FLW 313 "$added buffers ahead of single registers."
}

# Each level is {name delay_pins sinks offset}: its mean is the sinks' mean
# arrival plus the offset. Every level is delayed to the latest, the delay
# going in ahead of each of its pins.
proc balance_levels {levels cell corner} {
  set means [lmap level $levels {expr {[mean_arrival [lindex $level 2] $corner] + [lindex $level 3]}}]
  set target [tcl::mathfunc::max {*}$means]
  foreach level $levels {
    lassign $level name pins sinks offset
    lassign [delay_group $pins $sinks $offset $target $cell $corner] start mean added
    utl::info FLW 312 [format "%s from %.1f to %.1f ps behind %d buffers, target %.1f ps." \
      $name $start $mean $added $target]
  }
}

# The tree builder clusters sparse registers by its buffers' load limit, and
# a leaf net then reaches registers up to 150 um apart with a slow edge. Each
# leaf whose sinks span more than the limit (um) in x or y is split in halves
# across its longer side until every part fits, and each part gets a buffer
# at its centre, driven from the leaf. The buffer takes the master of the
# first step that covers its sink count.
proc split_long_leaves {roots steps limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set added 0
  set split 0
  foreach entry [walk_clock_tree $roots 1] {
    lassign $entry net registers macros gates
    set sinks [concat $registers [lmap gate $gates {$gate findITerm CLK}]]
    if {[llength $sinks] < 2 || [sink_extent $sinks] <= $limit * $micron} {
      continue
    }
    incr split
    foreach group [halve_sinks $sinks [list extent_within [expr {$limit * $micron}]]] {
      foreach {count cell} $steps {
        if {[llength $group] <= $count} {
          break
        }
      }
      set name clock_leaf_[incr ::clock_leaf_count]
      centroid_buffer [[ord::get_db] findMaster $cell] $name ${name}_net $net $group
      incr added
    }
  }
  utl::info FLW 314 "Split $split leaf nets with $added buffers."
}
set ::clock_leaf_count 0

# The larger of the x and y spans of a group of pins, in database units.
proc sink_extent {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

# Whether a group of pins spans at most the limit (database units).
proc extent_within {limit iterms} {
  expr {[llength $iterms] < 2 || [sink_extent $iterms] <= $limit}
}

# Whether a group holds at most the limit of pins.
proc count_within {limit iterms} {
  expr {[llength $iterms] <= $limit}
}

# Halves a group of sink pins across its longer side until every part
# passes the test, a command that takes the part as its last argument.
proc halve_sinks {iterms fits} {
  if {[{*}$fits $iterms]} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    list $iterm $x $y
  }]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $half end] {lindex $point 0}]
  concat [halve_sinks $first $fits] [halve_sinks $second $fits]
}

# One clock buffer at x, y (database units), driven from the input net, with
# the given sink pins moved onto a new clock net at its output.
proc place_clock_buffer {master name net_name input iterms x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# One clock buffer at the centroid of a group of sink pins.
proc centroid_buffer {master name net_name input iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  place_clock_buffer $master $name $net_name $input $iterms \
    [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# The tree builder puts its buffers at the nodes of its H-tree, and a leaf
# buffer can stand off to one side of the pins that it drives. Each buffer
# below the roots that drives only registers and clock gates moves to the
# centroid of their cells wherever that shortens its longest reach (the
# Manhattan distance to its farthest pin) by more than the gain (um). The
# stage's legalisation then finds it a site. Returns the number moved.
proc center_leaf_buffers {roots gain} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set root_names [lmap net $roots {$net getName}]
  set moved 0
  set saved 0.0
  foreach entry [walk_clock_tree $roots] {
    lassign $entry net registers macros gates
    if {[lsearch -exact $root_names [$net getName]] >= 0} {
      continue
    }
    set sinks [concat $registers [lmap gate $gates {$gate findITerm CLK}]]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    set driver [$net getFirstOutput]
    if {![llength $sinks] || [llength $macros] || [llength $loads] != [llength $sinks] || $driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] ne "PLACED"} {
      continue
    }
    set points [lmap iterm $sinks {[$iterm getInst] getLocation}]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    lassign [$buffer getLocation] x0 y0
    set before [tcl::mathfunc::max {*}[lmap point $points {
      expr {abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0)}
    }]]
    set after [tcl::mathfunc::max {*}[lmap point $points {
      expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
    }]]
    if {$before - $after <= $gain * $micron} {
      continue
    }
    $buffer setLocation $x $y
    incr moved
    set saved [expr {max($saved, double($before - $after) / $micron)}]
  }
  utl::info FLW 324 [format "Moved %d leaf buffers to their registers' centroid, the longest reach cut by up to %.1f um." \
    $moved $saved]
  return $moved
}

# SLEW
# The trees are built to the transition limit that the flow's constraints set
# on the clock, less a margin (CLOCK_SLEW_MARGIN, percent) for the routed
# layout, on the placement estimate at the corners loaded.
source $::env(SCRIPTS_DIR)/block_sdc.tcl
proc clock_slew_target {} {
  set limit [dict get [read_block_sdc $::env(FLOW_SDC)] clock_slew]
  if {$limit eq ""} {
    utl::error FLW 104 "$::env(FLOW_SDC) sets no transition limit on the clock tree."
  }
  expr {$limit / (1.0 + $::env(CLOCK_SLEW_MARGIN) / 100.0)}
}

# The worst slew (ps) at the pins of a net, over the corners loaded, with
# timing up to date.
proc iterm_slew {iterm} {
  set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
  expr {[string is double -strict $slew] ? $slew : 0.0}
}

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [iterm_slew $iterm])}]
  }
  return $worst
}

# The slew at the clock input of a net's driver, a buffer or a gate.
proc driver_slew {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} {
    set input [[$driver getInst] findITerm CLK]
  }
  expr {$input eq "NULL" ? 0.0 : [iterm_slew $input]}
}

proc inst_point {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# One buffer at x, y (database units) on the input net, which takes the
# given loads onto its output.
proc insert_clock_buffer {master input iterms x y} {
  set name clock_slew_[incr ::clock_slew_count]
  place_clock_buffer $master $name ${name}_net $input $iterms [expr {round($x)}] [expr {round($y)}]
}
set ::clock_slew_count 0

# Every net below the roots (through the clock gates too, if asked) whose
# slew at any pin is over the target (ps) gets buffers, and the nets are
# estimated again, for a few rounds. A net whose driver already sees a slew
# over the target waits for the round after its driver's net is repaired. The top's ICGx5 gates drove buffers up to
# 133 um away at the far ends of their registers, 24 to 27 fF of wire, and
# gave the flat clock report's worst slew, 114.4 ps at SS at gclkbuf_138/A
# (eighth closure run). A net whose driver stands over 20 um from its loads'
# centroid gets one buffer there, which drives them all. A net with a single
# load gets a buffer half way. Any other net is split in two across its
# longer side, with a buffer at the centroid of each half, or half way to a
# half that holds a single load. Returns the number of buffers added.
proc repair_clock_slew {roots through_gates target cell {rounds 4}} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  set repaired {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set over [lmap entry [walk_clock_tree $roots $through_gates] {
      set net [lindex $entry 0]
      if {[net_slew $net] > $target && [driver_slew $net] <= $target} { set net } else continue
    }]
    foreach net $over {
      set driver [$net getFirstOutput]
      set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
      if {$driver eq "NULL" || ![llength $loads]} {
        continue
      }
      lassign [inst_point [$driver getInst]] x0 y0
      set points [lmap iterm $loads {inst_point [$iterm getInst]}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
      set apart [expr {abs($x - $x0) + abs($y - $y0)}]
      if {[llength $loads] == 1} {
        if {$apart < 10 * $micron} {
          continue
        }
        insert_clock_buffer $master $net $loads [expr {($x + $x0) / 2.0}] [expr {($y + $y0) / 2.0}]
        incr added
      } elseif {$apart > 20 * $micron} {
        insert_clock_buffer $master $net $loads $x $y
        incr added
      } else {
        foreach group [halve_sinks $loads [list count_within [expr {([llength $loads] + 1) / 2}]]] {
          if {[llength $group] > 1} {
            centroid_buffer $master clock_slew_[incr ::clock_slew_count] clock_slew_${::clock_slew_count}_net $net $group
          } else {
            lassign [inst_point [[lindex $group 0] getInst]] x1 y1
            insert_clock_buffer $master $net $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
          }
          incr added
        }
      }
      lappend repaired [$net getName]
    }
    if {![llength $over]} {
      break
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set worst {0.0 ""}
  set left 0
  foreach entry [walk_clock_tree $roots $through_gates] {
    set slew [net_slew [lindex $entry 0]]
    incr left [expr {$slew > $target}]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [[lindex $entry 0] getName]]
    }
  }
  utl::info FLW 325 [format "%d clock nets over %.1f ps took %d buffers; worst slew now %.1f ps on %s, %d nets over." \
    [llength [lsort -unique $repaired]] $target $added {*}$worst $left]
  return $added
}
