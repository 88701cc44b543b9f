# LIMITS
foreach name {MAX_INSERTION MAX_SKEW} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "$name is not set to a number"
  }
}
set max_insertion $::env(MAX_INSERTION)
set max_skew $::env(MAX_SKEW)

source [file join [file dirname [info script]] flat_design.tcl]

# The clock slew limit is the SDC's clock-path transition, unless one is
# given. The tree is the same in shift mode, so func mode covers both.
set slew_limit ""
set channel [open $::env(SDC)]
foreach command [split [read $channel] "\n"] {
  if {[regexp {^\s*set_max_transition\s} $command] && [string match *-clock_path* $command]} {
    set slew_limit [lsearch -inline -regexp [lrange $command 1 end] {^[\d.]+$}]
  }
}
close $channel
if {[info exists ::env(MAX_CLOCK_SLEW)]} {
  set slew_limit $::env(MAX_CLOCK_SLEW)
}

# INSERTION DELAY
# Late arrival of the rising clock, derates included, at every flop and macro
# clock pin.
set registers [sta::all_registers -clock_pins]
if {![llength $registers]} {
  error "no register clock pins in $::env(TOP)"
}
set unclocked {}
set insertion {}
set slews {}
foreach pin $registers {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![sta::is_clock $pin]} {
    lappend unclocked $name
    continue
  }
  lappend insertion [list $arrival [get_property $pin arrival_min_rise] $name]
  lappend slews [list [get_property $pin slew_max] $name]
}
set insertion [lsort -real -decreasing -index 0 $insertion]
set earliest [lindex [lsort -real -index 1 $insertion] 0]

# CLOCK TREE SLEW
# Every pin that carries the clock, buffers and gates included.
set tree {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && ![get_property $pin is_hierarchical]} {
    lappend tree [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set tree [lsort -real -decreasing -index 0 $tree]

# SKEW
# OpenSTA pairs launch and capture registers on real paths and removes the
# reconvergence pessimism. Its figure includes the clock uncertainty, which
# is taken out again, since the limit is on the clock arrivals alone.
proc skew_report {check file} {
  report_clock_skew -$check -include_internal_latency -digits 2 > $file
  set text [read [set channel [open $file]]]
  close $channel
  set patterns [list \
    source {(-?[\d.]+) source latency (\S+)} \
    target {(-?[\d.]+) target latency (\S+)} \
    uncertainty {(-?[\d.]+) clock uncertainty} \
    crpr {(-?[\d.]+) CRPR} \
    total "(-?\[\\d.\]+) $check skew"]
  foreach {item pattern} $patterns {
    if {![regexp -line "^\\s*$pattern" $text -> value($item) pin($item)]} {
      error "report_clock_skew -$check: no '$item' line in $file"
    }
  }
  set skew [expr {abs($value(total) - $value(uncertainty))}]
  return [list $skew $pin(source) $pin(target) $value(crpr) $value(uncertainty)]
}
set setup_skew [skew_report setup [file rootname $::env(REPORT)].setup_skew]
set hold_skew [skew_report hold [file rootname $::env(REPORT)].hold_skew]

# SKEW ACROSS PARTITION BOUNDARIES
# The same pairing on the register-to-register paths through each
# partition's ports, which are the pairs that the hierarchy splits.
set boundary {}
foreach instance [dict keys $block_spefs] {
  set ports [lsearch -all -inline -not -regexp [lmap pin [get_pins $instance/*] { get_full_name $pin }] {/clk$}]
  foreach {check side} {setup max hold min} {
    set uncertainty [lindex [set ${check}_skew] 4]
    set worst {0.0 "" ""}
    foreach end [find_timing_paths -through [get_pins $ports] -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set start [[[$end path] start_path] pin]
      if {[$end is_output_delay] || [get_property $start is_port]} {
        continue
      }
      set skew [expr {abs([$end clk_skew] * 1e12 - $uncertainty)}]
      if {$skew > [lindex $worst 0]} {
        set worst [list $skew [get_full_name $start] [get_full_name [$end pin]]]
      }
    }
    dict set boundary $instance $check $worst
  }
}

# REPORT
set failures {}
set report [open $::env(REPORT) w]
proc line {text} {
  puts $::report $text
  puts $text
}

line "clock report of $::env(TOP) at $::env(CORNER), func mode, times in ps"
line [format "%-34s %9s %9s  %s" item value limit where]
lassign [lindex $insertion 0] latest - latest_pin
line [format "%-34s %9.1f %9s  %s" "insertion, latest" $latest $max_insertion $latest_pin]
line [format "%-34s %9.1f %9s  %s" "insertion, earliest" [lindex $earliest 1] "" [lindex $earliest 2]]
foreach check {setup hold} {
  lassign [set ${check}_skew] skew source target crpr
  line [format "%-34s %9.1f %9s  %s to %s (CRPR %s)" "skew, $check pairs" $skew $max_skew $source $target $crpr]
}
dict for {instance checks} $boundary {
  dict for {check worst} $checks {
    lassign $worst skew source target
    line [format "%-34s %9.1f %9s  %s to %s" "skew through $instance, $check" $skew $max_skew $source $target]
  }
}
lassign [lindex $slews 0] slew slew_pin
line [format "%-34s %9.1f %9s  %s" "slew at register clock pins" $slew $slew_limit $slew_pin]
lassign [lindex $tree 0] slew tree_pin
line [format "%-34s %9.1f %9s  %s" "slew at clock tree pins" $slew $slew_limit $tree_pin]
line "[llength $insertion] register clock pins, [llength $tree] clock tree pins"

if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register clock pins without a clock, such as [lindex $unclocked 0]"
}
set late [lmap entry $insertion { if {[lindex $entry 0] > $max_insertion} { lindex $entry 2 } else continue }]
if {[llength $late]} {
  lappend failures "[llength $late] clock pins over $max_insertion ps of insertion delay"
}
foreach check {setup hold} {
  if {[lindex [set ${check}_skew] 0] > $max_skew} {
    lappend failures "$check skew over $max_skew ps"
  }
}
dict for {instance checks} $boundary {
  dict for {check worst} $checks {
    if {[lindex $worst 0] > $max_skew} {
      lappend failures "$check skew through $instance over $max_skew ps"
    }
  }
}
if {$slew_limit ne ""} {
  set over [lmap entry $tree { if {[lindex $entry 0] > $slew_limit} { lindex $entry 1 } else continue }]
  if {[llength $over]} {
    lappend failures "[llength $over] clock tree pins over $slew_limit ps of slew"
  }
} else {
  line "note: no clock slew limit was given, so slew is reported and not judged"
}

line "worst insertion delays:"
foreach entry [lrange $insertion 0 9] {
  line [format "  %9.1f  %s" [lindex $entry 0] [lindex $entry 2]]
}
foreach failure $failures {
  line "FAIL  $failure"
}
if {[llength $failures]} {
  close $report
  exit 1
}
line "clock report passed at $::env(CORNER)"
close $report
