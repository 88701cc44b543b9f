# WIRE MODEL
# Clock nets are routed on M6 and M7, which have about 60% of the resistance
# of M4 and M5 for each micron at default width. The platform's clock wire
# estimate is more than four times as resistive.
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set clock_buffer BUFx12f_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L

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

# Count buffers spaced evenly along an L-shaped path, x leg first, the last
# one a step short of the end point.
proc add_clock_path {name cell input from to count} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set run [expr {$length * $index / ($count + 1)}]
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

# REGISTER SINKS
# What stays on the clock net are the top's registers and clock gates.
set register_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_sinks [list $iterm {*}[center $iterm]]
    $iterm disconnect
  }
}

# TRUNK
# The trunk runs east from the southwest pin along the foot of the strip and
# climbs to its middle height at the centre of the two branch points, with a
# BUFx16f about every 100 um. Nearly all of the delay is in the wire, and
# BUFx16f is faster than BUFx24 at that spacing.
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
  [list $middle_x $trunk_y] 2]

# BALANCED TREE TO THE PARTITION PINS
# Each fork has a buffer for every wire that leaves it, because one buffer
# driving both long wires was the slowest stage of the trunk. The pin's own
# buffer stands just under the partition edge, and the four paths have the
# same length and depth.
set pin_y [expr {$strip_top - 2.0}]
foreach {side node_x first} [list west $west_x 0 east $east_x 2] {
  set branch_net($side) [add_clock_buffer clock_branch_$side $trunk_buffer $middle_x $trunk_y $trunk]
  set branch_x($side) $node_x
  foreach index [list $first [expr {$first + 1}]] {
    lassign [lindex $partition_pins $index] iterm x
    set group [[$iterm getInst] getName]
    set leg [add_clock_buffer clock_leg_$group $trunk_buffer $node_x $trunk_y $branch_net($side)]
    set pin [add_clock_buffer clock_pin_$group $trunk_buffer $x $pin_y $leg]
    $iterm connect $pin
  }
}

# NON-DEFAULT RULE
# Double spacing at the default width. A double-width rule on the trunk left
# RECTONLY markers where its segments met the default-width pin stubs.
create_ndr -name clock_double -spacing {*2}
foreach net [$block getNets] {
  if {[regexp {^clock_(entry|trunk|branch|leg|pin)_} [$net getName]]} {
    assign_ndr -ndr clock_double -net [$net getName]
  }
}

# REGISTER TREES
# The strip is split at its middle, and each half's registers and clock gates
# get a tree of their own from a tap at the branch point above them. A tree
# from the southwest pin would spread over the whole strip and come out
# about 100 ps deeper.
foreach side {west east} {
  set tap($side) [add_clock_buffer clock_tap_$side $trunk_buffer $branch_x($side) \
    [expr {$trunk_y + 1.0}] $branch_net($side)]
}
foreach entry $register_sinks {
  lassign $entry iterm x
  $iterm connect $tap([expr {$x < $middle_x ? "west" : "east"}])
}

# GATED BRANCHES
# As in the partition, every clock gate drives one level of buffers, each
# serving at most 24 registers, and is sized by the buffers it drives. Only
# the two register trees above the gates are built. With the tree builder's
# own branches behind the gates, the top's registers came 45 ps later than
# a partition's (pin plus view latency), and the balance delayed the
# partition pins to 344 ps against the 300 ps share (top-route-3).
source $::env(FLOW_LIB)/clock_gates.tcl
# The gates drive 2 to 8 buffers, and are of the ICGx5 kind rather than the
# duty-cycle ICGx6p67DC: its enable needs 77 ps of setup at SS against 46 ps,
# and the near-sum gates take ps_valid from the partitions as their enable,
# whose output budget leaves the top 200 ps. With ICGx6p67DC they missed it
# by up to 54.3 ps at SS (second closure run); swapped to ICGx5 in the flat
# timing of the same layout, by 26.1 ps. The buffers are sized by their
# register count as in the partition. A gate that drove ten BUFx12f, 24 fF of
# input pins alone, gave the flat clock report's slowest edge (179.6 ps at
# SS at gclkbuf_0/A, sixth closure run).
buffer_clock_gates {14 BUFx4f_ASAP7_75t_L 24 BUFx6f_ASAP7_75t_L} 24
size_clock_gates {1 x2 1000 x5}
set tree_nets [list [$tap(west) getName] [$tap(east) getName]]

# Without dummy loads, whose floating outputs the tree walks below cannot
# follow. The balance pads the groups afterwards.
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $clock_buffer -sink_clustering_enable \
  -dont_use_dummy_load
split_long_leaves [list $tap(west) $tap(east)] \
  {8 BUFx4f_ASAP7_75t_L 16 BUFx6f_ASAP7_75t_L 1000 BUFx12f_ASAP7_75t_L} 40.0
# The tree builder's leaf buffer clkbuf_3_5_0_clock_tap_east_net_regs stood
# 14.6 um west of the westmost of its 18 registers, which spread over 37.8 um,
# and gave the top's worst clock slew, 71.6 ps at TT at
# u_linebuf.capture_bank against 60 ps (seventh closure run). Leaf buffers
# move to their registers' centroid.
center_leaf_buffers [list $tap(west) $tap(east)] 5.0
set_propagated_clock [all_clocks]

# SLEW
# Every net below the taps, the gates' own nets included, is repaired to the
# slew target before the balance, which then pads the repaired branches'
# neighbours to match.
repair_clock_slew [list $tap(west) $tap(east)] 1 [clock_slew_target] $clock_buffer

# BALANCE
# The listed trees are not balanced against each other, so each group of
# registers on one leaf net or behind one clock gate is delayed to the
# latest group. Then either the two halves or the four partition pins are
# delayed, whichever is earlier, until a partition's registers (its pin plus
# the latency that its timing view gives) and the top's meet.
# A delay buffer drives only the next one or a single pin. A BUFx2 there
# gives about 23 ps at SS for 0.8 fJ a cycle, where the BUFx12f of release
# 1.0 gave about 19 ps for 4 fJ: its 896 chain buffers, ahead of every gate,
# took 3.7 mW of the top's 7.9 mW on the workload (top-signoff-8).
set corner [lindex $::env(CORNERS) 0]
set delay_buffer BUFx2_ASAP7_75t_L
balance_clock_groups [list $tap(west) $tap(east)] $delay_buffer $corner

set partition_level [list partitions \
  [lmap entry $partition_pins {[[[[lindex $entry 0] getNet] getFirstOutput] getInst] findITerm A}] \
  [lmap entry $partition_pins {lindex $entry 0}] [view_latency $corner]]
set levels [list $partition_level]
foreach side {west east} {
  lappend levels [list "$side half" [list [[[$tap($side) getFirstOutput] getInst] findITerm A]] \
    [clock_sinks $tap($side) 1] 0.0]
}
balance_levels $levels $delay_buffer $corner

# SRAMS ON THE REGISTER TREES
# Each SRAM clock pin is fed from a register tree through a short chain that
# lands it at the registers' mean arrival.
hang_macro_clocks [lmap iterm $sram_pins {
  list [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $iterm $tap(east)
}] $clock_buffer
