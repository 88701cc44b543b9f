# CLOCK TRIM
# Before repair, clock gates whose registers all lie in the earliest tenth of
# the arrivals at the slow corner gain buffers toward the median; the split
# buffers below a gate's buffer move up onto the gate's output where their
# registers come in the latest tenth and can come earlier by the buffer
# without passing the median; delay chains above registers in the latest
# tenth lose buffers, no register going below the median. Last, leaf nets
# whose registers come early gain buffers toward the upper quartile. Each
# step reads the arrivals as the steps before it have moved them. The repair
# below then sees the trimmed tree. New delay buffers are BUFx2, as at the
# tree stage.
source $::env(FLOW_LIB)/clock_balance.tcl
source $::env(FLOW_LIB)/clock_trim.tcl
set clock_roots [lmap name {clock_tap_west clock_tap_east} {
  [[[ord::get_db_block] findInst $name] findITerm Y] getNet
}]
read_clock_trees $clock_roots slow
set ::clock_edits [lift_clock_gates $clock_roots slow 0.1 0.9 BUFx2_ASAP7_75t_L]
incr ::clock_edits [collapse_gate_splits $clock_roots slow 0.5 0.9 [clock_slew_target]]
incr ::clock_edits [trim_clock_delays $clock_roots slow 0.5 0.9]
incr ::clock_edits [lift_leaf_groups $clock_roots slow 0.75 0.9 BUFx2_ASAP7_75t_L]
report_trim_plan $clock_roots slow
