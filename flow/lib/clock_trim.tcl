# ROUTED TRIM
# The balance at the tree stage works on placement estimates, and left the
# top's registers 52 ps apart there and 77 ps apart on the extracted layout,
# the delayed ones the latest (top-route-4). Walking down from the roots, each
# chain of delay buffers above a register later than the high quantile of the
# registers' arrivals loses as many of its last buffers as keeps every
# register below it at or above the low quantile, and leaves each of them
# the given setup slack (ps) at its data inputs. Chains above a macro stay.
# Returns the number of buffers removed.
# Each edit below leaves the nets that it touches without parasitics, and
# timing on them then reads as if they had no wire, which misled the edits
# after it (a trial on the fourth closure run's routed top). Every arrival
# and slack is therefore read once, by pin name, and the first reading,
# from the extracted layout before any edit, stands for the whole trim.
set ::trim_readings [dict create]
proc reading {key script} {
  if {![dict exists $::trim_readings $key]} {
    dict set ::trim_readings $key [uplevel 1 $script]
  }
  dict get $::trim_readings $key
}
rename mean_arrival_of live_mean_arrival_of
proc mean_arrival_of {iterm corner} {
  reading [list arrival [[$iterm getInst] getName] [[$iterm getMTerm] getName] $corner] \
    [list live_mean_arrival_of $iterm $corner]
}

# Reads every pin of the trees below the roots, and the setup slacks of their
# registers, before the first edit.
proc read_clock_trees {roots corner} {
  sta::worst_slack_cmd max
  foreach entry [walk_clock_tree $roots 1] {
    set net [lindex $entry 0]
    foreach iterm [$net getITerms] {
      mean_arrival_of $iterm $corner
    }
    foreach gate [lindex $entry 3] {
      gate_slew $gate
    }
    foreach iterm [lindex $entry 1] {
      foreach direction {INPUT OUTPUT} {
        setup_slack [$iterm getInst] $direction
      }
    }
  }
  delay_step $corner
  utl::info FLW 319 "Read [dict size $::trim_readings] clock arrivals and slacks before the trim."
}

# Worst slew (ps) on a clock gate's own net.
proc gate_slew {gate} {
  reading [list slew [$gate getName]] [list net_slew [[$gate findITerm GCLK] getNet]]
}

# Worst setup slack (ps) at an instance's data inputs or at its outputs.
proc setup_slack {inst direction} {
  reading [list slack [$inst getName] $direction] [list live_setup_slack $inst $direction]
}
proc live_setup_slack {inst direction} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne $direction || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [sta::find_pin [$inst getName]/[$mterm getName]] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# PLANNED ARRIVALS
# Each edit moves the arrivals of the pins below it by the delay that it adds
# or takes out, and the edits after it read the arrivals with those moves
# added. Reading the first arrivals alone, a gate that was lifted had its
# leaves lifted again, and a gate buffer taken out was not counted at all
# (seventh closure run: registers planned at 397.2 to 471.1 ps at SS came at
# 338.8 to 507.6 ps). The moves are kept by pin name, in ps.
set ::trim_shift [dict create]
proc pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc shift_of {iterm} {
  set key [pin_key $iterm]
  expr {[dict exists $::trim_shift $key] ? [dict get $::trim_shift $key] : 0.0}
}
proc shift_pins {iterms delta} {
  foreach iterm $iterms {
    dict set ::trim_shift [pin_key $iterm] [expr {[shift_of $iterm] + $delta}]
  }
}
proc planned_arrival {iterm corner} {
  expr {[mean_arrival_of $iterm $corner] + [shift_of $iterm]}
}
# Setup slack left on the paths that a register launches, once its clock
# moves later, and on the paths that it captures, once its clock moves
# earlier.
proc launch_room {iterm} {
  expr {[setup_slack [$iterm getInst] OUTPUT] - [shift_of $iterm]}
}
proc capture_room {iterm} {
  expr {[setup_slack [$iterm getInst] INPUT] + [shift_of $iterm]}
}

# The registers' read and planned arrivals, as one log line.
proc report_trim_plan {roots corner} {
  set read {}
  set planned {}
  foreach entry [walk_clock_tree $roots 1] {
    foreach iterm [lindex $entry 1] {
      lappend read [mean_arrival_of $iterm $corner]
      lappend planned [planned_arrival $iterm $corner]
    }
  }
  set read [lsort -real $read]
  set planned [lsort -real $planned]
  utl::info FLW 320 [format "Registers read at %.1f to %.1f ps, planned at %.1f to %.1f ps after the trim; %d pins moved." \
    [lindex $read 0] [lindex $read end] [lindex $planned 0] [lindex $planned end] [dict size $::trim_shift]]
}

