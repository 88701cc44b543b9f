# No endpoint may be unconstrained, no register unclocked and no loop left for
# the timer to cut.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    utl::error FLW 111 "check_setup is not clean."
  }
}

# Every supply pin must sit on its net, and each supply net must reach all of
# its instances.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::warn FLW 112 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net."
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 113 "$open supply pins are unconnected."
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
