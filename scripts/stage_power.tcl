foreach name {STEP ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(ODB)

# NETLIST
if {$::env(STEP) eq "netlist"} {
  write_verilog $::env(NETLIST)
  exit
}

# LIBERTY AND CONSTRAINTS
suppress_message STA 1212
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A stage database without detailed routes has its wires estimated, from the
# global routes where the stage has them.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -$::env(PARASITICS)
}

# ACTIVITY
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation -report_unannotated > $::env(ANNOTATION)

# POWER
set scene [sta::cmd_scene]
report_power -digits 4 > $::env(REPORT)
set groups [sta::design_power $scene]
set channel [open $::env(REPORT) a]
puts $channel ""
puts $channel [format "logic power %.3f mW (total %.3f mW less macros %.3f mW)" \
  [expr {1e3 * ([lindex $groups 3] - [lindex $groups 19])}] [expr {1e3 * [lindex $groups 3]}] \
  [expr {1e3 * [lindex $groups 19]}]]
close $channel

# INSTANCES
set channel [open $::env(TABLE) w]
puts $channel [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach instance [get_cells *] {
  if {[get_property $instance liberty_cell] eq ""} {
    continue
  }
  puts $channel [join [list [get_full_name $instance] [get_property $instance ref_name] \
    {*}[sta::instance_power $instance $scene]] \t]
}
close $channel
