name,figure,value
dcmp,bench_latency_cycles,8
dcmp,bench_lines_per_kcycle,500
dcmp,bench_pt_latency_cycles,2
dcmp,bench_workload_end_ns,36506
dcmp,bench_workload_start_ns,34305
dcmp,cell_area_um2,3701.18
dcmp,core_area_um2,16823.2
dcmp,die_area_um2,17396.1
dcmp,excepted_endpoints,308
dcmp,exceptions,8
dcmp,hold_slack_ns,0.008875
dcmp,max_delays_ns,0.943
dcmp,period_ns,0.943
dcmp,power_mw,128.991
dcmp,setup_slack_ns,0.088341
dcmp,synth_cells,16598
dcmp,timed_endpoints,23450
dcmp,wire_length_um,298682
dcmp_fast,bench_latency_cycles,8
dcmp_fast,bench_lines_per_kcycle,500
dcmp_fast,bench_pt_latency_cycles,2
dcmp_fast,bench_workload_end_ns,33161
dcmp_fast,bench_workload_start_ns,31133
dcmp_fast,cell_area_um2,3701.18
dcmp_fast,core_area_um2,16823.2
dcmp_fast,die_area_um2,17396.1
dcmp_fast,excepted_endpoints,308
dcmp_fast,exceptions,8
dcmp_fast,hold_slack_ns,0.008875
dcmp_fast,max_delays_ns,0.869
dcmp_fast,period_ns,0.869
dcmp_fast,power_mw,139.862
dcmp_fast,setup_slack_ns,0.014341
dcmp_fast,synth_cells,16598
dcmp_fast,timed_endpoints,23450
dcmp_fast,wire_length_um,298682
