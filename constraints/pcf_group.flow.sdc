create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CLOCK TREE
# 80 ps at SS at every pin of the tree keeps the register clock pins within
# sign-off's 60 ps at TT (specification, section Clock).
set_max_transition -clock_path 80 [all_clocks]

# scan_en and test_mode have no case analysis here, so the flow also times the scan paths and repairs their hold.

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM ships one typical view for every corner, so it takes 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample stream, north edge
set stream_in [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -max 500 $stream_in
set_input_delay {*}$outside -min -40 $stream_in
set_output_delay {*}$outside -max 500 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Read control and partial sums, south edge
set_input_delay {*}$outside -max 200 [get_ports fp_start]
set_input_delay {*}$outside -min -25 [get_ports fp_start]
set sums_out [get_ports {fp_avail ps_valid ps_data[*]}]
set_output_delay {*}$outside -max 200 $sums_out
set_output_delay {*}$outside -min 0 $sums_out

# Configuration, south edge
set config_in [get_ports {cfg_sel cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 200 $config_in
set_input_delay {*}$outside -min -25 $config_in
# The read data crosses the strip to the register port in the west, up to
# about 400 um from u_group3, and is captured there without a register
# beside the partition.
set_output_delay {*}$outside -max 500 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rdata[*]}]

# Reset register in the top, beside the south pins
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min -25 [get_ports rst_n]

# Test, south edge
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 570 $test_in
set_input_delay {*}$outside -min -40 $test_in
set_output_delay {*}$outside -max 570 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
