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
