# ROOM FOR THE READ-DATA GATING
# Each read-data flop keeps four free sites on either side, so that the gates
# of a later channel mask fit beside the register without moving it.
set_placement_padding -instances [get_cells -filter "ref_name =~ SDFH*" gen_lane*.u_rdreg.*] \
  -left 4 -right 4