proc trim_clock_delays {roots corner low high {keep 10.0}} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set entries [walk_clock_tree $roots 1]
  set times {}
  foreach entry $entries {
    foreach iterm [lindex $entry 1] {
      lappend times [planned_arrival $iterm $corner]
    }
  }
  set times [lsort -real $times]
  set target [lindex $times [expr {int($low * ([llength $times] - 1))}]]
  set late [lindex $times [expr {int($high * ([llength $times] - 1))}]]
  set removed 0
  set chains 0
  foreach entry $entries {
    set net [lindex $entry 0]
    set end [$net getFirstOutput]
    if {$end eq "NULL" || ![string match clock_delay_* [[$end getInst] getName]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] == 1 && [string match clock_delay_* [[[lindex $loads 0] getInst] getName]]} {
      continue
    }
    set sinks [clock_sinks $net 1]
    if {![llength $sinks] || [lsearch -exact [lmap iterm $sinks {[[$iterm getInst] getMaster] isBlock}] 1] >= 0} {
      continue
    }

    # The chain, from its last buffer up, as long as each buffer drives only
    # the next.
    set chain [list [$end getInst]]
    while 1 {
      set input [[[lindex $chain end] findITerm A] getNet]
      set driver [$input getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]] ||
          [llength [lmap iterm [$input getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]] != 1} {
        break
      }
      lappend chain [$driver getInst]
    }
    set now [lmap iterm $sinks {planned_arrival $iterm $corner}]
    set earliest [tcl::mathfunc::min {*}$now]
    if {[tcl::mathfunc::max {*}$now] <= $late} {
      continue
    }
    set room [expr {[tcl::mathfunc::min {*}[lmap iterm $sinks {capture_room $iterm}]] - $keep}]
    set out [mean_arrival_of $end $corner]
    set count 0
    set saving 0.0
    foreach buffer $chain {
      set step [expr {$out - [mean_arrival_of [$buffer findITerm A] $corner]}]
      if {$earliest - $step < $target || $step > $room} {
        break
      }
      incr count
      set saving $step
    }
    if {!$count} {
      continue
    }

    # The sinks move to the input of the last buffer kept out.
    set input [[[lindex $chain [expr {$count - 1}]] findITerm A] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    shift_pins $sinks [expr {-$saving}]
    incr removed $count
    incr chains
  }
  set after {}
  foreach entry $entries {
    foreach iterm [lindex $entry 1] {
      lappend after [planned_arrival $iterm $corner]
    }
  }
  set after [lsort -real $after]
  utl::info FLW 316 [format "Trimmed %d chains by %d buffers, from over %.1f ps to no less than %.1f ps; registers %.1f to %.1f ps before, %.1f to %.1f ps expected." \
    $chains $removed $late $target [lindex $times 0] [lindex $times end] [lindex $after 0] [lindex $after end]]
  return $removed
}

# The registers' arrivals at the given fractions of their sorted list.
proc arrival_quantiles {entries corner fractions} {
  set times {}
  foreach entry $entries {
    foreach iterm [lindex $entry 1] {
      lappend times [planned_arrival $iterm $corner]
    }
  }
  set times [lsort -real $times]
  lmap fraction $fractions {lindex $times [expr {int($fraction * ([llength $times] - 1))}]}
}

# The step is the mean delay of the balance's buffers on this layout, read
# once before the first edit, since the trim's own new buffers have no
# parasitics; new buffers are numbered on from the balance's.
proc delay_step {corner} {
  reading [list step $corner] [list live_delay_step $corner]
}
proc live_delay_step {corner} {
  set steps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> number]} {
      set ::clock_delay_count [expr {max($::clock_delay_count, $number)}]
      lappend steps [expr {[mean_arrival_of [$inst findITerm Y] $corner] - [mean_arrival_of [$inst findITerm A] $corner]}]
    }
  }
  expr {[llength $steps] ? [tcl::mathfunc::max 10.0 [expr ([join $steps +]) / [llength $steps]]] : 20.0}
}

# A clock gate whose registers all come before the low quantile gets delay
# buffers at its clock pin, as many as bring its mean nearest the median
# without its latest register passing the high quantile, and leave the paths
# that its registers launch the given setup slack (ps). The buffers are placed
# beside the gate and legalised with the repair's cells. Returns the number
# of buffers added.
proc lift_clock_gates {roots corner low high cell {keep 10.0}} {
  sta::worst_slack_cmd max
  set entries [walk_clock_tree $roots 1]
  lassign [arrival_quantiles $entries $corner [list $low 0.5 $high]] early middle late
  set step [delay_step $corner]

  set added 0
  set lifted 0
  foreach entry $entries {
    foreach gate [lindex $entry 3] {
      set sinks [clock_sinks [[$gate findITerm GCLK] getNet] 1]
      if {![llength $sinks]} {
        continue
      }
      set arrivals [lmap iterm $sinks {planned_arrival $iterm $corner}]
      set latest [tcl::mathfunc::max {*}$arrivals]
      if {$latest >= $early} {
        continue
      }
      set mean [expr ([join $arrivals +]) / [llength $arrivals]]
      set count [expr {round(($middle - $mean) / $step)}]
      set room [expr {[tcl::mathfunc::min {*}[lmap iterm $sinks {launch_room $iterm}]] - $keep}]
      while {$count > 0 && ($latest + $count * $step > $late || $count * $step > $room)} {
        incr count -1
      }
      for {set index 0} {$index < $count} {incr index} {
        delay_clock_pin [$gate findITerm CLK] $cell
      }
      shift_pins $sinks [expr {$count * $step}]
      incr added $count
      incr lifted [expr {$count > 0}]
    }
  }
  utl::info FLW 315 [format "Lifted %d clock gates by %d buffers of %.1f ps, from under %.1f ps toward %.1f ps." \
    $lifted $added $step $early $middle]
  return $added
}

