# INPUTS
foreach name {MODE BUDGETS BLOCK_SDC MAX_OFFSET} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(BUDGETS) $::env(BLOCK_SDC)] {
  if {![file readable $file]} {
    error "$file: no such file"
  }
}
set mode $::env(MODE)
set max_offset $::env(MAX_OFFSET)

source [file join [file dirname [info script]] flat_design.tcl]

set instances [dict keys $block_spefs]
if {![llength $instances]} {
  error "no partition instances were given"
}

# PARTITION CONSTRAINTS
source [file join [file dirname [info script]] block_sdc.tcl]
set block_sdc [read_block_sdc $::env(BLOCK_SDC)]
foreach name {period clock_ports uncertainty delays constants} {
  set block_$name [dict get $block_sdc $name]
}

# A port name matches an SDC pattern by its bit or its whole bus, with the
# brackets taken literally.
proc matches {pattern port} {
  set pattern [string map {[ \\[ ] \\]} $pattern]
  expr {[string match $pattern $port] || [string match $pattern [regsub {\[\d+\]$} $port ""]]}
}

proc block_delay {direction port side} {
  set delay ""
  foreach entry $::block_delays {
    lassign $entry entry_direction pattern entry_side value
    if {$entry_direction eq $direction && $entry_side eq $side && [matches $pattern $port]} {
      set delay $value
    }
  }
  return $delay
}

proc block_constant {port} {
  set value ""
  foreach {pattern entry} $::block_constants {
    if {[matches $pattern $port]} {
      set value $entry
    }
  }
  return $value
}

# BUDGET ROWS
# Each [[timing.port]] row of the partition's sign-off configuration is a
# group of the report. For each key, the first row that names the port and
# this mode binds, as in sign-off.
set rows [split [string trim [exec python3 -c {
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    rows = tomllib.load(file).get("timing", {}).get("port", [])
for row in rows:
    names = row["name"] if isinstance(row["name"], list) else [row["name"]]
    fields = [" ".join(names), " ".join(row.get("modes", []))]
    for key in ("input", "output"):
        unit = next((unit for unit in ("ns", "pct") if f"{key}_{unit}" in row), "")
        fields.append(" ".join([unit, *map(str, row.get(f"{key}_{unit}", []))]))
    print(" ".join("{%s}" % field for field in fields))
} $::env(BUDGETS)]] \n]
if {![llength $rows]} {
  error "$::env(BUDGETS) has no \[\[timing.port\]\] rows"
}

proc budget_row {port} {
  set index 0
  foreach row $::rows {
    lassign $row names modes
    if {(![llength $modes] || $::mode in $modes) && [lsearch -exact [lmap name $names { matches $name $port }] 1] >= 0} {
      return $index
    }
    incr index
  }
  return ""
}

# The window that binds is the narrower of the configuration's and the SDC's,
# so that a change to either one shows.
proc budget {direction port side} {
  set values {}
  foreach row $::rows {
    lassign $row names modes input output
    if {([llength $modes] && $::mode ni $modes) || [lsearch -exact [lmap name $names { matches $name $port }] 1] < 0} {
      continue
    }
    set entry [expr {$direction eq "input" ? $input : $output}]
    if {![llength $entry]} {
      continue
    }
    lassign $entry unit low high
    set scale [expr {$unit eq "ns" ? 1000.0 : $::block_period / 100.0}]
    lappend values [expr {($side eq "min" ? $low : $high) * $scale}]
    break
  }
  set delay [block_delay $direction $port $side]
  if {$delay ne ""} {
    lappend values $delay
  }
  if {![llength $values]} {
    return ""
  }
  expr {$side eq "max" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}
}

# MEAN CLOCK ARRIVAL
# Each register counts with the midpoint of its early and late latency at its
# active edge. Clock gates, dividers and SRAM macros are no sinks of the tree
# and are left out, as in sign-off.
set memories {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_memory]} {
    lappend memories [get_property $cell name]
  }
}

