source [file join [file dirname [info script]] flat_design.tcl]

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : [file rootname [file tail $::env(SDC)]]}]
set base [file rootname $::env(REPORT)]
set failures {}
set report [open $::env(REPORT) w]
proc line {text} {
  puts $::report $text
  puts $text
}

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $base.setup_paths
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $base.hold_paths
report_check_types -recovery -removal -clock_gating_setup -clock_gating_hold \
  -min_pulse_width -max_slew -max_capacitance -violators -digits 1 > $base.violators

# WNS AND TNS
# Slack comes back in seconds and is shown in ps, the SDC's unit.
line "flat timing of $::env(TOP) at $::env(CORNER), mode $mode, times in ps"
line [format "%-28s %10s %12s" check WNS TNS]
set figures {}
foreach {check side} {setup max hold min} {
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    lappend failures "no $check path found"
    continue
  }
  set wns [expr {[[lindex $worst 0] slack] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set count [sta::endpoint_violation_count $side]
  line [format "%-28s %10.1f %12.1f  %d failing endpoints" $check $wns $tns $count]
  lappend figures [format "%s %.1f ps" $check $wns]
  if {$wns < 0} {
    lappend failures [format "%s slack %.1f ps" $check $wns]
  }
}

# OTHER CHECKS
# Pulse width, gating, recovery and removal, and the slew and capacitance on
# nets that cross a partition boundary, which only the flat design sees.
set channel [open $base.violators]
set violations [regexp -all -line {VIOLATED} [read $channel]]
close $channel
line [format "%-28s %10d" "other violations" $violations]
if {$violations} {
  lappend failures "$violations violations of other checks, listed in $base.violators"
}

foreach failure $failures {
  line "FAIL  $failure"
}
line "paths in $base.setup_paths and $base.hold_paths"
line "SUMMARY [join $figures ", "] at $::env(CORNER) $mode"
if {[llength $failures]} {
  close $report
  exit 1
}
line "flat timing passed at $::env(CORNER) in mode $mode"
close $report
