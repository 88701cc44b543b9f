# PARTITION OUTPUTS
# Each partition output was closed against a load of 4 fF, the set_load of the
# partition's constraints. Its timing view does not carry the drive of the
# partition's output buffer far enough, so the top's slew repair trusted
# 35 fF of wire behind a partition BUFx2 that flat timing read at 0.3225 ns
# against the 0.32 ns limit (third closure run, u_group0/cfg_rdata[14]).
# A partition output net whose placed span is longer than PORT_BUFFER_SPAN
# um, about 4 fF of wire, gets a top buffer at the pin, and the repair below
# then sizes and extends it against the top's real loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(PORT_BUFFER_SPAN) * $dbu}]
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= $span_limit} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no pin shape for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    # Just outside the partition's edge nearest the pin.
    set outline [$inst getBBox]
    set gaps [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
                   [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set step [expr {2 * $dbu}]
    switch $side {
      0 { set x [expr {[$outline xMin] - $step}] }
      1 { set x [expr {[$outline xMax] + $step}] }
      2 { set y [expr {[$outline yMin] - $step}] }
      3 { set y [expr {[$outline yMax] + $step}] }
    }
    set name [$inst getName]_[regsub -all {[^A-Za-z0-9]} [[$iterm getMTerm] getName] _]_far_buffer
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name $name \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr buffered
  }
}
utl::info FLW 305 "Buffered $buffered long partition output nets at their pins."
