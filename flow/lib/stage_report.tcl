# Slack and clock figures at each corner, one line each in the log, with the
# worst paths and the clock latencies in the stage's report. The flow's
# constraints leave the test inputs free, and their paths, which sign-off holds
# by case analysis, are also left out of a second setup figure.
proc report_stage {stage} {
  set skipped $::env(TEST_INPUTS)
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skipped [get_full_name $source]
    }
  }
  set starts [all_registers]
  foreach port [all_inputs] {
    if {[get_name $port] ni $skipped} {
      lappend starts $port
    }
  }
  set lines {}
  foreach corner [sta::scenes] {
    set paths [find_timing_paths -path_delay max -scenes $corner -from $starts -group_path_count 1]
    set functional [sta::format_time [sta::time_ui_sta [get_property [lindex $paths 0] slack]] 1]
    set wns [sta::format_time [sta::worst_slack_scene $corner max] 1]
    set tns [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] 1]
    set hold [sta::format_time [sta::worst_slack_scene $corner min] 1]
    utl::teeStringBegin
    report_clock_latency -scenes $corner
    set latency [utl::teeStringEnd]
    regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s+([-0-9.]+) skew} $latency -> early late skew
    lappend lines [format "%s %-5s wns %7s (%s) tns %9s hold %7s latency %s to %s skew %s mean %.1f" \
      $stage $corner $wns $functional $tns $hold $early $late $skew [mean_clock_arrival [get_name [lindex [all_clocks] 0]] $corner]]
  }
  foreach line $lines {
    puts $line
  }

  utl::redirectFileBegin $::env(REPORTS)/$stage.rpt
  foreach line $lines {
    puts $line
  }
  report_design_area
  foreach corner [sta::scenes] {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -format end
    report_checks -scenes $corner -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
    report_checks -scenes $corner -path_delay min -group_path_count 20 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1
    report_clock_latency -scenes $corner
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectFileEnd
}
