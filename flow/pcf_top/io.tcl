set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# North and south pins are M5 stubs on M5 tracks, east pins M6 stubs on M6
# tracks. Pins on one edge stay at least two tracks apart.
proc place_edge_pin {name edge position} {
  global die taken
  if {$edge eq "east"} {
    lassign {16 64} offset pitch
  } else {
    lassign {12 48} offset pitch
  }
  set track [expr {round(($position - $offset) / double($pitch))}]
  while {[info exists taken($edge,[expr {$track - 1}])] || [info exists taken($edge,$track)] ||
         [info exists taken($edge,[expr {$track + 1}])]} {
    incr track
  }
  set taken($edge,$track) 1
  set along [expr {($offset + $pitch * $track) / 1e3}]
  switch $edge {
    north {
      place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} \
        -location [list $along [expr {([$die yMax] - 96) / 1e3}]]
    }
    south {
      place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} \
        -location [list $along [expr {([$die yMin] + 96) / 1e3}]]
    }
    east {
      place_pin -pin_name $name -layer M6 -pin_size {0.192 0.032} \
        -location [list [expr {([$die xMax] - 96) / 1e3}] $along]
    }
  }
}

proc place_edge_pins {names edge from to} {
  set step [expr {double($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    place_edge_pin $name $edge [expr {$from + ($index + 0.5) * $step}]
    incr index
  }
}

proc bus {name msb {lsb 0}} {
  set bits {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# PARTITION PORTS
# A port wired to one partition pin and nothing else sits straight above or
# below that pin. These are the sample streams on the north edge and the
# partitions' scan bits on the south edge.
foreach inst [$block getInsts] {
  if {![regexp {^u_group\d$} [$inst getName]]} {
    continue
  }
  set middle [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
      continue
    }
    set box [$iterm getBBox]
    set edge [expr {[$box yMin] > $middle ? "north" : "south"}]
    place_edge_pin [[lindex [$net getBTerms] 0] getName] $edge \
      [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# SOUTHWEST CORNER
place_edge_pin clk south [expr {[$core xMin] + 1000}]
place_edge_pin rst_n south [expr {[$core xMin] + 2000}]

# REGISTER PORT
# Under the west end of the strip, where the register port and the scheduler
# sit.
set register_port [concat cfg_req cfg_we [bus cfg_addr 15] [bus cfg_wdata 31] cfg_ack \
  [bus cfg_rdata 31]]
place_edge_pins $register_port south [expr {[$core xMin] + 4000}] \
  [expr {[$die xMin] + [$die dx] / 4}]

# TEST PORTS
# The scan enable and test mode reach every partition, so they enter at the
# middle. The top's own chain k starts and ends at the foot of the k-th of
# sixteen equal stripes of the core.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
place_edge_pins {scan_en test_mode} south [expr {$middle - 1000}] [expr {$middle + 1000}]

set own {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] && [llength [$bterm getBPins]] == 0} {
    lappend own $bit
  }
}
set stripe [expr {double([$core dx]) / [llength $own]}]
set chain 0
foreach bit [lsort -integer $own] {
  set foot [expr {[$core xMin] + ($chain + 0.5) * $stripe}]
  place_edge_pin "scan_in\[$bit\]" south [expr {$foot - $stripe / 4}]
  place_edge_pin "scan_out\[$bit\]" south [expr {$foot + $stripe / 4}]
  incr chain
}

# OUTPUT RECORDS
# Beside the line buffer, over the height of the SRAMs.
set records [concat out_valid out_ready out_last [bus out_data 63]]
set low [expr {[$core yMax]}]
set high [expr {[$core yMin]}]
foreach inst [$block getInsts] {
  if {[string match u_linebuf.*.u_macro [$inst getName]]} {
    set low [expr {min($low, [[$inst getBBox] yMin])}]
    set high [expr {max($high, [[$inst getBBox] yMax])}]
  }
}
place_edge_pins $records east $low $high
