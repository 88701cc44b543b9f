yosys -import

set top $::env(DESIGN_NAME)
set reports $::env(REPORTS)

# CELL LIBRARIES
foreach lib $::env(SLOW_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set lib_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

# ELABORATION
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top \
  {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
# The kit's FAx1/HAxp5 adder map is not used, because its ripple cells are slow
# at the slow corner. abc maps all arithmetic for delay instead.
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run :check

# REGISTER NAMES
# Flops are named after the bit that they drive while the hierarchy still
# stands. After flattening, a register bit otherwise takes the name of the port
# that it feeds in the next module.
splitnets
yosys rename -wire t:*DFF*
flatten
opt -purge

# TECHNOLOGY MAPPING
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt

# abc sizes every output for the platform's ABC_LOAD_IN_FF of 3.898 fF.
set constraints $::env(LOGS)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $::env(BUFFER) 0]"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/$::env(ABC_SCRIPT).script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(BUFFER)

# CHECKS AND NETLIST
tee -o $reports/synth_check.txt check
check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD_DIR)/synth.v
