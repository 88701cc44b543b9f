# Balancing of trees that the tree builder leaves apart: nets listed with
# clock_tree_synthesis -clk_nets, and a trunk of our own. Groups of sinks are
# delayed by buffers ahead of one pin, never sped up.

# Register and macro clock pins below a net, through buffers and, with
# through_gates, through clock gates too.
proc clock_sinks {net {through_gates 0}} {
  set sinks {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        if {$through_gates && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[regexp {^(DFF|SDF)} $master] || [[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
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
  set nets $roots
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend gates [list [$inst findITerm CLK] [clock_sinks [[$inst findITerm GCLK] getNet]] [$inst getName]]
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        lappend flops $iterm
      }
    }
    if {[llength $flops] > 0 && $net ni $roots} {
      set driver [[$net getFirstOutput] getInst]
      lappend leaves [list [$driver findITerm A] $flops [$net getName]]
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
