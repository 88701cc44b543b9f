# The mask's own cells. The ECO partition's layout run adds the frozen cells that the ECO removes
# (the old cfg_rdata select, under the names that the frozen synthesis and repair gave them), from
# the ECO's cell list: make passes -D exceptions=<eco folder>/frozen.toml, written by
# eco/frozen_except.py from this list and that one.
[frozen]
except = ["u_regs.mask*", "gen_lane*.u_rdreg.mask_copy*", "u_regs.u_mask_gate*", "gen_lane*.u_rdreg.u_mask_gate*",
          "eco_gclkbuf_*"]
