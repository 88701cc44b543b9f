# HOLD REPAIR
# The kit's delay cells are freed for a first hold pass, and setup repair
# never sees them. BUFx2, the smallest buffer otherwise, gives about 14 ps at
# FF for 0.8 fJ a cycle where HB4xp67 gives about 38 ps for 0.7 fJ. Most hold
# cells sit on scan links, sample inputs and SRAM inputs, which toggle in
# functional mode. Only the LVT delay cells are freed: an RVT HB4xp67 takes
# about 115 ps at SS for 55 ps at FF, and three of them on a sample input put
# the path 17 ps over its setup budget at global route in a trial. A second
# pass with buffers alone repairs what the first one leaves.
proc repair_hold {margin setup_margin} {
  set cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L
    */HB4xp67_ASAP7_75t_L}]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
  set_dont_use $cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
}

# SLEW REPAIR
# A block may keep its larger buffers out of slew repair (SLEW_DONT_USE).
proc repair_slew {args} {
  set cells {}
  foreach pattern $::env(SLEW_DONT_USE) {
    lappend cells {*}[get_lib_cells */${pattern}_ASAP7_75t_*]
  }
  if {[llength $cells]} {
    set_dont_use $cells
  }
  repair_design {*}$args
  if {[llength $cells]} {
    unset_dont_use $cells
  }
}

# POWER RECOVERY
# Cells on paths with slack to spare are sized down, or swapped to a slower
# flavour, as long as every path keeps the setup margin. It runs ahead of
# hold repair, which it would otherwise undo. POWER_RECOVERY is the share of
# paths with slack (%) that it may touch; a block without it skips the step.
proc recover_power {margin} {
  if {$::env(POWER_RECOVERY) ne ""} {
    repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $margin
  }
}
