source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/repair.tcl
source $::env(FLOW_LIB)/cut_keepouts.tcl
source $::env(FLOW_LIB)/wire_keepouts.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/stage_report.tcl
source $::env(FLOW_LIB)/clock_arrivals.tcl
source $::env(FLOW_LIB)/clock_balance.tcl

read_db $::env(FROZEN_DIR)/final.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
prepare_block
set block [ord::get_db_block]
set db [ord::get_db]

# FROZEN CELLS
# Every placed cell is locked, so that legalisation moves only the ECO cells.
# The fillers are taken out and placed again after routing.
set frozen [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  dict set frozen [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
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
set rewired [dict create]
set removed 0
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
      dict set rewired $name/$pin 1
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
      incr removed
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
# like the frozen gates. The gate stands beside that neighbour, so that the
# shared net gains the gate's pin and a short wire, and the new gate's own net
# reaches out to its flops. Placed at its flops instead, lane 0's gate stood
# 25 um from its tap, and the rerouted leaf net grew from 1.8 to 7.1 fF, which
# made the frozen registers below it up to 12 ps later.
set taps {u_regs.u_mask_gate.u_icg u_regs.u_scratch_gate.u_icg}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend taps [string map [list @ $lane] {gen_lane\[@\].u_rdreg.u_mask_gate.u_icg}] \
    [string map [list @ $lane] {gen_lane\[@\].u_rdreg.u_gate.u_icg}]
}
set clock_master [$db findMaster BUFx12f_ASAP7_75t_L]
set index 0
set gate_buffers [dict create]
foreach {name neighbour} $taps {
  set gate [$block findInst $name]
  set clock [[[$block findInst $neighbour] findITerm CLK] getNet]
  [$gate findITerm CLK] connect $clock
  $gate setLocation {*}[[$block findInst $neighbour] getLocation]
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set sinks [lmap iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set groups [halve_sinks $sinks [list count_within 24]]
  foreach group $groups {
    dict lappend gate_buffers $name \
      [centroid_buffer $clock_master eco_gclkbuf_$index eco_gclkbuf_net_$index $gated $group]
    incr index
  }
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

# An endpoint is the ECO's own when its flop or clock gate is new, its input
# was rewired or a new cell drives it. Frozen flops that merely share a net
# with a new load, such as a scan enable, keep their frozen paths. Returns the
# frozen endpoints, the partition's outputs among them.
proc frozen_endpoints {block frozen rewired} {
  set eco_driven [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set eco_driven [[$iterm getNet] getName] 1
      }
    }
  }
  set pins [all_registers -data_pins]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [sta::find_pin [$inst getName]/ENA] [sta::find_pin [$inst getName]/SE]
    }
  }
  set ends {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]
    set net [$iterm getNet]
    if {[dict exists $frozen $name] && ![dict exists $rewired $name/[[$iterm getMTerm] getName]]
        && ($net eq "NULL" || ![dict exists $eco_driven [$net getName]])} {
      lappend ends $pin
    }
  }
  foreach port [all_outputs] {
    set net [[sta::sta_to_db_port $port] getNet]
    if {$net ne "NULL" && ![dict exists $eco_driven [$net getName]]} {
      lappend ends $port
    }
  }
  return $ends
}

# REPAIR
# The frozen paths have positive slack on their extracted parasitics, which
# stand for every net that the ECO did not change, so only the ECO's own nets
# are repaired. Several frozen endpoints read under the hold margin at the
# fast corner in the flow, and above it at sign-off.
detailed_placement

