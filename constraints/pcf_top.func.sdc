create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CLOCK TREE
# 80 ps at SS at every pin of the tree keeps the register clock pins within
# sign-off's 60 ps at TT (specification, section Clock).
set_max_transition -clock_path 80 [all_clocks]

# MODE
# Scan shift is off in functional mode, and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The line-buffer SRAMs ship one typical view for every corner, so they take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample streams, north edge
set streams_in [get_ports {in*_valid in*_data[*]}]
set_input_delay {*}$outside -max 377 $streams_in
set_input_delay {*}$outside -min 0 $streams_in
set_output_delay {*}$outside -max 377 [get_ports in*_ready]
set_output_delay {*}$outside -min 0 [get_ports in*_ready]

# Output records, east edge
set_input_delay {*}$outside -max 424 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set records_out [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$outside -max 424 $records_out
set_output_delay {*}$outside -min 0 $records_out

# Register port, south edge
set register_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 470 $register_in
set_input_delay {*}$outside -min 0 $register_in
set register_out [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -max 470 $register_out
set_output_delay {*}$outside -min 0 $register_out

# Test, south edge
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 300 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous to clk and feeds only the first stage of u_rst_sync. Its wire from the
# southwest pin is held to 943 ps so that an assertion reaches the synchroniser within one cycle.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]

# The synchroniser resolves any arrival of rst_n, so its hold check is removed.
set_false_path -hold -from [get_ports rst_n]
