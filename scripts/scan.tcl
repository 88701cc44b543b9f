# Every DFFHQN flop whose name does not match the exclusion pattern becomes the
# SDFH flop of the same drive and threshold. Both cells have only QN, so the
# function is unchanged, but each scan stage inverts: a chain of odd length
# delivers its input inverted. SE and SI stay open until the stitch, so that
# global placement does not see the scan nets.
proc scan_swap {exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    if {$exclude ne "" && [regexp $exclude $name]} {
      continue
    }
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name.scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr count
  }
  utl::info FLW 201 "Swapped $count flops for scan flops."
}

# The RTL ties scan_out low, and the port buffer and the tie cell behind it
# would keep driving a net that carries the port's name, so the netlist
# would show two drivers on the port. Remove that chain of cells and nets.
proc remove_driver_chain {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          remove_driver_chain $input
        }
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# The scan flops are split by x into equal stripes, one chain each. A chain
# starts at its scan_in pin, climbs the west half of its stripe, comes back
# down the east half and re-drives its scan_out pin, which the RTL ties low.
# Chains are numbered by their scan bit, from first, so that a top can leave
# the lower bits to its partitions.
proc scan_stitch {enable_port chains max_length report {first 0}} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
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
  if {$total > $chains * $max_length} {
    utl::error FLW 202 "$total scan flops do not fit $chains chains of $max_length."
  }

  set file [open $report w]
  puts $file "chain,position,instance"
  for {set stripe_index 0} {$stripe_index < $chains} {incr stripe_index} {
    set stripe [lrange $flops [expr {$stripe_index * $total / $chains}] \
      [expr {($stripe_index + 1) * $total / $chains - 1}]]
    set chain [expr {$first + $stripe_index}]
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
        $output connect $net
      }
      puts $file "$chain,$position,[$inst getName]"
      incr position
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    remove_driver_chain $old
    $port connect $net
  }
  close $file

  eliminate_dead_logic
  utl::info FLW 203 "Stitched $total scan flops into $chains chains from scan bit $first."
}