# A frozen net that the ECO extends keeps the short wire of its frozen
# extraction, which hid slews of 560 ps on new branches across the lanes. The
# frozen parasitics are therefore kept without the ECO's nets, which are
# estimated from placement instead. Returns the names of the kept nets.
proc keep_frozen_parasitics {source target skipped} {
  set plain [dict create]
  foreach name [dict keys $skipped] {
    dict set plain [string map {\\ {}} $name] 1
  }
  set in [open $source]
  set out [open $target w]
  set names [dict create]
  set dropped [dict create]
  set kept [dict create]
  set skip 0
  while {[gets $in line] >= 0} {
    if {[string match {[*]D_NET *} $line]} {
      set index [lindex [split $line] 1]
      set skip [dict exists $dropped $index]
      if {!$skip} {
        dict set kept [dict get $names $index] 1
      }
    } elseif {[regexp {^([*][0-9]+) (.+)$} $line -> index name]} {
      set name [string map {\\ {}} $name]
      dict set names $index $name
      if {[dict exists $plain $name]} {
        dict set dropped $index 1
      }
    }
    if {!$skip} {
      puts $out $line
    } elseif {$line eq "*END"} {
      set skip 0
    }
  }
  close $in
  close $out
  return $kept
}

# read_spef drops every net that its file leaves out, even an estimated one.
# Each corner therefore reads one file, the kept parasitics with the
# placement estimate of all other nets appended in the kept file's units.
proc read_eco_parasitics {kept_spef kept} {
  set estimate $::env(BUILD_DIR)/estimate.spef
  estimate_parasitics -placement -spef_file $estimate
  set multipliers {FF 1e-15 PF 1e-12 NF 1e-9 OHM 1 KOHM 1e3}
  foreach corner $::env(CORNERS) {
    set source [file rootname $estimate]_$corner.spef
    foreach file [list $kept_spef $source] {
      set in [open $file]
      while {[gets $in line] >= 0 && ![string match {[*]D_NET *} $line]} {
        if {[regexp {^[*]([CR])_UNIT (\S+) (\S+)} $line -> kind value unit]} {
          dict set units $file $kind [expr {$value * [dict get $multipliers $unit]}]
        }
      }
      close $in
    }
    set scale_c [expr {[dict get $units $source C] / [dict get $units $kept_spef C]}]
    set scale_r [expr {[dict get $units $source R] / [dict get $units $kept_spef R]}]

    set target $::env(BUILD_DIR)/parasitics_$corner.spef
    file copy -force $kept_spef $target
    set in [open $source]
    set out [open $target a]
    set sections [dict create *CONN {} *CAP $scale_c *RES $scale_r *END {}]
    set copy 0
    set scale {}
    while {[gets $in line] >= 0} {
      if {[regexp {^[*]D_NET (\S+) (\S+)$} $line -> name total]} {
        set copy [expr {![dict exists $kept [string map {\\ {}} $name]]}]
        set line "*D_NET $name [expr {$total * $scale_c}]"
      } elseif {[dict exists $sections $line]} {
        set scale [dict get $sections $line]
      } elseif {$scale ne "" && [regexp {^([0-9]+ .*) (\S+)$} $line -> head value]} {
        set line "$head [expr {$value * $scale}]"
      }
      if {$copy} {
        puts $out $line
      }
      if {$line eq "*END"} {
        set copy 0
      }
    }
    close $in
    close $out
    read_spef -corner $corner $target
  }
}

set eco_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set eco_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach name $touched {
  dict set eco_nets $name 1
}
set held {}
set frozen_driven {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" || ![dict exists $eco_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  } elseif {$driver ne "NULL" && [dict exists $frozen [[$driver getInst] getName]]} {
    $net setDoNotTouch 1
    lappend held $net
    lappend frozen_driven $net
  }
}
set kept_spef $::env(BUILD_DIR)/frozen_kept.spef
set kept_nets [keep_frozen_parasitics $::env(FROZEN_DIR)/final.spef $kept_spef $eco_nets]
read_eco_parasitics $kept_spef $kept_nets
report_stage eco_mask_placed

