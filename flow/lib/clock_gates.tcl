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
# that every gated branch has the same depth and no long leaf wire. The
# grouping and the buffers come from clock_balance.tcl (halve_sinks,
# centroid_buffer).
proc buffer_clock_gates {cell limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set index 0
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
      centroid_buffer $master gclkbuf_$index gclkbuf_net_$index $gated $group
      incr index
    }
  }
  utl::info FLW 322 "Put $index buffers behind the clock gates."
}
