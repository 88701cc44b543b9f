# Holds every port delay of a flow SDC to be no looser than the mode SDC's:
# a maximum no smaller, a minimum no larger, on the same clock. A port that
# the mode SDC constrains and the flow SDC leaves free fails too.
# Usage: tclsh check_port_delays.tcl NETLIST TOP FLOW_SDC MODE_SDC

lassign $argv netlist top flow_sdc mode_sdc
if {[llength $argv] != 4} {
  puts "usage: tclsh check_port_delays.tcl NETLIST TOP FLOW_SDC MODE_SDC"
  exit 2
}

# PORTS
set file [open $netlist]
set text [read $file]
close $file
set start [lsearch -regexp [split $text "\n"] "^module \\\\?$top\\M"]
if {$start < 0} {
  puts "FAIL  port delays                 no module $top in $netlist"
  exit 1
}
set lines [lrange [split $text "\n"] $start end]
set lines [lrange $lines 0 [lsearch -exact $lines endmodule]]
set body [join [lsearch -all -inline -regexp $lines {^\s*(input|output|inout)\s}] "\n"]
set ports {}
foreach {-> direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;} $body] {
  if {$msb eq ""} {
    lappend ports $name
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
}
if {![llength $ports]} {
  puts "FAIL  port delays                 no ports in module $top"
  exit 1
}

# SDC READER
# Each SDC is evaluated in an interpreter of its own. Port delays are kept,
# the commands below are read and left aside, and any other command stops
# the check, so that no constraint goes unread.
set ignored {create_clock set_clock_uncertainty set_max_transition set_timing_derate
  set_driving_cell set_load set_case_analysis set_false_path set_max_delay}
set queries {get_clocks all_clocks get_lib_cells all_inputs all_outputs get_pins get_cells}

proc ignore {args} {}
proc query {args} { return [list query {*}$args] }

proc get_ports {args} {
  set found {}
  foreach pattern [join $args] {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matches [lsearch -all -inline -glob $::ports $glob]
    if {![llength $matches]} { error "get_ports $pattern matches no port of $::top" }
    lappend found {*}$matches
  }
  return $found
}

proc at_mean_arrival {clock} { return [list -clock $clock] }

proc source_helper {path} {
  if {$path ne "/opt/signoff/sdc.tcl"} { error "source $path: not an SDC helper that this check knows" }
}

proc record {sdc direction args} {
  set clock ""
  set sides {max min}
  set value ""
  set targets ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -reference_pin { incr index }
      -max { set sides max }
      -min { set sides min }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          error "set_${direction}_delay $word: an option that this check does not read"
        } elseif {$value eq ""} {
          set value $word
        } else {
          set targets $word
        }
      }
    }
  }
  if {![string is double -strict $value] || ![llength $targets]} {
    error "set_${direction}_delay $args: no delay or no port"
  }
  foreach port $targets {
    foreach side $sides {
      dict set ::delays($sdc) [list $port $direction $side] [list $clock $value]
    }
  }
}

proc evaluate {sdc} {
  set ::delays($sdc) {}
  set reader [interp create]
  foreach command $::ignored { $reader alias $command ignore }
  foreach command $::queries { $reader alias $command query $command }
  foreach command {get_ports at_mean_arrival} { $reader alias $command $command }
  $reader alias source source_helper
  $reader alias set_input_delay record $sdc input
  $reader alias set_output_delay record $sdc output
  $reader eval {rename unknown ""}
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[catch {$reader eval $text} message]} {
    puts "FAIL  port delays                 $sdc: $message"
    exit 1
  }
  interp delete $reader
}

evaluate $flow_sdc
evaluate $mode_sdc

# COMPARISON
set failed {}
set compared 0
dict for {key setting} $delays($mode_sdc) {
  lassign $key port direction side
  lassign $setting clock value
  incr compared
  if {![dict exists $delays($flow_sdc) $key]} {
    lappend failed "$port $direction $side free in the flow (mode $value ps)"
    continue
  }
  lassign [dict get $delays($flow_sdc) $key] flow_clock flow_value
  set looser [expr {$side eq "max" ? $flow_value < $value : $flow_value > $value}]
  if {$looser || $flow_clock ne $clock} {
    lappend failed "$port $direction -$side $flow_value ps on $flow_clock in the flow, $value ps on $clock in the mode"
  }
}

set label [format "%-28s" "port delays [file rootname [file tail $flow_sdc]]"]
if {[llength $failed]} {
  puts "FAIL  $label [llength $failed] of $compared settings looser than [file tail $mode_sdc]"
  foreach line [lrange $failed 0 7] { puts "      $line" }
  exit 1
}
puts "PASS  $label $compared settings of [file tail $mode_sdc], none looser"