# A new gate drives fewer flops than its neighbour. The gate and its buffers
# take the sizes that bring its flops closest to the neighbour's mean arrival
# at the slow corner, with buffers no weaker than BUFx4f for the clock slew.
# The gates are of the frozen partition's own kinds, ICGx5, ICGx2 and ICGx1.
set corner [lindex $::env(CORNERS) 0]
foreach {name neighbour} $taps {
  set gate [$block findInst $name]
  set target [mean_arrival [clock_sinks [[[$block findInst $neighbour] findITerm GCLK] getNet]] $corner]
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  set buffers [dict get $gate_buffers $name]
  set gate_sizes [expr {[llength $buffers] > 1 ? {ICGx5 ICGx2} : {ICGx2 ICGx1}}]
  set best {}
  foreach gate_size $gate_sizes {
    $gate swapMaster [$db findMaster ${gate_size}_ASAP7_75t_L]
    foreach size {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f} {
      foreach buffer $buffers {
        $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_L]
      }
      set mean [mean_arrival $sinks $corner]
      if {![llength $best] || abs($mean - $target) < abs([lindex $best 2] - $target)} {
        set best [list $gate_size $size $mean]
      }
    }
  }
  lassign $best gate_size size mean
  $gate swapMaster [$db findMaster ${gate_size}_ASAP7_75t_L]
  foreach buffer $buffers {
    $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_L]
  }
  utl::info FLW 616 [format "%s: %s and %s, mean arrival %.1f ps against %.1f ps" $name $gate_size $size \
    $mean $target]
}
read_eco_parasitics $kept_spef $kept_nets

# Slew is repaired with the frozen nets, the clock nets and every net with a
# frozen driver marked dont_touch, so that only new cells are sized. Left
# open, such a net let repair upsize its frozen driver in place, where the
# larger cell overlapped its neighbour. Hold repair inserts nothing while
# they are marked, so it leaves out the frozen endpoints by false paths
# instead, for this session only.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

