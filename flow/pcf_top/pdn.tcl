# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 where there is no partition, and
# straps on M7 to M9 over the whole core. The M6 offset puts one pair of M6
# straps into the north band, so that its M5 straps reach M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# The power bumps are modelled as 16 um pads on a 25 um column pitch, VDD and
# VSS in turn, with VDD columns at x = 25 + 50i um. Two M9 straps run under
# every pad, 4 um either side of its centre.
set block [ord::get_db_block]
set core_west [expr {[[$block getCoreArea] xMin] / 1e3}]
foreach side {-4.0 4.0} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 \
    -offset [expr {25.0 + $side - $core_west}] -starts_with POWER
}

# Vias between M6 and M7, and between M8 and M9, are spread to the deck's cut
# spacing. pdngen's default arrays break V6 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs' supply pins are M4 bars, crossed by the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient R0 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# PARTITION GRID
# Each partition shows its supply as M6 straps, which the core's M7 straps
# cross. The abstract's obstructions stop 1.08 um short of the east and west
# edges, and the halo keeps the top's M5 and M6 straps out of that margin.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells pcf_group -orient R0 \
  -halo {1.08 0 1.08 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# M9 STRAPS
# Listed for the bump feed points of the sign-off power check.
set file [open $::env(REPORTS)/m9_straps.txt w]
puts $file "net x_um y_min_um y_max_um"
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        puts $file [format "%s %.3f %.3f %.3f" $net [expr {([$box xMin] + [$box xMax]) / 2e3}] \
          [expr {[$box yMin] / 1e3}] [expr {[$box yMax] / 1e3}]]
      }
    }
  }
}
close $file
