# WIRE MODEL
# The trunk and the tree are routed on M4 to M7, and the platform's clock wire
# estimate is more than twice as resistive as M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set clock_buffer BUFx12f_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set pin_buffer BUFx24_ASAP7_75t_L
set trunk_step 60.0

# One buffer at x, y (um) on the input net, with a new clock net on its output.
proc add_clock_buffer {name cell x y input} {
  global block micron
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# Buffers every step um along an L-shaped path, x leg first. The last one
# stands at the end point.
proc add_clock_path {name cell input from to step} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set run [expr {$length * $index / $count}]
    if {$run <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $run : -$run)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($run - abs($x1 - $x0))}]
    }
    set net [add_clock_buffer ${name}_$index $cell $x $y $net]
  }
  return $net
}

proc center {iterm} {
  global micron
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# PARTITION AND SRAM CLOCK PINS
# Both are taken off the clock net, so that the tree builder sees only the
# top's registers and clock gates. The partitions go on the trunk, the SRAMs
# on the register tree.
set partition_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "pcf_group"} {
    lappend partition_pins [list $iterm {*}[center $iterm]]
  } else {
    lappend sram_pins $iterm
  }
  $iterm disconnect
}
set partition_pins [lsort -real -index 1 $partition_pins]
if {[llength $partition_pins] != 4} {
  utl::error FLW 501 "Expected four partition clock pins, found [llength $partition_pins]."
}

# REGISTER TREE
clock_tree_synthesis -root_buf $trunk_buffer -buf_list $clock_buffer -sink_clustering_enable
set register_roots {}
foreach iterm [$clock_net getITerms] {
  lappend register_roots $iterm
  $iterm disconnect
}

# TRUNK
# The trunk runs east from the southwest pin along the foot of the strip and
# climbs to its middle height at the centre of the two branch points.
set strip_top [lindex $partition_pins 0 2]
set trunk_y [expr {$strip_top / 2.0}]
set west_x [expr {([lindex $partition_pins 0 1] + [lindex $partition_pins 1 1]) / 2.0}]
set east_x [expr {([lindex $partition_pins 2 1] + [lindex $partition_pins 3 1]) / 2.0}]
set middle_x [expr {($west_x + $east_x) / 2.0}]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set port_y [expr {[$port_box yMax] / $micron + 1.0}]
set entry [add_clock_buffer clock_entry $trunk_buffer $port_x $port_y $clock_net]
set trunk [add_clock_path clock_trunk $trunk_buffer $entry [list $port_x $port_y] \
  [list $middle_x $trunk_y] $trunk_step]
set trunk_nets [list $entry]
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]]} {
    lappend trunk_nets $net
  }
}

# BALANCED TREE TO THE PARTITION PINS
# Each pin is driven from its own buffer just under the partition edge, and
# the four paths from the trunk end have the same length and depth.
set pin_y [expr {$strip_top - 2.0}]
foreach {side node_x first} [list west $west_x 0 east $east_x 2] {
  set branch [add_clock_path clock_branch_$side $trunk_buffer $trunk \
    [list $middle_x $trunk_y] [list $node_x $trunk_y] $trunk_step]
  foreach index [list $first [expr {$first + 1}]] {
    lassign [lindex $partition_pins $index] iterm x
    set group [[$iterm getInst] getName]
    set net [add_clock_path clock_leg_$group $trunk_buffer $branch \
      [list $node_x $trunk_y] [list $x $pin_y] $trunk_step]
    set leaf [add_clock_buffer clock_pin_$group $pin_buffer $x $pin_y $net]
    $iterm connect $leaf
  }
}
foreach net [$block getNets] {
  if {[regexp {^clock_(branch|leg|pin)_} [$net getName]]} {
    lappend trunk_nets $net
  }
}

# NON-DEFAULT RULE
create_ndr -name clock_double -spacing {*2} -width {*2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_double -net [$net getName]
}

# REGISTER TAP
# The register tree hangs on the trunk end behind a chain of buffers, which
# is grown until the top's registers are clocked where a partition's own
# registers are: at its pin plus the latency that its timing view gives
# (view_latency in top_clock_report.tcl).
set view_latency [view_latency [lindex $::env(CORNERS) 0]]
set_propagated_clock [all_clocks]

proc slow_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set corner [lindex $::env(CORNERS) 0]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

proc register_mean {} {
  set corner [lindex $::env(CORNERS) 0]
  lassign [::clock_arrival::measure clk] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

# The tree builder starts its branches from the clock pin in the southwest,
# with a chain of delay buffers on the faster one. Every single-fanout chain
# below the old root is moved to the trunk end, where the register tree now
# starts, so that the branches keep their balance.
set moved 0
foreach iterm $register_roots {
  set inst [$iterm getInst]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set loads [lmap load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {set load} else continue
    }]
    if {[llength $loads] != 1} {
      break
    }
    $inst setLocation [expr {round(($middle_x - 1.5 * $moved) * $micron)}] \
      [expr {round(($trunk_y - 2.0) * $micron)}]
    incr moved
    set inst [[lindex $loads 0] getInst]
  }
}

set tap $trunk
set chain 0
foreach iterm $register_roots {
  $iterm connect $tap
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set partition_arrival 0.0
foreach entry $partition_pins {
  set partition_arrival [expr {$partition_arrival + [slow_arrival [lindex $entry 0]] / 4.0}]
}
set target [expr {$partition_arrival + $view_latency}]
while {[register_mean] < $target - 8.0 && $chain < 30} {
  foreach iterm $register_roots {
    $iterm disconnect
  }
  incr chain
  set tap [add_clock_buffer clock_tap_$chain $clock_buffer [expr {$middle_x + 1.5 * $chain}] \
    [expr {$trunk_y + 1.0}] $tap]
  foreach iterm $register_roots {
    $iterm connect $tap
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
utl::info FLW 503 [format "Partition pins at %.1f ps, view latency %.1f ps, registers at %.1f ps behind %d tap buffers." \
  $partition_arrival $view_latency [register_mean] $chain]

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest net of the register tree that clocks
# flops. Only nets reached through buffers count, never one behind a clock
# gate.
set leaves {}
set nets [list $tap]
for {set index 0} {$index < [llength $nets]} {incr index} {
  set flops 0
  foreach iterm [[lindex $nets $index] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      incr flops
    }
  }
  if {$flops > 0} {
    set driver [[[lindex $nets $index] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    lappend leaves [list [lindex $nets $index] [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  }
}
foreach iterm $sram_pins {
  lassign [center $iterm] x y
  set best [lindex [lsort -real -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}] [lindex $leaf 0]
  }]] 0]
  $iterm connect [lindex $best 1]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach iterm $sram_pins {
  utl::info FLW 504 [format "%s/%s clocked at %.1f ps." [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [slow_arrival $iterm]]
}
