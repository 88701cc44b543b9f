name,figure,value
pcf_group,bench_cycles_per_point,8
pcf_group,bench_cycles_per_point_line256,8
pcf_group,bench_cycles_per_point_line8,8
pcf_group,cell_area_um2,4463.01
pcf_group,core_area_um2,12149.2
pcf_group,die_area_um2,12632.1
pcf_group,excepted_endpoints,0
pcf_group,exceptions,4
pcf_group,hold_slack_ns,0.009897
pcf_group,period_ns,0.943
pcf_group,power_mw,43.2913
pcf_group,setup_slack_ns,0.013285
pcf_group,synth_cells,30078
pcf_group,timed_endpoints,14422
pcf_group,wire_length_um,115531
