# ROUTED CLOCK GATE SLEW
# The tree stage builds to the placement estimate with a margin
# (CLOCK_SLEW_MARGIN), and on the eleventh closure run's top the routed wires
# of one gate's net (u_coh.gen_gate[4], loads 64 um west and 28 um east) read
# 21% over the estimate: 81.7 ps at SS at gclkbuf_72/A against the 80 ps limit
# of the constraints. Buffers on such a net would move its registers by a
# buffer's delay after the trim, where the next size of gate moved that pin by
# 2.7 ps and its slew to 64.9 ps on the same parasitics. So, on the extracted
# layout, every clock gate whose own net reads over the limit less
# ECO_CLOCK_SLEW_MARGIN (%) at any corner loaded takes the next size in
# GATE_SIZES that has a simulation model (ICGx2, ICGx5, ICGx6p67DC), in its
# own threshold flavour. Returns the gates resized.
proc repair_clock_gate_slew {} {
  source $::env(SCRIPTS_DIR)/block_sdc.tcl
  set limit [dict get [read_block_sdc $::env(FLOW_SDC)] clock_slew]
  if {$limit eq ""} {
    utl::error FLW 105 "$::env(FLOW_SDC) sets no transition limit on the clock tree."
  }
  set target [expr {$limit / (1.0 + $::env(ECO_CLOCK_SLEW_MARGIN) / 100.0)}]
  set sizes {x2 x5 x6p67DC}
  sta::worst_slack_cmd max
  set resized {}
  set worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG(\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    set slew 0.0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set value [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        if {![string is double -strict $value]} {
          utl::error FLW 106 "No slew at a load of [$inst getName]."
        }
        set slew [expr {max($slew, $value)}]
      }
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $target} {
      continue
    }
    set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
    if {$next eq ""} {
      utl::warn FLW 107 [format "%s reads %.1f ps on its net and has no larger size." [$inst getName] $slew]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ICG${next}_ASAP7_75t_$flavour]
    lappend resized $inst
    utl::info FLW 108 [format "%s read %.1f ps on its net over %.1f ps, now ICG%s." [$inst getName] $slew $target $next]
  }
  utl::info FLW 109 [format "%d clock gates resized for slew; the worst gate net read %.1f ps, target %.1f ps." \
    [llength $resized] $worst $target]
  return $resized
}
