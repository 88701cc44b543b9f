# WIRE MODEL
# The tree is routed on M4 to M6. The platform's clock wire estimate is more
# than twice as resistive as M5, and a tree sized to it comes out deeper.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAMs go on the register tree once it is built, as in the top.
set macro_clock_pins [detach_macro_clocks]

# GATED BRANCHES
# Left to the tree builder, each ICGx1 gate drove two buffer levels of its own,
# and the other branches were padded with delay buffers to match. Every gate
# now drives one level of buffers, each serving at most 24 registers and
# sized by its count, so that the branches keep about the same delay at SS.
# The gates drive at most four of these small buffers, and ICGx5 does that
# with a third of the duty-cycle gate's 6.2 fF clock input.
source $::env(FLOW_LIB)/clock_gates.tcl
buffer_clock_gates {14 BUFx4f_ASAP7_75t_L 24 BUFx6f_ASAP7_75t_L} 24
size_clock_gates {1 x2 1000 x5}

# TREE
# LVT buffers throughout. The root is one size up because it alone drives the
# trunk to both halves of the core. Only the clock port's net is built, so the
# gated branches above stay as they are.
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffer -sink_clustering_enable \
  -clk_nets clk
set_propagated_clock [all_clocks]

# SLEW AND GATE BRANCHES
# The tree above the gates is repaired to the slew target first, since the
# gate branches are sized against the arrivals that it gives.
set slew_target [clock_slew_target]
repair_clock_slew [list [[[ord::get_db_block] findBTerm clk] getNet]] 0 $slew_target $clock_buffer
balance_gate_branches {x1 BUFx2 x2 BUFx2 x1 BUFx3 x2 BUFx3 x5 BUFx3 x2 BUFx4f x5 BUFx4f x2 BUFx6f x5 BUFx6f
  x5 BUFx8 x5 BUFx12f x6p67DC BUFx6f x6p67DC BUFx12f} [lindex $::env(CORNERS) 0] $slew_target
hang_macro_clocks $macro_clock_pins $clock_buffer
