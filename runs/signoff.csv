name,figure,value
pcf_group,bench_cycles_per_point,8
pcf_group,bench_cycles_per_point_line256,8
pcf_group,bench_cycles_per_point_line8,8
pcf_group,cell_area_um2,4364.45
pcf_group,core_area_um2,12149.2
pcf_group,die_area_um2,12632.1
pcf_group,excepted_endpoints,0
pcf_group,exceptions,4
pcf_group,hold_slack_ns,0.008789
pcf_group,period_ns,0.943
pcf_group,power_mw,40.9954
pcf_group,setup_slack_ns,0.018258
pcf_group,synth_cells,30078
pcf_group,timed_endpoints,14422
pcf_group,wire_length_um,111858
