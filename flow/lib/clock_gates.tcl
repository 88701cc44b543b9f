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

# Halves a group of sink pins across its longer side until no part has more
# than the given number of sinks.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set points [lmap iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    list $iterm $x $y
  }]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [split_sinks $first $limit] [split_sinks $second $limit]]
}

# Every clock gate drives its registers through exactly one level of buffers,
# each buffer at the centroid of at most the given number of registers, so
# that every gated branch has the same depth and no long leaf wire.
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
    foreach group [split_sinks $sinks $limit] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      set buffer [odb::dbInst_create $block $master gclkbuf_$index]
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block gclkbuf_net_$index]
      $net setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $gated
      [$buffer findITerm Y] connect $net
      incr index
    }
  }
  utl::info FLW 322 "Put $index buffers behind the clock gates."
}
