# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / 1e3}]
set core_south [expr {[$core yMin] / 1e3}]

# The partitions share one row, so the first of them sets the M8 phase.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcf_group"} {
    set group_south [expr {[lindex [$inst getLocation] 1] / 1e3}]
    break
  }
}

# CORE GRID
# Rails on M1 and M2, and straps on M5 and M6 where there is no partition.
# M7 to M9 cover the core, except M7 over the partitions, which their own
# grid draws.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8 follows the partitions' M6 pin pairs (VSS at 1.593 um, VDD at 1.977 um,
# every 5.4 um), with a VSS strap 1.35 um below each pair's centre and a VDD
# strap 1.35 um above it. The M7 run from either pin up to its strap is then
# a few tenths of a micron. 1.7 um is the widest strap that keeps the 1.0 um
# wide-metal spacing at this pitch.
set pair_offset [expr {fmod($group_south + 1.785 - 1.35 - $core_south, 5.4)}]
if {$pair_offset < 0.85} { set pair_offset [expr {$pair_offset + 5.4}] }
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset $pair_offset \
  -starts_with GROUND

# The power bumps are modelled as 16 um pads on a 25 um column pitch, VDD and
# VSS in turn, with VDD columns at x = 25 + 50i um. Every pad has three straps
# of its net under it, 4 um apart, and those at 4 um either side of its centre
# carry the feed points. Two straps of each net run between the pads.
# pdngen drops a strap that stands 2 um or less from one of another command,
# so the straps between the pads are 4.25 um apart, and the one at a pad's
# centre is 1.9 um wide.
set m9_straps {
  VDD -4.0 2.0  VDD 0.0 1.9  VDD 4.0 2.0  VSS 8.25 2.0  VDD 12.5 2.0  VSS 16.75 2.0
  VSS 21.0 2.0  VSS 25.0 1.9  VSS 29.0 2.0  VDD 33.25 2.0  VSS 37.5 2.0  VDD 41.75 2.0
}
foreach {net position width} $m9_straps {
  set offset [expr {fmod(25.0 + $position - $core_west + 50.0, 50.0)}]
  if {$offset < 1.0} { set offset [expr {$offset + 50.0}] }
  add_pdn_stripe -grid core -layer M9 -width $width -pitch 50.0 -offset $offset -nets $net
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
# Each partition shows its supply as M6 straps, which M7 straps cross. The
# sign-off drop analysis feeds each M6 pin at its middle, so a VDD and a VSS
# strap stand 0.36 um either side of the partition's middle, and the other
# pairs follow at the core's 10.8 um pitch. The offset is to a strap's centre
# from the partition's origin. The abstract's obstructions stop 1.08 um short
# of the east and west edges, and the halo keeps the top's M5 and M6 straps
# out of that margin.
set partition_width [expr {[[[ord::get_db] findMaster pcf_group] getWidth] / 1e3}]
set partition_offset [expr {fmod($partition_width / 2 - 0.36, 10.8)}]
define_pdn_grid -name partition -voltage_domains CORE -macro -cells pcf_group -orient R0 \
  -halo {1.08 0 1.08 0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.176 -pitch 10.8 \
  -offset $partition_offset -starts_with POWER
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

pdngen

# RAILS AT THE PARTITIONS
# The rails on the rows' edges at a partition's north and south sides are half
# inside its footprint, where they short to its own metal. They are cut back
# to the footprint's east and west edges. pdngen joins M1 and M2 by one via
# array along the whole rail, so each piece gets an array of its own. Cells in
# the rows along those sides reach the cut rail only through their own M1, so
# those rows must hold only fill and taps.
set footprints {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcf_group"} { lappend footprints [$inst getBBox] }
}
set count 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set via NULL
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] ni {M1 M2 M3 M4 M5}} continue
      set inside {}
      foreach footprint $footprints {
        if {[$box xMax] > [$footprint xMin] && [$box xMin] < [$footprint xMax] &&
            [$box yMax] > [$footprint yMin] && [$box yMin] < [$footprint yMax]} {
          lappend inside [list [$footprint xMin] [$footprint xMax]]
        }
      }
      if {$inside eq ""} continue
      set pieces {}
      set start [$box xMin]
      foreach span [lsort -integer -index 0 $inside] {
        if {[lindex $span 0] > $start} { lappend pieces [list $start [lindex $span 0]] }
        set start [lindex $span 1]
      }
      if {[$box xMax] > $start} { lappend pieces [list $start [$box xMax]] }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach piece $pieces {
        lassign $piece west east
        if {$via eq "NULL"} {
          odb::dbSBox_create $swire $layer $west [$box yMin] $east [$box yMax] FOLLOWPIN
        } elseif {[$layer getName] eq "M1"} {
          set params [$via getViaParams]
          set cut [$params getXCutSize]
          set cut_pitch [expr {$cut + [$params getXCutSpacing]}]
          set columns [expr {($east - $west - 2 * [$params getXBottomEnclosure] - $cut) / $cut_pitch + 1}]
          if {$columns < 1} continue
          $params setNumCutCols $columns
          set piece_via [odb::dbVia_create $block "[$via getName]_piece[incr count]"]
          $piece_via setViaGenerateRule [$via getViaGenerateRule]
          $piece_via setViaParams $params
          odb::dbSBox_create $swire $piece_via [expr {($west + $east) / 2}] $y FOLLOWPIN
        }
      }
      odb::dbSBox_destroy $box
    }
  }
}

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