# A leaf net that clocks only registers, driven by a buffer below the trees'
# taps, gets delay buffers at its driver's input while its registers' mean
# lies over half a buffer before the target quantile, as long as its latest
# register stays at or before the high quantile and the paths that its
# registers launch keep the given setup slack (ps). The early end of the
# arrivals then moves up toward the bulk. Returns the number of buffers
# added.
proc lift_leaf_groups {roots corner target_quantile high cell {keep 10.0}} {
  sta::worst_slack_cmd max
  set entries [walk_clock_tree $roots 1]
  lassign [arrival_quantiles $entries $corner [list $target_quantile $high]] target late
  set step [delay_step $corner]
  set roots [lmap net $roots {$net getName}]

  set added 0
  set lifted 0
  foreach entry $entries {
    lassign $entry net registers macros gates
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {![llength $registers] || [llength $macros] || [llength $gates] || [llength $loads] != [llength $registers] ||
        [lsearch -exact $roots [$net getName]] >= 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set arrivals [lmap iterm $registers {planned_arrival $iterm $corner}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr ([join $arrivals +]) / [llength $arrivals]]
    set count [expr {round(($target - $mean) / $step)}]
    if {$count <= 0} {
      continue
    }
    set room [expr {[tcl::mathfunc::min {*}[lmap iterm $registers {launch_room $iterm}]] - $keep}]
    while {$count > 0 && ($latest + $count * $step > $late || $count * $step > $room)} {
      incr count -1
    }
    for {set index 0} {$index < $count} {incr index} {
      delay_clock_pin [[$driver getInst] findITerm A] $cell
    }
    shift_pins $registers [expr {$count * $step}]
    incr added $count
    incr lifted [expr {$count > 0}]
  }
  utl::info FLW 317 [format "Lifted %d leaf nets by %d buffers of %.1f ps toward %.1f ps, none past %.1f ps." \
    $lifted $added $step $target $late]
  return $added
}

# The long-leaf split at the tree stage puts a second level of buffers below
# a clock gate's buffer wherever its registers spread far, and those
# registers came 25 to 50 ps after the rest of their gate (fourth closure
# run, the latest of the top). A gate buffer that drives only such split
# buffers is taken out, and its split buffers hang on the gate's output as
# its other buffers do, where its registers' planned arrivals reach past the
# high quantile and all of them, less the buffer's delay, stay at or after
# the low quantile with the given setup slack (ps) left at their inputs.
# Taken out unconditionally, one such buffer put a port register 66 ps
# before its port's mean (seventh closure run, u_regs.request_wdata[8]).
# The split buffers then load the gate's own net, so a gate whose net reads
# over the slew target (ps) before the trim keeps its buffers.
# Returns the number of buffers removed.
proc collapse_gate_splits {roots corner low high slew_target {keep 10.0}} {
  sta::worst_slack_cmd max
  set entries [walk_clock_tree $roots 1]
  lassign [arrival_quantiles $entries $corner [list $low $high]] target late
  set removed 0
  set kept 0
  foreach entry $entries {
    foreach gate [lindex $entry 3] {
      set gated [[$gate findITerm GCLK] getNet]
      if {$gated eq "NULL" || [gate_slew $gate] > $slew_target} {
        continue
      }
      foreach iterm [$gated getITerms] {
        set buffer [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
          continue
        }
        set output [[$buffer findITerm Y] getNet]
        set loads [lmap load [$output getITerms] {if {[$load isInputSignal]} {set load} else continue}]
        if {![llength $loads] || [llength [lmap load $loads {
          if {[string match clock_leaf_* [[$load getInst] getName]]} continue else {set load}
        }]]} {
          continue
        }
        set sinks [clock_sinks $output 1]
        if {![llength $sinks]} {
          continue
        }
        set delay [expr {[mean_arrival_of [$buffer findITerm Y] $corner] - [mean_arrival_of $iterm $corner]}]
        set now [lmap sink $sinks {planned_arrival $sink $corner}]
        set room [expr {[tcl::mathfunc::min {*}[lmap sink $sinks {capture_room $sink}]] - $keep}]
        if {[tcl::mathfunc::max {*}$now] <= $late || [tcl::mathfunc::min {*}$now] - $delay < $target || $delay > $room} {
          incr kept
          continue
        }
        foreach load $loads {
          $load disconnect
          $load connect $gated
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        shift_pins $sinks [expr {-$delay}]
        incr removed
      }
    }
  }
  utl::info FLW 318 [format "Took out %d gate buffers above split leaves, kept %d, none below %.1f ps." $removed $kept $target]
  return $removed
}
