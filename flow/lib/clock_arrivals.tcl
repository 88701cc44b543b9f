# Clock arrival at the registers and at the clock pins of hardened
# partitions, at each corner. A partition's registers are taken at its pin
# plus the latency that its timing view gives at that corner.

# The mean of the view's early and late clock tree paths. A view written
# before the partition's tree has ideal clocks in its arcs and an early path
# of 0, so the late path alone would overstate it.
proc view_latency {corner {cell pcf_group}} {
  set view [lsearch -inline $::env([string toupper $corner]_LIBS) *${cell}_*.lib]
  if {$view eq ""} {
    utl::error FLW 503 "No $corner timing view of $cell."
  }
  set file [open $view]
  set liberty [read $file]
  close $file
  # A non-greedy match over the whole file takes minutes in Tcl, so the pin's
  # group is cut out by position.
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $liberty start]} {
    utl::error FLW 504 "$view has no clk pin."
  }
  set clock_pin [string range $liberty [lindex $start 0] \
    [string first "\n    \}" $liberty [lindex $start 0]]]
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

# Instances of hardened partitions, those blocks that have a timing view of
# their own.
proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $::env(SLOW_LIBS) *[$master getName]_*.lib] >= 0} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

proc report_clock_arrivals {stage} {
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
    set latency 0.0
    foreach instance [partition_instances] {
      set pin [get_pins $instance/clk]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      lappend partitions [format %.1f [expr {[dict get $arrival clk $corner] * 1e12}]]
      set latency [view_latency $corner [get_property [get_cells $instance] ref_name]]
    }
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
