# PARTITION CONSTRAINTS
# read_block_sdc evaluates a partition's SDC with stand-ins for the SDC
# commands, which record its clock, uncertainty, port delays and constant
# ports by port pattern. Sign-off's own helpers are left out, and the port
# delays then name the clock alone, as before the tree. It returns a dict
# with period, clock_ports, uncertainty (setup, hold), delays (a list of
# direction, port pattern, side, delay), constants (pattern, value), derate
# (the cell delay derates, early and late, that hold for every cell) and
# clock_slew (the smallest transition limit set with -clock_path, or empty).
# Used by the partition budget check, by the top flow's budget views and by
# the clock tree stages of both levels.
proc read_block_sdc {sdc} {
  set reader [interp create]
  $reader eval {
    set period ""
    set clock_ports {}
    set uncertainty {setup 0 hold 0}
    set delays {}
    set constants {}
    set derate {early 1.0 late 1.0}
    set clock_slew ""

    proc unknown {args} {}
    proc patterns {words} {
      concat {*}[lsearch -all -inline -not -glob $words -*]
    }
    proc get_ports {args} { patterns $args }
    proc get_clocks {args} { patterns $args }
    proc all_clocks {} { return * }
    proc at_mean_arrival {clock} { list -clock $clock }
    proc mean_clock_arrival {args} { return 0.0 }
    rename source tcl_source
    proc source {file} {
      if {[file dirname [file normalize $file]] ne "/opt/signoff"} {
        uplevel #0 [list tcl_source $file]
      }
    }

    proc create_clock {args} {
      set sources {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word eq "-period" && $::period eq ""} {
          set period [lindex $args $index+1]
        }
        if {$word in {-name -period -waveform}} {
          incr index
        } elseif {![string match -* $word]} {
          lappend sources {*}$word
        }
      }
      if {[llength $sources] && $::period eq ""} {
        set ::period $period
        set ::clock_ports $sources
      }
    }
    proc set_clock_uncertainty {args} {
      set value [lindex [lsearch -all -inline -not -glob [lrange $args 0 end-1] -*] 0]
      foreach check {setup hold} {
        if {"-$check" in $args || ("-setup" ni $args && "-hold" ni $args)} {
          dict set ::uncertainty $check $value
        }
      }
    }
    proc set_case_analysis {value ports} {
      foreach port $ports {
        lappend ::constants $port $value
      }
    }
    proc port_delay {direction words} {
      set sides {}
      set values {}
      for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-clock -reference_pin}} {
          incr index
        } elseif {$word in {-max -min}} {
          lappend sides [string range $word 1 end]
        } elseif {[string is double -strict $word] || ![string match -* $word]} {
          lappend values $word
        }
      }
      lassign $values delay ports
      foreach port $ports {
        foreach side [expr {[llength $sides] ? $sides : {min max}}] {
          lappend ::delays [list $direction $port $side $delay]
        }
      }
    }
    proc set_timing_derate {args} {
      set words [lsearch -all -inline -not -glob $args -*]
      if {"-cell_delay" in $args && [llength $words] == 1} {
        foreach side {early late} {
          if {"-$side" in $args} {
            dict set ::derate $side [lindex $words 0]
          }
        }
      }
    }
    proc set_max_transition {args} {
      set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
      if {"-clock_path" in $args && ($::clock_slew eq "" || $value < $::clock_slew)} {
        set ::clock_slew $value
      }
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
  }
  $reader eval [list source $sdc]
  set result {}
  foreach name {period clock_ports uncertainty delays constants derate clock_slew} {
    dict set result $name [$reader eval [list set $name]]
  }
  interp delete $reader
  if {[dict get $result period] eq "" || ![llength [dict get $result clock_ports]]} {
    error "$sdc creates no clock on a port"
  }
  return $result
}
