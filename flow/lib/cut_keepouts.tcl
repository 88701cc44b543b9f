# The V1 cuts of an instance's pins, in database units.
proc pin_cuts {inst} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set cuts {}
  foreach box [master_pin_cuts $master] {
    lassign $box x1 y1 x2 y2
    switch $orient {
      R0 { }
      MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
      MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
      R180 {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      default { utl::error FLW 806 "[$inst getName] has orientation $orient." }
    }
    lappend cuts [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
  }
  return $cuts
}

# The V1 cuts in a master's pins, read once for each master.
proc master_pin_cuts {master} {
  global master_cuts
  set name [$master getName]
  if {![info exists master_cuts($name)]} {
    set master_cuts($name) {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
            lappend master_cuts($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  return $master_cuts($name)
}

# PIN CUT KEEP-OUTS
# The router keeps no corner spacing between its own V1 cuts and those that a
# cell carries in a pin (the clock gates' CLK, the scan flops' D, SE and SI),
# and it has dropped a cut on a clock gate's CLK finger 20.6 nm corner to
# corner from the pin's own cut. The ASAP7 DRC runset, section V1, asks 23 nm
# between cuts with M2 end-caps (V1.S.2), which every router via has. Its
# 27 nm for a cut without an end-cap (V1.S.4) is broken by stock blocks too
# and is not covered. Each pin cut gets a V1 obstruction 23 nm wider on every
# side while the router runs, so the router reaches the pin on its M2 or on
# M1 farther out. The obstructions must be removed before the database is
# written, so that no later stage or check reads them.
proc add_pin_cut_keepouts {} {
  set block [ord::get_db_block]
  set reach [expr {round(0.023 * [$block getDbUnitsPerMicron])}]
  set layer [[$block getTech] findLayer V1]
  set obstructions {}
  set cells 0
  foreach inst [$block getInsts] {
    set cuts [pin_cuts $inst]
    if {![llength $cuts]} {
      continue
    }
    incr cells
    foreach cut $cuts {
      lassign $cut x1 y1 x2 y2
      lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x1 - $reach}] \
        [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    }
  }
  utl::info FLW 411 "[llength $obstructions] V1 keep-outs at the pin cuts of $cells cells."
  return $obstructions
}

proc remove_keepouts {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 412 "[llength $obstructions] V1 keep-outs removed."
}
