# LIMITS
foreach name {MAX_INSERTION MAX_SKEW MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set max_insertion $::env(MAX_INSERTION)
# The specification's share from the clk pin to a partition clock pin.
set partition_clock_share 300
set max_skew $::env(MAX_SKEW)
set mode $::env(MODE)

source [file join [file dirname [info script]] flat_design.tcl]

# CLOCK TREE
# Each pin of the tree is traced back to the clock port through the drivers
# of its net, and keeps the polarity of the edge at its sinks. The deepest
# cell output that two paths share is where clock reconvergence pessimism
# ends. As in OpenSTA, the port's own driver earns no credit.
set inverting {^(CKINV|INV)}
proc clock_input {instance} {
  set inputs [lmap input [get_pins -of_objects $instance -filter "direction == input"] {
    if {[sta::is_clock $input]} { set input } else continue
  }]
  if {[llength $inputs] != 1} {
    error "[get_full_name $instance] has [llength $inputs] clock inputs"
  }
  return [lindex $inputs 0]
}

proc tree_path {pin} {
  if {[info exists ::tree($pin)]} {
    return $::tree($pin)
  }
  set driver [sta::net_driver_pins [$pin net]]
  if {[llength $driver] != 1} {
    error "clock pin [get_full_name $pin] has [llength $driver] drivers"
  }
  if {[$driver is_top_level_port]} {
    set path {}
  } else {
    set instance [$driver instance]
    set flip [regexp $::inverting [get_property $instance ref_name]]
    set path [lmap node [tree_path [clock_input $instance]] {
      lassign $node tree_pin polarity
      list $tree_pin [expr {$polarity ^ $flip}]
    }]
    lappend path [list $driver 0]
  }
  set ::tree($pin) $path
  return $path
}

proc arrival {pin side polarity} {
  get_property $pin arrival_${side}_[expr {$polarity ? "fall" : "rise"}]
}

# The pessimism is the late arrival less the early one at the last shared
# pin, for the edge that becomes the rising one at the registers.
proc pessimism {launch capture} {
  set first [concat [tree_path $launch] [list [list $launch 0]]]
  set second [concat [tree_path $capture] [list [list $capture 0]]]
  set common ""
  foreach node $first other $second {
    if {[lindex $node 0] ne [lindex $other 0]} {
      break
    }
    set common $node
  }
  if {$common eq ""} {
    return 0.0
  }
  lassign $common pin polarity
  expr {[arrival $pin max $polarity] - [arrival $pin min $polarity]}
}

# INSERTION DELAY
# Late arrival of the rising clock, derates included, at every flop and macro
# clock pin.
set registers [sta::all_registers -clock_pins]
if {![llength $registers]} {
  error "no register clock pins in $::env(TOP)"
}
set insertion [lsort -real -decreasing -index 0 [lmap pin $registers { list [arrival $pin max 0] $pin }]]
set earliest [lindex [lsort -real -index 0 [lmap pin $registers { list [arrival $pin min 0] $pin }]] 0]

# SKEW
# Pairs are the launch and capture registers of every timing path in this
# mode, flops and macros alike, with OCV derates and less the pessimism of
# their shared clock path. A clock gate is no sink, since its clock pin leads
# its own registers by design and its enable is judged by gating slack, so
# pairs that end at a gate are shown and not judged.
proc worst_pair {ends} {
  set worst {-1e9 "" "" 0 0}
  foreach end $ends {
    set capture [clock_input [$end instance]]
    foreach launch [get_fanin -to $end -flat -startpoints_only] {
      if {![sta::is_clock $launch]} {
        continue
      }
      set credit [pessimism $launch $capture]
      foreach {skew check} [list \
          [expr {[arrival $launch max 0] - [arrival $capture min 0] - $credit}] setup \
          [expr {[arrival $capture max 0] - [arrival $launch min 0] - $credit}] hold] {
        if {$skew > [lindex $worst 0]} {
          set worst [list $skew [get_full_name $launch] [get_full_name $capture] $credit $check]
        }
      }
    }
  }
  return $worst
}
set register_pair [worst_pair [sta::all_registers -data_pins]]
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
set gate_pair [expr {[llength $gates] ? [worst_pair [get_pins -of_objects $gates -filter "name == ENA"]] : ""}]

# CLOCK TREE SLEW
# Every leaf pin that carries the clock, input or output: buffers, inverters,
# gates, register and macro clock pins, and in the flat design every such pin
# inside the partitions. A partition's own clock pin is hierarchical and has
# no slew apart from the pins on its net.
set tree_slews {}
set no_slew {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      lappend no_slew [get_full_name $pin]
      continue
    }
    lappend tree_slews [list $slew [get_full_name $pin] [get_property [$pin instance] ref_name]]
  }
}
if {[llength $no_slew]} {
  error "[llength $no_slew] clock tree pins have no slew, such as [lindex $no_slew 0]"
}
set tree_slews [lsort -real -decreasing -index 0 $tree_slews]