proc register_latency {pin} {
  if {[get_property [$pin instance] ref_name] in $::memories} {
    return ""
  }
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  if {$active eq ""} {
    return ""
  }
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $active $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
        set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        lappend times [expr {([$path arrival] - $edge_time) * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

sta::find_requireds
set latencies {}
foreach pin [sta::all_registers -clock_pins] {
  set latency [register_latency $pin]
  if {$latency eq ""} {
    continue
  }
  set owner top
  foreach instance $instances {
    if {[string match $instance/* [get_full_name $pin]]} {
      set owner $instance
    }
  }
  dict lappend latencies $owner $latency
}
foreach owner [concat top $instances] {
  if {![dict exists $latencies $owner]} {
    error "no clocked register in $owner"
  }
  set values [dict get $latencies $owner]
  dict set mean $owner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# BOUNDARY TIMES
# A hierarchical pin has no timing node, so each side is taken at the leaf
# pin that makes it worse. The boundary net then counts on the top's side in
# every check: latest input arrival at the partition's loads, earliest at the
# top's driver, output required time for setup at the partition's driver and
# for hold at the top's loads.
proc data_times {pins side kind} {
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock *" [$path tag]]} {
          continue
        }
        set time [$path $kind]
        if {abs($time) < 1e-3} {
          lappend times [expr {$time * 1e12}]
        }
      }
      $paths finish
    }
  }
  return $times
}

proc constant_value {pins} {
  set values [lsort -unique [lmap pin $pins { sta::pin_sim_logic_value $pin }]]
  expr {[llength $values] == 1 && $values in {0 1} ? $values : ""}
}

# MARGINS
# A budget holds in a context when the flat design presents to the pin no
# more than the partition's SDC assumed: the arrival counted from that
# instance's own mean register clock, and the top's required time turned into
# an output delay in the same way, lie within the budget's window. With M that
# mean, T the period and U the uncertainty of the partition's SDC, A an
# arrival and R a required time, the margins are
#   input max   max - (A - M)          input min   (A - M) - min
#   output max  max - (T + M - U - R)  output min  (M + U - R) - min
# Each is the flat slack less the partition's own share of it. The bracketed
# term is the column top of the report.
set failures {}
set results {}
set period $block_period
set setup_uncertainty [dict get $block_uncertainty setup]
set hold_uncertainty [dict get $block_uncertainty hold]
set port_count 0
foreach instance $instances {
  set instance_mean [dict get $mean $instance]
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin lib_pin_name]
    set row [budget_row $port]
    set group [expr {$row eq "" ? "no row" : [join [lindex $rows $row 0] /]}]
    if {[lsearch -exact [lmap pattern $block_clock_ports { matches $pattern $port }] 1] >= 0} {
      continue
    }
    incr port_count
    set direction [get_property $pin direction]
    set net [$pin net]
    if {$net eq "NULL"} {
      lappend failures "$instance/$port is not connected"
      continue
    }
    set drivers [sta::net_driver_pins $net]
    set loads [sta::net_load_pins $net]
    set partition_side {}
    set top_side {}
    foreach leaf [expr {$direction eq "input" ? $loads : $drivers}] {
      if {[string match $instance/* [get_full_name $leaf]]} {
        lappend partition_side $leaf
      }
    }
    foreach leaf [expr {$direction eq "input" ? $drivers : $loads}] {
      if {![string match $instance/* [get_full_name $leaf]]} {
        lappend top_side $leaf
      }
    }
    if {![llength $partition_side] || ![llength $top_side]} {
      lappend failures "$instance/$port has no [expr {[llength $top_side] ? "partition" : "top"}] side to measure"
      continue
    }

    # A port that the partition's SDC holds must be held at the same value in
    # the flat design. One that only the flat design holds never switches, so
    # its budget holds.
    set held [constant_value [concat $partition_side $top_side]]
    set expected [block_constant $port]
    if {$expected ne "" && $held ne $expected} {
      lappend failures "$instance/$port is held at $expected in the partition's SDC\
        and [expr {$held eq "" ? "switches" : "at $held"}] in the flat design"
      continue
    }
    if {$held ne ""} {
      dict lappend results [list $instance $group held] [list 0.0 $port $held ""]
      continue
    }

    foreach side {max min} {
      set limit [budget $direction $port $side]
      if {$limit eq ""} {
        lappend failures "$instance/$port has no $direction $side budget"
        continue
      }
      set times [data_times [expr {$side eq "max" ? $partition_side : $top_side}] $side \
        [expr {$direction eq "input" ? "arrival" : "required"}]]
      if {![llength $times]} {
        lappend failures "$instance/$port has no [expr {$direction eq "input" ? "arrival" : "required time"}] for $side"
        continue
      }
      switch $direction,$side {
        input,max {
          set delay [expr {[tcl::mathfunc::max {*}$times] - $instance_mean}]
          set margin [expr {$limit - $delay}]
        }
        input,min {
          set delay [expr {[tcl::mathfunc::min {*}$times] - $instance_mean}]
          set margin [expr {$delay - $limit}]
        }
        output,max {
          set delay [expr {$period + $instance_mean - $setup_uncertainty - [tcl::mathfunc::min {*}$times]}]
          set margin [expr {$limit - $delay}]
        }
        output,min {
          set delay [expr {$instance_mean + $hold_uncertainty - [tcl::mathfunc::max {*}$times]}]
          set margin [expr {$delay - $limit}]
        }
      }
      dict lappend results [list $instance $group "$direction $side"] [list $margin $port $delay $limit]
    }
  }
}

# REPORT
set report [open $::env(REPORT) w]
proc line {text} {
  puts $::report $text
  puts $text
}

line "partition port budgets in $::env(TOP) at $::env(CORNER), mode $mode, times in ps"
line [format "mean register clock: top %.1f, %s" [dict get $mean top] \
        [join [lmap instance $instances { format "%s %.1f" $instance [dict get $mean $instance] }] ", "]]
line [format "%-9s %-22s %-11s %8s  %-16s %8s %8s %6s" instance group check margin port top budget short]
set short_ports 0
set groups [concat [lmap row $rows { join [lindex $row 0] / }] [list "no row"]]
set worst ""
foreach instance $instances {
  set offset [expr {[dict get $mean $instance] - [dict get $mean top]}]
  set margin [expr {$max_offset - abs($offset)}]
  line [format "%-9s %-22s %-11s %8.1f  %-16s %8.1f %8s" $instance clock offset $margin clk $offset $max_offset]
  if {$margin < 0} {
    lappend failures [format "%s mean register clock %.1f ps from the top's" $instance $offset]
  }
  if {$worst eq "" || $margin < [lindex $worst 0]} {
    set worst [list $margin $instance/clk "clock offset"]
  }
  foreach group $groups {
    foreach check {"input max" "input min" "output max" "output min" held} {
      if {![dict exists $results [list $instance $group $check]]} {
        continue
      }
      set entries [dict get $results [list $instance $group $check]]
      if {$check eq "held"} {
        set ports [lsort -unique [lmap entry $entries { regsub {\[\d+\]$} [lindex $entry 1] "" }]]
        line [format "%-9s %-22s %-11s %8s  %s" $instance $group $check "" [join $ports " "]]
        continue
      }
      lassign [lindex [lsort -real -index 0 $entries] 0] margin port delay limit
      set short [llength [lmap entry $entries { if {[lindex $entry 0] < 0} { set entry } else continue }]]
      line [format "%-9s %-22s %-11s %8.1f  %-16s %8.1f %8.1f %6d" $instance $group $check $margin $port $delay $limit $short]
      if {$short} {
        lappend failures [format "%s %s %s over budget by up to %.1f ps at %s, %d ports in all" \
          $instance $group $check [expr {-$margin}] $port $short]
        incr short_ports $short
      }
      if {$worst eq "" || $margin < [lindex $worst 0]} {
        set worst [list $margin $instance/$port $check]
      }
    }
  }
}
line "$port_count ports of [llength $instances] instances, each margin the worst of its group"

foreach failure $failures {
  line "FAIL  $failure"
}
lassign $worst margin where check
line [format "SUMMARY worst margin %.1f ps at %s (%s), %d port checks over budget at %s %s" \
        $margin $where $check $short_ports $::env(CORNER) $mode]
close $report
if {[llength $failures]} {
  exit 1
}
puts "port budgets hold at $::env(CORNER) in mode $mode"
