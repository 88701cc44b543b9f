name,figure,value
pcf_group,bench_cycles_per_point,8
pcf_group,bench_cycles_per_point_line256,8
pcf_group,bench_cycles_per_point_line8,8
pcf_group,cell_area_um2,3377.28
pcf_group,core_area_um2,10311
pcf_group,die_area_um2,10756.5
pcf_group,excepted_endpoints,0
pcf_group,exceptions,4
pcf_group,hold_slack_ns,0.01657
pcf_group,logic_power_mw,12.5121
pcf_group,period_ns,0.943
pcf_group,power_mw,34.5275
pcf_group,setup_slack_ns,0.022658
pcf_group,synth_cells,28200
pcf_group,timed_endpoints,13782
pcf_group,wire_length_um,90607.8
pcf_group_eco,bench_cycles_per_point,8
pcf_group_eco,bench_cycles_per_point_line256,8
pcf_group_eco,bench_cycles_per_point_line8,8
pcf_group_eco,cell_area_um2,3444.74
pcf_group_eco,core_area_um2,10311
pcf_group_eco,die_area_um2,10756.5
pcf_group_eco,excepted_endpoints,0
pcf_group_eco,exceptions,4
pcf_group_eco,hold_slack_ns,0.014122
pcf_group_eco,logic_power_mw,12.621
pcf_group_eco,period_ns,0.943
pcf_group_eco,power_mw,34.6425
pcf_group_eco,setup_slack_ns,0.002951
pcf_group_eco,synth_cells,28528
pcf_group_eco,timed_endpoints,14048
pcf_group_eco,wire_length_um,98308.1
pcf_top,bench_cycles_per_point,8
pcf_top,bench_cycles_per_point_line256,8
pcf_top,bench_cycles_per_point_line8,8
pcf_top,cell_area_um2,3670.46
pcf_top,core_area_um2,77077.3
pcf_top,die_area_um2,78540.4
pcf_top,excepted_endpoints,4
pcf_top,exceptions,8
pcf_top,hold_slack_ns,0.008564
pcf_top,logic_power_mw,4.46807
pcf_top,max_delays_ns,0.943
pcf_top,period_ns,0.943
pcf_top,power_mw,153.55
pcf_top,setup_slack_ns,0.010304
pcf_top,synth_cells,19369
pcf_top,timed_endpoints,16174
pcf_top,wire_length_um,191248
pcf_top_eco,bench_cycles_per_point,8
pcf_top_eco,bench_cycles_per_point_line256,8
pcf_top_eco,bench_cycles_per_point_line8,8
pcf_top_eco,cell_area_um2,3670.46
pcf_top_eco,core_area_um2,77077.3
pcf_top_eco,die_area_um2,78540.4
pcf_top_eco,excepted_endpoints,4
pcf_top_eco,exceptions,8
pcf_top_eco,hold_slack_ns,0.008564
pcf_top_eco,logic_power_mw,4.46854
pcf_top_eco,max_delays_ns,0.943
pcf_top_eco,period_ns,0.943
pcf_top_eco,power_mw,154.011
pcf_top_eco,setup_slack_ns,0.010304
pcf_top_eco,synth_cells,19369
pcf_top_eco,timed_endpoints,16174
pcf_top_eco,wire_length_um,191248
