# WIRE MODEL
# The tree is routed on M4 to M6. The platform's clock wire estimate is more
# than twice as resistive as M5, and a tree sized to it comes out deeper.
set_wire_rc -clock -layer M5

# TREE
# LVT buffers throughout. The root is one size up because it alone drives the
# trunk to both halves of the core.
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffer -sink_clustering_enable
