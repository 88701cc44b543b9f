source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/stage_report.tcl
source $::env(FLOW_LIB)/clock_arrivals.tcl
source $::env(FLOW_LIB)/clock_gates.tcl

read_db $::env(FROZEN_DIR)/final.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
prepare_block
set block [ord::get_db_block]
set db [ord::get_db]

# FROZEN CELLS
# Every placed cell is locked, so that legalisation moves only the ECO cells.
# The fillers are taken out and put back after routing wherever no ECO cell
# took their sites.
set fillers {}
set frozen [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] $master $x $y [$inst getOrient]]
    continue
  }
  dict set frozen [$inst getName] $master
}
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# NETLIST CHANGES
# The cell list comes from the resynthesised RTL. Its plain flops become scan
# flops of the same drive and flavour, as scan.tcl swaps them.
set touched {}
set file [open $::env(ECO_CELLS)]
foreach line [split [read $file] \n] {
  switch [lindex $line 0] {
    net {
      odb::dbNet_create $block [lindex $line 1]
    }
    cell {
      lassign $line - name master x y
      regsub {^DFFHQNx(\d)_} $master {SDFHx\1_} master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    connect {
      lassign $line - name pin net
      [[$block findInst $name] findITerm $pin] connect [$block findNet $net]
    }
    rewire {
      lassign $line - name pin net
      set iterm [[$block findInst $name] findITerm $pin]
      lappend touched [[$iterm getNet] getName] $net
      $iterm disconnect
      $iterm connect [$block findNet $net]
    }
    remove {
      set inst [$block findInst [lindex $line 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend touched [[$iterm getNet] getName]
        }
      }
      dict unset frozen [lindex $line 1]
      odb::dbInst_destroy $inst
    }
  }
}
close $file
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# CLOCK TAPS
# Each new gate takes its clock from the net that clocks the gate beside it, at
# the same depth of the tree, and drives its flops through one buffer level
# like the frozen gates.
set taps {u_regs.u_mask_gate.u_icg u_regs.u_scratch_gate.u_icg}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend taps [string map [list @ $lane] {gen_lane\[@\].u_rdreg.u_mask_gate.u_icg}] \
    [string map [list @ $lane] {gen_lane\[@\].u_rdreg.u_gate.u_icg}]
}
set clock_master [$db findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach {gate neighbour} $taps {
  set gate [$block findInst $gate]
  set clock [[[$block findInst $neighbour] findITerm CLK] getNet]
  [$gate findITerm CLK] connect $clock
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set sinks [lmap iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set groups [split_sinks $sinks 24]
  foreach group $groups {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set buffer [odb::dbInst_create $block $clock_master eco_gclkbuf_$index]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block eco_gclkbuf_net_$index]
    $net setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    incr index
  }
  set size [expr {[llength $groups] <= 1 ? "x2" : "x6p67DC"}]
  $gate swapMaster [$db findMaster ICG${size}_ASAP7_75t_L]
}

# SCAN CHAINS
# Chain 4j + k takes copy bits 2k and 2k + 1 of lane j where it turns at the
# north end of its stripe, and MASK bits 8j + 2k and 8j + 2k + 1 ahead of its
# scan_out pin.
proc chain_insert {block flops net} {
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  return $net
}

set chains [dict create]
set file [open $::env(FROZEN_CHAINS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] chain position name
  dict lappend chains $chain $name
}
close $file

set copies [dict create]
set masks [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^gen_lane\\\[(\d)\\\]\.u_rdreg\.mask_copy\\\[(\d)\\\]} $name -> lane bit]} {
    dict set copies $lane $bit $inst
  } elseif {[regexp {^u_regs\.mask\\\[(\d+)\\\]} $name -> bit]} {
    dict set masks $bit $inst
  }
}

set file [open $::env(BUILD_DIR)/scan_chains.csv w]
puts $file "chain,position,instance"
dict for {chain names} $chains {
  set lane [expr {$chain / 4}]
  set k [expr {$chain % 4}]
  set turn [expr {[llength $names] / 2}]
  set copy_flops [list [dict get $copies $lane [expr {2 * $k}]] [dict get $copies $lane [expr {2 * $k + 1}]]]
  set mask_flops [list [dict get $masks [expr {8 * $lane + 2 * $k}]] [dict get $masks [expr {8 * $lane + 2 * $k + 1}]]]

  set next [$block findInst [lindex $names $turn]]
  set enable [[$next findITerm SE] getNet]
  foreach flop $copy_flops {
    [$flop findITerm SE] connect $enable
  }
  set scan_in [$next findITerm SI]
  set net [chain_insert $block $copy_flops [$scan_in getNet]]
  lappend touched [[$scan_in getNet] getName]
  $scan_in disconnect
  $scan_in connect $net

  set port [$block findBTerm "scan_out\[$chain\]"]
  set output [[$port getNet] getFirstOutput]
  set input [[$output getInst] findITerm A]
  set enable [[[$block findInst [lindex $names end]] findITerm SE] getNet]
  foreach flop $mask_flops {
    [$flop findITerm SE] connect $enable
  }
  set net [chain_insert $block $mask_flops [$input getNet]]
  lappend touched [[$input getNet] getName]
  $input disconnect
  $input connect $net

  set order [concat [lrange $names 0 [expr {$turn - 1}]] [lmap flop $copy_flops {$flop getName}] \
    [lrange $names $turn end] [lmap flop $mask_flops {$flop getName}]]
  set position 0
  foreach name $order {
    puts $file "$chain,$position,$name"
    incr position
  }
}
close $file

# REPAIR
# The frozen paths have positive slack on their extracted parasitics, which
# stand for every net that the ECO did not change, so only the new paths are
# repaired. Marking the frozen cells dont_touch stopped the repair at loads
# such as the scan_out buffers, which new nets must reach.
detailed_placement
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FROZEN_DIR)/final.spef
}
report_stage eco_mask_placed
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

set added {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  } else {
    lappend added $inst
  }
}

# ROUTE
# The changed nets get new guides and lose their old wires. The other wires
# stay, unless ECO_REROUTE is "all", which routes every net again from its
# guides as the routed repair does.
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_mask_eco.rpt
set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend rerouted [[$iterm getNet] getName]
    }
  }
}
foreach name $touched {
  if {[$block findNet $name] ne "NULL"} {
    lappend rerouted $name
  }
}
set rerouted [lsort -unique $rerouted]
set reroute [dict create]
foreach name $rerouted {
  dict set reroute $name 1
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {$::env(ECO_REROUTE) eq "all" || [dict exists $reroute [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 611 "[llength $added] cells added, [llength $rerouted] nets rerouted."
write_db $::env(BUILD_DIR)/eco_placed.odb

detailed_route -output_drc $::env(REPORTS)/mask_eco_drc.rpt -output_maze $::env(LOGS)/mask_eco_maze.log \
  -verbose 1
check_antennas -report_file $::env(REPORTS)/mask_eco_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 612 "The design has unrouted nets after the mask ECO."
}

# FILL
set taken [dict create]
foreach inst $added {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set master [$db findMaster $master]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
utl::info FLW 613 "$restored of [llength $fillers] fillers put back."
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# DATABASE, DEF AND NETLIST
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}
check_constrained
report_stage mask_eco
