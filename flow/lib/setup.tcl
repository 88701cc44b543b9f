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
# register clock plus the hold uncertainty, and as late as that clock plus
# the period, less the setup uncertainty and the top's share of the period,
# while its timing view gives the real clock-to-output of the routed block.
# Padded to the views alone, the top's registers under the partitions missed
# their hold budget by up to 14.2 ps at SS (top-signoff-2); timed to the views
# alone, the top's near-sum clock gates missed the output budget of ps_valid
# by up to 54.3 ps at SS (second closure run). A top therefore reads, for min
# and for max delays, copies of each partition view whose outputs change at
# their budget, from the partition's SDC (BUDGET_SDC). The max view's arcs
# beyond the clock latency are divided by the flow SDC's late cell derate,
# which would otherwise add 5% to them (about 36 ps; the trial without it
# read 57 ps more than the flat budget check); the min view keeps the early
# derate, which makes the top's hold padding about 8 ps more pessimistic than
# the budget. The written views keep the real arcs.
if {[info exists ::env(BUDGET_VIEWS)] && $::env(BUDGET_VIEWS) ne ""} {
  source $::env(SCRIPTS_DIR)/block_sdc.tcl
  set budget_sdc [read_block_sdc $::env(BUDGET_SDC)]
  set flow_sdc [read_block_sdc $::env(FLOW_SDC)]
  set output_max {}
  foreach entry [dict get $budget_sdc delays] {
    lassign $entry direction pattern side delay
    if {$direction eq "output" && $side eq "max"} {
      lappend output_max --output-max $pattern=$delay
    }
  }
  file mkdir $::env(BUILD_DIR)/budget
  foreach corner $::env(CORNERS) {
    foreach cell $::env(BUDGET_VIEWS) {
      set view [lsearch -inline $::env([string toupper $corner]_LIBS) *${cell}_$corner.lib]
      if {$view eq ""} {
        utl::error FLW 103 "No $corner view of $cell for its budget."
      }
      set prefix $::env(BUILD_DIR)/budget/${cell}_${corner}
      exec python3 $::env(SCRIPTS_DIR)/budget_view.py $view ${prefix}_budget.lib --side min \
        --uncertainty [dict get $budget_sdc uncertainty hold]
      read_liberty -corner $corner -min ${prefix}_budget.lib
      exec python3 $::env(SCRIPTS_DIR)/budget_view.py $view ${prefix}_budget_max.lib --side max \
        --uncertainty [dict get $budget_sdc uncertainty setup] --period [dict get $budget_sdc period] \
        --derate [dict get $flow_sdc derate late] {*}$output_max
      read_liberty -corner $corner -max ${prefix}_budget_max.lib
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
