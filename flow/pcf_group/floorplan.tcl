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
# SRAMs placed against it have their pins on M4 tracks. On that grid the
# height moves in steps of about two points of utilisation, so rounding the
# width and the height apart can miss the target by more than a point. Of the
# outlines near the ideal one, within 0.05 of the aspect, the flow takes the
# one whose starting utilisation is nearest the target.
set margin 1080
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set ideal_column [expr {round(sqrt($core_area * $aspect) / 4 / 432)}]
set ideal_top [expr {round(($margin + sqrt($core_area / $aspect)) / 2160)}]
set best ""
for {set columns [expr {$ideal_column - 2}]} {$columns <= $ideal_column + 2} {incr columns} {
  for {set rows [expr {$ideal_top - 2}]} {$rows <= $ideal_top + 2} {incr rows} {
    set width [expr {4 * 432 * $columns}]
    set height [expr {2160 * $rows - $margin}]
    set start [expr {($cell_area + $macro_area) / double($width) / $height}]
    if {abs(double($width) / $height - $aspect) > 0.05} {
      continue
    }
    set distance [expr {abs($start - $utilization)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [expr {432 * $columns}] [expr {2160 * $rows}] $start]
    }
  }
}
if {$best eq ""} {
  utl::error FLW 111 "No outline on the column and row grid lies within 0.05 of $aspect:1."
}
lassign $best distance column_width core_top start
set core_width [expr {4 * $column_width}]
utl::report "Core [expr {$core_width / 1e3}] x [expr {($core_top - $margin) / 1e3}] um at\
 [format %.1f [expr {100 * $start}]]% starting utilisation, from\
 [format %.0f [expr {$cell_area / 1e6}]] um2 of cells and [format %.0f [expr {$macro_area / 1e6}]] um2 of SRAMs"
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
# No rows are left within 2 um of an SRAM on its pin, south and north sides.
# The strip on the pin side stays open for the router's pin access and the
# hold buffers on the SRAM inputs. The rows east of an SRAM, on the side
# without pins, start under the M5 VSS strap nearest to the 2 um line (the
# grid's M5 pitch and first VSS strap, from pdn.tcl), so that the rail's
# first cells have a via within reach: a BUFx16f of the clock tree at a row
# start 2.5 um from the first VSS via dropped 0.536% on VSS against the 0.5%
# limit (group-signoff-6), through the thin M2 rail alone. The east keep-out
# lies between 1 um and 3.7 um. An instance halo has one extent for each
# axis, so the rows are cut here, ahead of the taps.
set keepout 2000
set min_east_keepout 1000
set strap_pitch 2700
set first_vss_strap [expr {$margin + 240}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The row start under the VSS strap nearest to the keep-out line east of x.
proc east_row_start {x} {
  global keepout min_east_keepout strap_pitch first_vss_strap margin site_width
  set best ""
  set index [expr {int(floor(double($x + $keepout - $first_vss_strap) / $strap_pitch))}]
  foreach step {0 1 2} {
    set strap [expr {$first_vss_strap + $strap_pitch * ($index + $step)}]
    set start [expr {$margin + $site_width * (($strap - $margin) / $site_width)}]
    set distance [expr {abs($start - $x - $keepout)}]
    if {$start - $x >= $min_east_keepout && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $start]
    }
  }
  lindex $best 1
}

# Each row that meets a keep-out is cut into the parts west and east of it.
proc cut_row {row west east} {
  global block site_width
  set box [$row getBBox]
  set site [$row getSite]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  set first [$box xMin]
  set last [$box xMax]
  odb::dbRow_destroy $row
  set west [expr {$first + $site_width * (($west - $first) / $site_width)}]
  set east [expr {$first + $site_width * int(ceil(double($east - $first) / $site_width))}]
  foreach {part from to} [list w $first $west e $east $last] {
    set sites [expr {($to - $from) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $from $y $orient HORIZONTAL $sites $site_width
    }
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set zone [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [east_row_start [$box xMax]] [expr {[$box yMax] + $keepout}]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] > [lindex $zone 1] && [$row_box yMin] < [lindex $zone 3]
        && [$row_box xMax] > [lindex $zone 0] && [$row_box xMin] < [lindex $zone 2]} {
      cut_row $row [lindex $zone 0] [lindex $zone 2]
    }
  }
}

# TAPS
# The rows are already cut, so the taps add no keep-out of their own.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 0 -halo_width_y 0
