set block [ord::get_db_block]
set db [ord::get_db]

# CELL AND MACRO AREA
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macro_area $area
  } else {
    incr cell_area $area
  }
}
odb::dbDoubleProperty_create $block synth_cell_area_um2 [expr {$cell_area / 1e6}]
odb::dbDoubleProperty_create $block macro_area_um2 [expr {$macro_area / 1e6}]

# OUTLINE
# Sizes are in nm. The strip ends on a multiple of 2160 nm, so that the
# partitions' M5 pins meet the top's M4 tracks, and widths are multiples of
# 432 nm, which hold whole sites and M5 tracks.
set partition [$db findMaster pcf_group]
set sram [$db findMaster fakeram_256x64]
set margin 1080
set band [expr {11 * 270}]
set channel 10800
set aspect 3.6

set strip [expr {2160 * int(ceil(($margin + [$sram getHeight] + 6000) / 2160.0)) - $margin}]
set partition_y [expr {$margin + $strip}]
set die_height [expr {$partition_y + [$partition getHeight] + $band + $margin}]
set die_width [expr {432 * round($aspect * $die_height / 432)}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$die_width / 1e3}] [expr {$die_height / 1e3}]] \
  -core_area [list [expr {$margin / 1e3}] [expr {$margin / 1e3}] \
    [expr {($die_width - $margin) / 1e3}] [expr {($die_height - $margin) / 1e3}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITIONS
# One row, west to east by instance number, centred on the die. The rails on
# the row edges at a partition's north and south sides would lie half inside
# its footprint, so the grid script cuts them there, and the halo of one row
# height removes the rows whose cells would feed from those rails.
set pitch [expr {[$partition getWidth] + $channel}]
set row_width [expr {4 * [$partition getWidth] + 3 * $channel}]
set row_west [expr {432 * round(($die_width - $row_width) / 2.0 / 432)}]
foreach inst [$block getInsts] {
  if {[regexp {^u_group(\d)$} [$inst getName] -> group]} {
    $inst setOrient R0
    $inst setLocation [expr {$row_west + $group * $pitch}] $partition_y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst 0 270 0 270
  }
}

# SRAMS
# Both face west at the east end of the strip, u_bank1 against the core edge.
# The gap to u_bank0 holds u_bank1's port and read-data registers.
set gap 12960
set halo 2000
set core_east [expr {$die_width - $margin}]
foreach inst [$block getInsts] {
  if {[regexp {^u_linebuf\.u_bank(\d)\.u_macro$} [$inst getName] -> bank]} {
    set x [expr {$core_east - (2 - $bank) * [$sram getWidth] - (1 - $bank) * $gap}]
    $inst setOrient R0
    $inst setLocation [expr {$x - $x % 432}] 2160
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# TAPS
# Rows are cut at each macro's own halo.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 0 -halo_width_y 0

# DERIVATION
utl::report "Die [expr {$die_width / 1e3}] x [expr {$die_height / 1e3}] um,\
 [format %.3f [expr {double($die_width) / $die_height}]]:1"
utl::report "Height [expr {$margin / 1e3}] + [expr {$strip / 1e3}] strip\
 + [expr {[$partition getHeight] / 1e3}] partition + [expr {$band / 1e3}] band\
 + [expr {$margin / 1e3}] um"
utl::report "Row 4 x [expr {[$partition getWidth] / 1e3}] + 3 x [expr {$channel / 1e3}]\
 = [expr {$row_width / 1e3}] um from x = [expr {$row_west / 1e3}] um"
