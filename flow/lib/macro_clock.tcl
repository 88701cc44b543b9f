# The tree builder puts macros on a tree of their own, balanced against the
# clock gates' inputs, which clocks them well ahead of the registers. Their
# clock pins are taken off the clock net before the tree is built and hung on
# the register tree afterwards, each at the registers' mean latency.

# Returns {pin iterm net} for every macro clock pin, each now unconnected.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        set iterm [sta::sta_to_db_pin $pin]
        lappend detached [list $pin $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 301 "Took [llength $detached] macro clock pins off the clock net."
  return $detached
}

# Buffered tree nets below the roots and ahead of any clock gate, each with its
# driver's late arrival and location.
proc clock_taps {roots} {
  set nets $roots
  set taps {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set net [$output getNet]
          lappend nets $net
          set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
          lassign [$inst getLocation] x y
          lappend taps [list $net [get_property $pin arrival_max_rise] $x $y]
        }
      }
    }
  }
  return $taps
}

proc build_clock_chain {iterm net length cell name} {
  set block [ord::get_db_block]
  set box [$iterm getBBox]
  set chain {}
  for {set stage 0} {$stage < $length} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$stage]
    $buffer setLocation [expr {[$box xMin] - 3000 - 1000 * $stage}] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend chain $buffer $output
    set net $output
  }
  $iterm connect $net
  return $chain
}

proc remove_clock_chain {iterm chain} {
  $iterm disconnect
  foreach {buffer output} $chain {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Each pin gets a chain of one to three buffers beside it, fed from a tree net
# within 45 um. The chain's delay is modelled from the feed's arrival, 40 ps
# for the buffer that drives the macro pin, 20 ps for each other buffer and
# 0.25 ps a micron of feed. Two trial passes correct the model by their mean
# error, and the third pass stays.
proc hang_macro_clocks {detached cell} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set taps [clock_taps [lsort -unique [lmap entry $detached {lindex $entry 2}]]]

  set base [dict create 1 40.0 2 60.0 3 80.0]
  foreach pass {1 2 3} {
    set chains {}
    set index 0
    foreach entry $detached {
      lassign $entry pin iterm
      set box [$iterm getBBox]
      set near {}
      foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1e3}]
        lappend near [list $distance $net $arrival]
      }
      set near [lsort -real -index 0 $near]
      set within [lmap candidate $near {
        if {[lindex $candidate 0] > 45.0} break
        set candidate
      }]
      if {[llength $within] < 3} {
        set within [lrange $near 0 2]
      }
      set best ""
      foreach candidate $within {
        lassign $candidate distance net arrival
        foreach length {1 2 3} {
          set estimate [expr {$arrival + [dict get $base $length] + 0.25 * $distance}]
          set error [expr {abs($estimate - $target)}]
          if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $length $estimate]
          }
        }
      }
      lassign $best error net length estimate
      set chain [build_clock_chain $iterm $net $length $cell macro_clkbuf_$index]
      lappend chains [list $pin $iterm $chain $length $estimate]
      incr index
    }
    estimate_parasitics -placement

    if {$pass < 3} {
      set offsets {}
      foreach entry $chains {
        lassign $entry pin iterm chain length estimate
        lappend offsets [expr {[get_property $pin arrival_max_rise] - $estimate}]
        remove_clock_chain $iterm $chain
      }
      set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      dict for {length delay} $base {
        dict set base $length [expr {$delay + $offset}]
      }
    }
  }

  foreach entry $chains {
    lassign $entry pin iterm chain length
    utl::info FLW 302 [format "%s clocked at %.1f ps through %d buffers, registers at %.1f ps on average." \
      [get_full_name $pin] [get_property $pin arrival_max_rise] $length $target]
  }
}
