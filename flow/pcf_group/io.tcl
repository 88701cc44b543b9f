set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set column_width [expr {[$core dx] / 4}]

# Pins are M5 stubs on the north and south edges, centred on M5 tracks and at
# least two tracks apart.
proc place_edge_pin {name edge x} {
  global die taken
  set track [expr {round(($x - 12) / 48.0)}]
  while {[lsearch -exact $taken($edge) $track] >= 0 ||
         [lsearch -exact $taken($edge) [expr {$track - 1}]] >= 0 ||
         [lsearch -exact $taken($edge) [expr {$track + 1}]] >= 0} {
    incr track
  }
  lappend taken($edge) $track
  set y [expr {$edge eq "north" ? [$die yMax] - 96 : [$die yMin] + 96}]
  place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} \
    -location [list [expr {(12 + 48 * $track) / 1e3}] [expr {$y / 1e3}]]
}

proc place_edge_pins {names edge from to} {
  set step [expr {double($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    place_edge_pin $name $edge [expr {$from + ($index + 0.5) * $step}]
    incr index
  }
}

proc bus {name msb} {
  set bits {}
  for {set bit 0} {$bit <= $msb} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set taken(north) {}
set taken(south) {}

# NORTH EDGE
# Slot j of the sample stream enters above column j, over the strip west of
# lane j's SRAM. Valid and ready sit at the middle of the edge, at the west end
# of column 2.
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_sram\.u_macro$} [$inst getName] -> lane]} {
    set strip_west [expr {[$core xMin] + $lane * $column_width}]
    set strip_east [expr {[[$inst getBBox] xMin] - $keepout}]
    set slot [lrange [bus in_data 127] [expr {32 * $lane}] [expr {32 * $lane + 31}]]
    if {$lane == 2} {
      set slot [concat in_valid in_ready $slot]
    }
    place_edge_pins $slot north $strip_west $strip_east
  }
}

# SOUTH EDGE
# The clock enters at the middle. Scan-in and scan-out of chain k flank the
# foot of the k-th of sixteen equal stripes, where the chain starts and ends.
# Configuration and read control fill the west half, partial sums and the test
# controls the east half, around the scan pins.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
place_edge_pin clk south $middle

set stripe [expr {double([$core dx]) / 16}]
for {set chain 0} {$chain < 16} {incr chain} {
  set foot [expr {[$core xMin] + ($chain + 0.5) * $stripe}]
  place_edge_pin "scan_in\[$chain\]" south [expr {$foot - $stripe / 4}]
  place_edge_pin "scan_out\[$chain\]" south [expr {$foot + $stripe / 4}]
}

set west [concat cfg_sel cfg_we [bus cfg_addr 7] [bus cfg_wdata 31] [bus cfg_rdata 31] \
  rst_n fp_start fp_avail]
place_edge_pins $west south [$core xMin] [expr {$middle - 500}]

set east [concat ps_valid [bus ps_data 75] scan_en test_mode]
place_edge_pins $east south [expr {$middle + 500}] [$core xMax]
