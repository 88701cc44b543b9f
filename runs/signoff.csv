name,figure,value
pcf_group,bench_cycles_per_point,8
pcf_group,bench_cycles_per_point_line256,8
pcf_group,bench_cycles_per_point_line8,8
pcf_group,cell_area_um2,4367.47
pcf_group,core_area_um2,12149.2
pcf_group,die_area_um2,12632.1
pcf_group,excepted_endpoints,0
pcf_group,exceptions,4
pcf_group,hold_slack_ns,0.010163
pcf_group,period_ns,0.943
pcf_group,power_mw,41.0096
pcf_group,setup_slack_ns,0.016612
pcf_group,synth_cells,30078
pcf_group,timed_endpoints,14422
pcf_group,wire_length_um,112397
pcf_group_eco,bench_cycles_per_point,8
pcf_group_eco,bench_cycles_per_point_line256,8
pcf_group_eco,bench_cycles_per_point_line8,8
pcf_group_eco,cell_area_um2,4439.39
pcf_group_eco,core_area_um2,12149.2
pcf_group_eco,die_area_um2,12632.1
pcf_group_eco,excepted_endpoints,0
pcf_group_eco,exceptions,4
pcf_group_eco,hold_slack_ns,0.010242
pcf_group_eco,period_ns,0.943
pcf_group_eco,power_mw,41.1721
pcf_group_eco,setup_slack_ns,0.00672
pcf_group_eco,synth_cells,30616
pcf_group_eco,timed_endpoints,14688
pcf_group_eco,wire_length_um,121401
pcf_top,bench_cycles_per_point,8
pcf_top,bench_cycles_per_point_line256,8
pcf_top,bench_cycles_per_point_line8,8
pcf_top,cell_area_um2,3936.13
pcf_top,core_area_um2,86448.7
pcf_top,die_area_um2,87997.5
pcf_top,excepted_endpoints,4
pcf_top,exceptions,8
pcf_top,hold_slack_ns,0.008028
pcf_top,max_delays_ns,0.943
pcf_top,period_ns,0.943
pcf_top,power_mw,182.933
pcf_top,setup_slack_ns,0.008884
pcf_top,synth_cells,19369
pcf_top,timed_endpoints,16174
pcf_top,wire_length_um,200074
pcf_top_eco,bench_cycles_per_point,8
pcf_top_eco,bench_cycles_per_point_line256,8
pcf_top_eco,bench_cycles_per_point_line8,8
pcf_top_eco,cell_area_um2,3936.13
pcf_top_eco,core_area_um2,86448.7
pcf_top_eco,die_area_um2,87997.5
pcf_top_eco,excepted_endpoints,4
pcf_top_eco,exceptions,8
pcf_top_eco,hold_slack_ns,0.008028
pcf_top_eco,max_delays_ns,0.943
pcf_top_eco,period_ns,0.943
pcf_top_eco,power_mw,183.583
pcf_top_eco,setup_slack_ns,0.008884
pcf_top_eco,synth_cells,19369
pcf_top_eco,timed_endpoints,16174
pcf_top_eco,wire_length_um,200074
