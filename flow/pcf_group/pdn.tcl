# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, straps on M5 and M6 across the whole core,
# SRAMs included. The M6 straps are the block's supply pins, and the top joins
# them from M7. The M2 rails are thin (about 46 ohm a micron), so the drop is
# set mostly by their length between M5 straps: with a strap of each net every
# 5.4 um, a strip beside an SRAM halo could be 4 um from its nearest via, and
# sign-off read 0.88% of drop (group-signoff-1). A strap every 2.7 um read
# 0.28% on the same placement (runs/group-ir.rst).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the whole macro. The core's M5
# straps cross them, so the macro grid only adds the M4 to M5 vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient R0 -halo {2.0 2.0 0.9 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The rows east of each SRAM start under a VSS strap (floorplan.tcl), 1 to
# 2 um from the macro, so the macro grid keeps the core grid's vias out of a
# 0.9 um margin on that side only.
source $::env(FLOW_LIB)/rail_reach.tcl
check_rail_reach 2.0
