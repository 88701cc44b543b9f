source $::env(FLOW_LIB)/setup.tcl

read_db $::env(BUILD_DIR)/$::env(STAGE).odb
read_constraints $::env(FLOW_SDC)
prepare_block
estimate_parasitics -placement

set corner $::env(CORNERS)
utl::redirectFileBegin $::env(REPORTS)/$::env(STAGE)_$corner.rpt
puts "corner $corner"
puts "wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts "tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
report_design_area

# WORST ENDPOINTS AND PATHS
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# THRESHOLD FLAVOURS
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr counts $flavour
    incr total
  }
}
puts "cells $total, taps aside"
dict for {flavour count} $counts {
  puts [format "cells %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
utl::redirectFileEnd
