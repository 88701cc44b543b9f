# The clock gate wrapper instantiates ICGx1. Each gate takes the master of
# the first step that covers its load count, in its own threshold flavour.
proc size_clock_gates {steps} {
  set block [ord::get_db_block]
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^ICGx1_ASAP7_75t_(\w+)$} $master -> flavour]} {
      continue
    }
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    foreach {limit size} $steps {
      if {$sinks <= $limit} {
        break
      }
    }
    set target ICG${size}_ASAP7_75t_$flavour
    if {$target ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $target]
      incr resized
    }
  }
  utl::info FLW 321 "Resized $resized clock gates."
}

# Every clock gate drives its registers through exactly one level of buffers,
# each buffer at the centroid of at most the given number of registers, so
# that every gated branch has the same depth and no long leaf wire. Each
# buffer takes the master of the first step that covers its register count:
# a BUFx12f behind every gate drove 12 to 23 registers at 4 fJ a cycle, and
# its 2.4 fF input loaded the gate. The grouping and the buffers come from
# clock_balance.tcl (halve_sinks, centroid_buffer).
proc buffer_clock_gates {steps limit} {
  set block [ord::get_db_block]
  set index 0
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {![llength $sinks]} {
      continue
    }
    foreach group [halve_sinks $sinks [list count_within $limit]] {
      foreach {count cell} $steps {
        if {[llength $group] <= $count} {
          break
        }
      }
      centroid_buffer [[ord::get_db] findMaster $cell] gclkbuf_$index gclkbuf_net_$index $gated $group
      dict incr counts $cell
      incr index
    }
  }
  utl::info FLW 322 "Put $index buffers behind the clock gates: [join [lmap {cell count} $counts {list $count $cell}] {, }]."
}

# The worst slew (ps) at a list of clock pins, over the corners loaded.
proc sink_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# With buffers sized by count alone, the gated groups of the partition spread
# over 45 ps at SS after the tree, against 30 ps with a BUFx12f behind every
# gate. Once the tree stands, each gate and its buffers therefore take the
# pair of masters that brings the mean arrival of its registers nearest a
# common target. A pair listed earlier, the cheaper one, wins unless a later
# one comes closer by more than the tolerance (ps). Every group can reach a
# window of means between its fastest and its slowest pair, and the ungated
# registers stay at their own mean. The target is the latest point that every
# window holds, so that the groups take the cheaper, slower pairs, or the
# middle between the latest fastest and the earliest slowest mean where the
# windows do not meet. A pair is only tried on a group where it keeps the
# slew at the gate's buffers and at every register of the group within the
# slew limit (ps, at the corners loaded, placement estimate); where none
# does, the group takes the pair with the lowest slew. Without the limit, a BUFx2 behind a gate of 22
# registers gave 60.06 ps at TT after routing (87.3 ps at SS), over sign-off's
# 60 ps at TT. A swapped cell leaves its nets without parasitics until they are estimated
# again, so every pair is tried on all gates at once; the groups share no net
# below their gates' clock pins, whose load does not change with the size.
proc set_gate_branch {group pair} {
  lassign $group gate buffers
  lassign $pair gate_size buffer_size
  set flavour [lindex [split [[$gate getMaster] getName] _] end]
  $gate swapMaster [[ord::get_db] findMaster ICG${gate_size}_ASAP7_75t_$flavour]
  foreach buffer $buffers {
    $buffer swapMaster [[ord::get_db] findMaster ${buffer_size}_ASAP7_75t_$flavour]
  }
}

# The clock pins of a gate's branch: its buffers' inputs and its registers.
proc branch_pins {group} {
  concat [lmap buffer [lindex $group 1] {$buffer findITerm A}] [lindex $group 2]
}

proc balance_gate_branches {pairs corner slew_limit {tolerance 2.0}} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set buffers {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match gclkbuf_* [[$iterm getInst] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $buffers] && [llength $sinks]} {
      lappend groups [list $inst $buffers $sinks]
    }
  }
  set trials {}
  foreach {gate_size buffer_size} $pairs {
    foreach group $groups {
      set_gate_branch $group [list $gate_size $buffer_size]
    }
    estimate_parasitics -placement
    lappend trials [lmap group $groups {mean_arrival [lindex $group 2] $corner}]
    lappend slews [lmap group $groups {sink_slew [branch_pins $group]}]
  }
  # The pairs that each group may take, by their index in the trials.
  set allowed {}
  foreach index [lsearch -all $groups *] {
    set group_slews [lmap trial $slews {lindex $trial $index}]
    set indices {}
    foreach slew $group_slews pair_index [lsearch -all $group_slews *] {
      if {$slew <= $slew_limit} {
        lappend indices $pair_index
      }
    }
    if {![llength $indices]} {
      set indices 0
      foreach slew $group_slews pair_index [lsearch -all $group_slews *] {
        if {$slew < [lindex $group_slews $indices]} {
          set indices $pair_index
        }
      }
    }
    lappend allowed $indices
  }
  set earliest {}
  set latest {}
  foreach index [lsearch -all $groups *] {
    set means [lmap pair_index [lindex $allowed $index] {lindex $trials $pair_index $index}]
    lappend earliest [tcl::mathfunc::min {*}$means]
    lappend latest [tcl::mathfunc::max {*}$means]
  }
  set ungated {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {![string match SDF* [[$inst getMaster] getName]] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver ne "NULL" && ![string match gclkbuf_* [[$driver getInst] getName]]} {
      lappend ungated $clock
    }
  }
  if {[llength $ungated]} {
    set mean [mean_arrival $ungated $corner]
    lappend earliest $mean
    lappend latest $mean
  }
  set low [tcl::mathfunc::max {*}$earliest]
  set high [tcl::mathfunc::min {*}$latest]
  set target [expr {$low <= $high ? $high : ($low + $high) / 2.0}]

  set counts [dict create]
  foreach group $groups index [lsearch -all $groups *] {
    set best {}
    foreach {gate_size buffer_size} $pairs trial $trials pair_index [lsearch -all $trials *] {
      if {$pair_index ni [lindex $allowed $index]} {
        continue
      }
      set error [expr {abs([lindex $trial $index] - $target)}]
      if {![llength $best] || $error < [lindex $best 0] - $tolerance} {
        set best [list $error $gate_size $buffer_size]
      }
    }
    set_gate_branch $group [lrange $best 1 2]
    dict incr counts "ICG[lindex $best 1] [lindex $best 2]"
  }
  estimate_parasitics -placement
  set means [lmap group $groups {mean_arrival [lindex $group 2] $corner}]
  set worst [tcl::mathfunc::max {*}[lmap group $groups {sink_slew [branch_pins $group]}]]
  utl::info FLW 323 [format "Gate branches sized to %.1f ps: group means %.1f to %.1f ps, slew at most %.1f ps, %s." \
    $target [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $worst \
    [join [lmap {pair count} $counts {list $count $pair}] {, }]]
}
