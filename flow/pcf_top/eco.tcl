# CLOCK TRIM
# Delay chains above registers in the latest tenth of the arrivals at the
# slow corner lose buffers before repair, no register going below the median.
# The repair below then sees the trimmed tree.
source $::env(FLOW_LIB)/clock_balance.tcl
source $::env(FLOW_LIB)/clock_trim.tcl
set clock_roots [lmap name {clock_tap_west clock_tap_east} {
  [[[ord::get_db_block] findInst $name] findITerm Y] getNet
}]
set ::clock_edits [trim_clock_delays $clock_roots slow 0.5 0.9]
