# OUTLINE
set block [ord::get_db_block]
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

# Sizes are in database units (nm). The four lane columns are multiples of
# 432 nm, which holds whole sites and M5 tracks. The core's top edge lies on a
# multiple of 2160 nm, a whole number of rows and of M4 tracks, so that the
# SRAMs placed against it have their pins on M4 tracks.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set margin 1080
set column_width [expr {432 * round(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / 4 / 432)}]
set core_width [expr {4 * $column_width}]
set core_top [expr {2160 * round(($margin + $core_area / $core_width) / 2160)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_top + $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$die_width / 1e3}] [expr {$die_height / 1e3}]] \
  -core_area [list [expr {$margin / 1e3}] [expr {$margin / 1e3}] \
    [expr {($margin + $core_width) / 1e3}] [expr {$core_top / 1e3}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAMS
# Each lane's SRAM stands at the north end of its column, flush with the core's
# north edge and the column's east side. In R0 its pins face west, onto the
# strip that holds the lane's write path and read-data register.
foreach inst [$block getInsts] {
  if {![regexp {^gen_lane\\?\[(\d+)\\?\]\.u_sram\.u_macro$} [$inst getName] -> lane]} {
    continue
  }
  set master [$inst getMaster]
  set x [expr {$margin + ($lane + 1) * $column_width - [$master getWidth]}]
  set x [expr {$x - ($x - $margin) % 54}]
  $inst setOrient R0
  $inst setLocation $x [expr {$core_top - [$master getHeight]}]
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# No rows are left within 2 um of an SRAM. The strip on the pin side stays
# open for the router's pin access and the hold buffers on the SRAM inputs.
set keepout 2.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round($keepout * 1e3)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $keepout -halo_width_y $keepout
