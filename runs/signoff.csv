name,figure,value
balsamroot,bench_cycles,5183
balsamroot,bench_read_bits_per_cycle,640
balsamroot,bench_workload_window_end_ns,3846
balsamroot,bench_workload_window_start_ns,1942
balsamroot,cell_area_um2,16027.1
balsamroot,core_area_um2,64962.6
balsamroot,die_area_um2,68073.4
balsamroot,excepted_endpoints,5880
balsamroot,exceptions,14
balsamroot,hold_slack_ns,0.009601
balsamroot,max_delays_ns,0.6
balsamroot,period_ns,0.952
balsamroot,power_mw,160.124
balsamroot,setup_slack_ns,0.07527
balsamroot,synth_cells,74614
balsamroot,timed_endpoints,98529
balsamroot,wire_length_um,928311