# REPORT
set failures {}
set report [open $::env(REPORT) w]
proc line {text} {
  puts $::report $text
  puts $text
}

line "clock report of $::env(TOP) at $::env(CORNER) in mode $mode, times in ps"
line [format "%-30s %8s %6s  %s" item value limit where]
lassign [lindex $insertion 0] latest latest_pin
line [format "%-30s %8.1f %6s  %s" "insertion, latest" $latest $max_insertion [get_full_name $latest_pin]]
lassign $earliest value pin
line [format "%-30s %8.1f %6s  %s" "insertion, earliest" $value "" [get_full_name $pin]]
lassign $register_pair skew launch capture credit check
line [format "%-30s %8.1f %6s  %s to %s (%s, pessimism %.1f removed)" "skew, register pairs" \
        $skew $max_skew $launch $capture $check $credit]
if {$gate_pair ne ""} {
  lassign $gate_pair skew launch capture credit check
  line [format "%-30s %8.1f %6s  %s to %s (%s, pessimism %.1f removed)" "skew, to clock gates" \
          $skew "" $launch $capture $check $credit]
}
lassign [lindex $tree_slews 0] slew slew_pin
line [format "%-30s %8.1f %6s  %s" "slew on the clock tree" $slew $clock_slew_limit $slew_pin]
line "[llength $registers] register clock pins, [llength $tree_slews] clock tree pins, [llength $gates] clock gates"

# PARTITION CLOCK ENTRY
# For each hierarchical instance below the top, the late arrival at the
# first cell inside it on the clock path of its first register: its clock
# pin plus the wire to that cell, against the share of the specification
# (section Clock). Reported, not judged.
foreach instance [get_cells -quiet -filter "is_hierarchical == 1"] {
  set name [get_full_name $instance]
  set inside [lsearch -inline -glob [lmap pin $registers {get_full_name $pin}] $name/*]
  if {$inside eq ""} {
    continue
  }
  set polarity 0
  foreach node [tree_path [get_pins $inside]] {
    set driver [lindex $node 0]
    if {[string match $name/* [get_full_name $driver]]} {
      set entry [clock_input [$driver instance]]
      line [format "%-30s %8.1f %6s  %s (share %s ps, not judged)" "partition clock entry" \
              [arrival $entry max $polarity] "" [get_full_name $entry] $::partition_clock_share]
      break
    }
    set polarity [lindex $node 1]
  }
}

set late_pins [lmap entry $insertion { if {[lindex $entry 0] > $max_insertion} { lindex $entry 1 } else continue }]
if {[llength $late_pins]} {
  lappend failures "[llength $late_pins] clock pins over $max_insertion ps of insertion delay"
}
if {[lindex $register_pair 1] eq ""} {
  lappend failures "no timing path between two registers"
} elseif {[lindex $register_pair 0] > $max_skew} {
  lappend failures [format "skew %.1f ps over %s ps" [lindex $register_pair 0] $max_skew]
}
# The SDC's transition limit on the clock holds at every pin of the tree, at
# every corner and in every mode.
if {$clock_slew_limit eq ""} {
  lappend failures "the SDC sets no transition limit on the clock tree"
} else {
  set over [lmap entry $tree_slews { if {[lindex $entry 0] > $clock_slew_limit} { set entry } else continue }]
  if {[llength $over]} {
    line "clock tree pins over $clock_slew_limit ps of slew:"
    foreach entry [lrange $over 0 9] {
      line [format "  %8.1f  %s (%s)" {*}$entry]
    }
    lappend failures "[llength $over] clock tree pins over $clock_slew_limit ps of slew, such as [lindex $over 0 1]"
  }
}

line "worst insertion delays:"
foreach entry [lrange $insertion 0 4] {
  line [format "  %8.1f  %s" [lindex $entry 0] [get_full_name [lindex $entry 1]]]
}
foreach failure $failures {
  line "FAIL  $failure"
}
line [format "SUMMARY insertion %.1f ps, skew %.1f ps, clock slew %.1f ps at %s %s" \
        $latest [lindex $register_pair 0] [lindex $tree_slews 0 0] $::env(CORNER) $mode]
close $report
if {[llength $failures]} {
  exit 1
}
puts "clock report passed at $::env(CORNER) in mode $mode"
