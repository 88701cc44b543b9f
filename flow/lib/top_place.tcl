source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/fanout.tcl
source $::env(SCRIPTS_DIR)/scan.tcl

read_db $::env(BUILD_DIR)/floorplan.odb
read_constraints $::env(FLOW_SDC)
prepare_block

# GLOBAL PLACEMENT
# The block's anchored registers hold their places through global placement
# and are released for repair and legalisation.
remove_buffers
source $::env(BLOCK_DIR)/anchors.tcl
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
      && [[$inst getMaster] getName] ne $::env(TAP_CELL)} {
    $inst setPlacementStatus PLACED
  }
}

# SCAN CHAINS
# As in scripts/scan.tcl, the scan flops are cut by x into equal stripes, and
# each chain climbs the west half of its stripe and comes back down the east
# half. The top's chains start at scan bit SCAN_FIRST_BIT, because the lower
# bits pass straight through to the partitions.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $enable
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains $::env(SCAN_CHAINS)
if {$total > $chains * $::env(SCAN_MAX_LENGTH)} {
  utl::error FLW 202 "$total scan flops do not fit $chains chains of $::env(SCAN_MAX_LENGTH)."
}

set file [open $::env(BUILD_DIR)/scan_chains.csv w]
puts $file "chain,position,instance"
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $total / $chains}] \
    [expr {($chain + 1) * $total / $chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]

  set bit [expr {$::env(SCAN_FIRST_BIT) + $chain}]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${bit}_$position"]
      $output connect $net
    }
    puts $file "$bit,$position,[$inst getName]"
    incr position
  }

  set port [$block findBTerm "scan_out\[$bit\]"]
  set old [$port getNet]
  $port disconnect
  remove_driver_chain $old
  $port connect $net
}
close $file
eliminate_dead_logic
utl::info FLW 203 "Stitched $total scan flops into $chains chains from scan bit $::env(SCAN_FIRST_BIT)."

fanout_tree scan_en $::env(SCAN_ENABLE_FANOUT) $::env(SCAN_ENABLE_BUFFER) scan_enable
write_db $::env(BUILD_DIR)/global_place.odb

# REPAIR
buffer_ports
estimate_parasitics -placement
repair_design
report_worst_slack -max
report_tns -max
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
estimate_parasitics -placement
check_constrained
check_supplies
write_db $::env(BUILD_DIR)/placed.odb
