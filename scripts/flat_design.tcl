# INPUTS
foreach name {CORNER LIBERTY NETLISTS TOP SPEF SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set block_spefs [expr {[info exists ::env(BLOCK_SPEFS)] ? $::env(BLOCK_SPEFS) : ""}]
foreach file [concat $::env(LIBERTY) $::env(NETLISTS) $::env(SPEF) [dict values $block_spefs] $::env(SDC)] {
  if {![file readable $file]} {
    error "$file: no such file"
  }
}
file mkdir [file dirname $::env(REPORT)]
file delete -force $::env(REPORT)

# Every warning while the design, its parasitics and its constraints are read
# counts as a failure, except the kit's known Liberty message about timing
# groups on output pins.
suppress_msg 1212
proc quietly {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error $result
  }
  if {[regexp -line {^(Warning|Error)\s*\d*:.*$} $log message]} {
    error "$message"
  }
}

# DESIGN
foreach library $::env(LIBERTY) {
  read_liberty $library
}
quietly {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design -no_black_boxes $::env(TOP)
}

# PARASITICS
# A partition's own SPEF is read below its instance, once for each placement.
quietly {
  read_spef $::env(SPEF)
  dict for {instance file} $block_spefs {
    read_spef -path $instance $file
  }
}
set annotation [file rootname $::env(REPORT)].annotation
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set text [read $channel]
close $channel
if {![regexp -line {^Found (\d+) unannotated drivers} $text -> missing]
    || ![regexp -line {^Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "no parasitic annotation counts in $annotation"
}

# A driver whose net has no load carries no parasitics, and is left out. Such
# a net is an unused input port or a spare output of a cell, such as the
# dummy loads that clock tree synthesis leaves unconnected.
set unloaded 0
set listing [lindex [regexp -inline {unannotated drivers\.\n((?: \S+\n)*)} $text] 1]
foreach driver $listing {
  set pins [get_pins -quiet $driver]
  if {[llength $pins] == 1 && [$pins net] eq "NULL"} {
    incr unloaded
    continue
  }
  set net [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $driver]}]
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] <= [llength $pins]} {
    incr unloaded
  }
}
if {[llength $listing] != $missing} {
  error "$missing unannotated drivers counted, [llength $listing] listed in $annotation"
}
if {$missing - $unloaded || $partial} {
  error "[expr {$missing - $unloaded}] drivers without parasitics and $partial with some, listed in $annotation"
}

# CONSTRAINTS
# The port budgets in the SDC count from the propagated clock, so the tree is
# marked as built before it is read.
set ::clock_tree_built 1

# A transition limit that the SDC sets on a clock, other than for its data
# paths alone, holds on the clock tree. The smallest one is kept for the clock
# report.
set clock_slew_limit ""
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  set values [lsearch -all -inline -not -glob $args -*]
  sta::parse_clk_cell_port_args [lindex $values 1] clocks cells ports
  if {[llength $clocks] && !("-data_path" in $args && "-clock_path" ni $args)} {
    set limit [lindex $values 0]
    if {$::clock_slew_limit eq "" || $limit < $::clock_slew_limit} {
      set ::clock_slew_limit $limit
    }
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}
quietly {
  read_sdc $::env(SDC)
}
set_propagated_clock [all_clocks]

# Every flop and macro must see the clock. OpenSTA stops it at a clock gate
# whose Liberty arc holds a condition on the test enable, so the checks read
# copies of the flop libraries without that condition.
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] register clock pins get no clock, such as [lindex $unclocked 0]"
}
