name,figure,value
balsamroot,bench_cycles,4138
balsamroot,bench_read_bits_per_cycle,640
balsamroot,bench_workload_window_end_ns,3655
balsamroot,bench_workload_window_start_ns,1942
balsamroot,cell_area_um2,17552
balsamroot,core_area_um2,65077.8
balsamroot,die_area_um2,68193.3
balsamroot,excepted_endpoints,61258
balsamroot,exceptions,18
balsamroot,hold_slack_ns,0.008723
balsamroot,max_delays_ns,0.6
balsamroot,period_ns,0.952
balsamroot,power_mw,164.568
balsamroot,setup_slack_ns,0.060916
balsamroot,synth_cells,85887
balsamroot,timed_endpoints,106380
balsamroot,wire_length_um,1.30585e+06
balsamroot_eco,bench_cycles,5183
balsamroot_eco,bench_read_bits_per_cycle,640
balsamroot_eco,bench_workload_window_end_ns,3846
balsamroot_eco,bench_workload_window_start_ns,1942
balsamroot_eco,cell_area_um2,18090.6
balsamroot_eco,core_area_um2,65077.8
balsamroot_eco,die_area_um2,68193.3
balsamroot_eco,excepted_endpoints,8440
balsamroot_eco,exceptions,14
balsamroot_eco,hold_slack_ns,0.011148
balsamroot_eco,max_delays_ns,0.6
balsamroot_eco,period_ns,0.952
balsamroot_eco,power_mw,170.033
balsamroot_eco,setup_slack_ns,0.095226
balsamroot_eco,synth_cells,86505
balsamroot_eco,timed_endpoints,106057
balsamroot_eco,wire_length_um,1.24712e+06
