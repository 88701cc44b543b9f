# A buffer tree for one wide net: the loads are cut into compact clusters of at
# most fanout pins, each cluster gets a buffer at its centre, and the buffers'
# inputs are clustered in turn until the driver sees few enough.
proc fanout_tree {net_name fanout buffer_cell prefix} {
  set net [sta::find_net $net_name]
  set level 0
  while {1} {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend loads [list $pin $x $y]
    }
    if {[llength $loads] <= $fanout} {
      break
    }
    set clusters [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set columns [expr {max(1, round(sqrt($clusters)))}]
    set loads [lsort -integer -index 1 $loads]
    set index 0
    for {set column 0} {$column < $columns} {incr column} {
      set strip [lrange $loads [expr {$column * [llength $loads] / $columns}] \
        [expr {($column + 1) * [llength $loads] / $columns - 1}]]
      set strip [lsort -integer -index 2 $strip]
      set groups [expr {([llength $strip] + $fanout - 1) / $fanout}]
      for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $strip [expr {$group * [llength $strip] / $groups}] \
          [expr {($group + 1) * [llength $strip] / $groups - 1}]]
        set pins {}
        set x 0
        set y 0
        foreach member $members {
          lassign $member pin member_x member_y
          lappend pins $pin
          incr x $member_x
          incr y $member_y
        }
        set count [llength $members]
        insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins \
          -location [list [expr {$x / $count / 1e3}] [expr {$y / $count / 1e3}]] \
          -buffer_name ${prefix}_${level}_$index -net_name ${prefix}_${level}_$index
        incr index
      }
    }
    incr level
  }
  return $level
}

