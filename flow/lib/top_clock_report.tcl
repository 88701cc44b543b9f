# Clock arrival at the partition pins and at the top's own registers, at each
# corner. A partition's registers are taken at its pin plus the latency that
# its timing view gives at that corner.

# The mean of the view's early and late clock tree paths. A view written
# before the partition's tree has ideal clocks in its arcs and an early path
# of 0, so the late path alone would overstate it.
proc view_latency {corner} {
  set view [lsearch -inline $::env([string toupper $corner]_LIBS) *pcf_group_*.lib]
  set file [open $view]
  set liberty [read $file]
  close $file
  regexp {pin\s*\(\s*"?clk"?\s*\)\s*\{(.*?)\n    \}} $liberty -> clock_pin
  set total 0.0
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.]+)"} $side]
    if {![regexp $pattern $clock_pin -> latency]} {
      utl::error FLW 502 "$view gives no $side clock latency at clk."
    }
    set total [expr {$total + $latency / 2.0}]
  }
  return $total
}

proc report_top_clock {stage} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk] name registers means
  set lines {}
  foreach corner $::env(CORNERS) {
    set times {}
    dict for {pin corners} $registers {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[dict get $means $corner] * 1e12}]
    set partitions {}
    foreach group {u_group0 u_group1 u_group2 u_group3} {
      set pin [get_pins $group/clk]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      lappend partitions [format %.1f [expr {[dict get $arrival clk $corner] * 1e12}]]
    }
    set latency [view_latency $corner]
    set inside [lmap time $partitions {expr {$time + $latency}}]
    set all [concat $times $inside]
    lappend lines [format "%s clock %-5s pins %s view %.1f registers %.1f to %.1f mean %.1f (%d) spread %.1f skew %.1f" \
      $stage $corner [join $partitions /] $latency $low $high $mean [llength $times] [expr {$high - $low}] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
  foreach line $lines {
    puts $line
  }
  set file [open $::env(REPORTS)/${stage}_clock.rpt w]
  puts $file [join $lines \n]
  close $file
}