# Where a frozen driver misses a limit with its new loads, or lies on a path
# under the setup margin with at least as many new loads as frozen ones,
# those loads move behind a buffer of their own, which
# the second repair and the setup repair size. The frozen partition is mapped
# for area, and a frozen driver that now drives the ECO's loads in place of
# the removed ones is often a fractional-drive cell: on the first ECO on such
# a base, the register read path through a frozen INVxp33 that drove ten new
# gates missed setup by 174 ps at SS with no setup repair. The buffer stands
# at the frozen driver, so that the driver keeps a short wire: placed among
# the new loads, 35 um away, it left a frozen NOR4xp25 with a 554 ps slew on
# the routed layout.
set load_buffers 0
foreach net $frozen_driven {
  set sta_net [sta::find_net [$net getName]]
  utl::teeStringBegin
  report_check_types -net $sta_net -max_slew -max_capacitance -max_fanout -violators
  set violated [string match *VIOLATED* [utl::teeStringEnd]]
  set driver [$net getFirstOutput]
  set slack [get_property [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
  set loads {}
  set frozen_loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[dict exists $frozen [$inst getName]]} {
      incr frozen_loads
    } else {
      lappend loads [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  # A buffer only adds delay where the new loads are a few among many frozen
  # ones, such as new flops on a scan enable net.
  set heavy [expr {[llength $loads] >= $frozen_loads}]
  if {!$violated && !($heavy && $slack ne "" && $slack < $::env(MASK_SETUP_MARGIN))} {
    continue
  }
  if {[llength $loads]} {
    $net setDoNotTouch 0
    lassign [[$driver getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $sta_net -load_pins $loads -location $location \
      -buffer_name eco_loadbuf -net_name eco_loadbuf_net
    $net setDoNotTouch 1
    incr load_buffers
  }
}
if {$load_buffers} {
  utl::info FLW 617 "$load_buffers frozen drivers had their new loads buffered."
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
}
# Setup is then repaired on the ECO's own cells and nets, with every frozen
# cell and every net with a frozen driver held as it is, so that repair sizes
# and buffers only the new cells. The margin covers the routed wires that the
# placement estimate does not see. The flow's constraints time scan_en and
# test_mode as data, which sign-off holds constant in each mode; their paths
# run through the frozen scan enable tree, which the ECO cannot repair, and
# held repair short of its margin on the functional paths in a trial (+21.4
# ps of 30). This repair therefore holds both at 0, as the functional mode
# does, and the shift mode keeps its own paths, which the ECO's chain
# insertion keeps short. Pin swaps would move a new pin onto a held net.
# The frozen endpoints are left out, as for hold: their paths cannot be
# repaired here, and with a margin above the frozen partition's own slack
# they stopped the repair at its first pass in a trial.
set frozen_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend frozen_insts $inst
  }
}
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
set frozen_ends [frozen_endpoints $block $frozen $rewired]
set_false_path -setup -to $frozen_ends
repair_timing -setup -setup_margin $::env(MASK_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap
unset_path_exceptions -setup -to $frozen_ends
unset_case_analysis $test_ports
foreach inst $frozen_insts {
  $inst setDoNotTouch 0
}
foreach net $held {
  $net setDoNotTouch 0
}
set frozen_ends [frozen_endpoints $block $frozen $rewired]
set_false_path -hold -to $frozen_ends
# Hold repair keeps half the setup margin, for the routed wires.
repair_hold $::env(MASK_HOLD_MARGIN) [expr {$::env(MASK_SETUP_MARGIN) / 2}]
unset_path_exceptions -hold -to $frozen_ends
report_stage eco_mask_repaired
detailed_placement
check_placement -verbose

set added {}
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    lassign [dict get $frozen $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
  } else {
    lappend added $inst
  }
}
if {$moved || $resized} {
  utl::error FLW 614 "$moved frozen cells moved and $resized resized."
}

# ROUTE
# The changed nets get new guides and lose their old wires, and the other
# wires stay. With ECO_REROUTE set to "all", every net is routed again from
# its guides.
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
# Kept clock wires get keep-outs beside them while the ECO routes.
set kept_clocks [dict create]
foreach net [$block getNets] {
  if {$::env(ECO_REROUTE) ne "all" && [$net getSigType] eq "CLOCK" && ![$net isSpecial]
      && [$net getWire] ne "NULL" && ![dict exists $reroute [$net getName]]} {
    dict set kept_clocks [$net getName] 1
  }
}
set clock_keepouts [clock_wire_keepouts $block [keepout_layers M3 $::env(MAX_ROUTING_LAYER)] $kept_clocks 2 \
  [$block micronsToDbu 1.0]]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {$::env(ECO_REROUTE) eq "all" || [dict exists $reroute [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 611 "[llength $added] cells added, $removed removed, $resized frozen cells resized,\
  $moved moved, [llength $rerouted] nets rerouted."
write_db $::env(BUILD_DIR)/eco_placed.odb

# The router can stop on a pin without an access point (DRT-1231) on a net
# that kept its wires. That net then loses its wires as well, and the route
# starts again.
for {set attempt 1} {1} {incr attempt} {
  set keepouts [add_pin_cut_keepouts]
  set wire_keepouts [add_wire_keepouts $clock_keepouts]
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS)/mask_eco_drc.rpt \
      -output_maze $::env(LOGS)/mask_eco_maze.log -verbose 1
  } message]
  set log [utl::teeStringEnd]
  remove_keepouts $keepouts
  remove_wire_keepouts $wire_keepouts
  if {!$failed} {
    break
  }
  set nets {}
  foreach line [split $log \n] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [regexp -all -inline {\S+} $line] {
      set word [string trimright $word .,:]
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
          set net [[$inst findITerm $pin] getNet]
        }
      }
      if {$net ne "NULL" && $net ne "" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
  }
  if {![llength $nets] || $attempt >= 4} {
    error $message
  }
  foreach net [lsort -unique $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 615 "Route $attempt stopped at DRT-1231, [llength $nets] more nets lose their wires."
}
check_antennas -report_file $::env(REPORTS)/mask_eco_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 612 "The design has unrouted nets after the mask ECO."
}
write_db $::env(BUILD_DIR)/eco_routed.odb

# FILL
# Gaps that the ECO left alone get the same fillers, under the same names, as
# in the frozen partition.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# DATABASE, DEF AND NETLIST
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# EXTRACTION
extract_corners $::env(BUILD_DIR)/final.spef
check_constrained
report_stage mask_eco
