set_thread_count $::env(NUM_THREADS)

# LIBERTY
# Sessions that write a view or report a corner load that corner alone. With
# several loaded, every view takes the slow clock-to-output.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
suppress_message STA 1212

# BUDGET VIEWS
# A partition's port budget lets its outputs change as early as its mean
# register clock plus the hold uncertainty, while its timing view gives the
# later clock-to-output of the routed block. Padded to the views alone, the
# top's registers under the partitions missed their hold budget by up to
# 14.2 ps at SS (top-signoff-2). A top therefore reads, for min delays only,
# a copy of each partition view whose outputs change at the budget. Setup
# and the written views keep the real arcs.
if {[info exists ::env(BUDGET_VIEWS)] && $::env(BUDGET_VIEWS) ne ""} {
  file mkdir $::env(BUILD_DIR)/budget
  foreach corner $::env(CORNERS) {
    foreach cell $::env(BUDGET_VIEWS) {
      set view [lsearch -inline $::env([string toupper $corner]_LIBS) *${cell}_$corner.lib]
      if {$view eq ""} {
        utl::error FLW 103 "No $corner view of $cell for its budget."
      }
      set budget $::env(BUILD_DIR)/budget/${cell}_${corner}_budget.lib
      exec python3 $::env(SCRIPTS_DIR)/budget_view.py $view $budget \
        --uncertainty $::env(BUDGET_HOLD_UNCERTAINTY)
      read_liberty -corner $corner -min $budget
    }
  }
}

# Every warning while reading the constraints (an object that matches
# nothing, above all) stops the run.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $log message]} {
    utl::error FLW 101 "$sdc: $message"
  }
}

proc prepare_block {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# A block may add steps to a stage in a file of its own.
proc source_block_step {name} {
  set file $::env(BLOCK_DIR)/$name
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# EXTRACTION
# The kit has one set of extraction rules, so every corner reads the same
# SPEF, as sign-off does. Extraction drops the router's patches from the
# wires in the session, so a stage writes its database first.
proc extract_corners {spef} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
