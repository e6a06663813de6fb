name,figure,value
dcmp,bench_latency_cycles,8
dcmp,bench_lines_per_kcycle,500
dcmp,bench_pt_latency_cycles,2
dcmp,bench_workload_end_ns,36506
dcmp,bench_workload_start_ns,34305
dcmp,cell_area_um2,3745.97
dcmp,core_area_um2,16823.2
dcmp,die_area_um2,17396.1
dcmp,excepted_endpoints,308
dcmp,exceptions,8
dcmp,hold_slack_ns,0.007324
dcmp,max_delays_ns,0.943
dcmp,period_ns,0.943
dcmp,power_mw,129.428
dcmp,setup_slack_ns,0.092324
dcmp,synth_cells,16598
dcmp,timed_endpoints,23604
dcmp,wire_length_um,323567
dcmp_eco,bench_latency_cycles,8
dcmp_eco,bench_lines_per_kcycle,500
dcmp_eco,bench_pt_latency_cycles,2
dcmp_eco,bench_workload_end_ns,36506
dcmp_eco,bench_workload_start_ns,34305
dcmp_eco,cell_area_um2,3745.97
dcmp_eco,core_area_um2,16823.2
dcmp_eco,die_area_um2,17396.1
dcmp_eco,excepted_endpoints,308
dcmp_eco,exceptions,8
dcmp_eco,hold_slack_ns,0.007324
dcmp_eco,max_delays_ns,0.943
dcmp_eco,period_ns,0.943
dcmp_eco,power_mw,129.428
dcmp_eco,setup_slack_ns,0.092324
dcmp_eco,synth_cells,17041
dcmp_eco,timed_endpoints,23606
dcmp_eco,wire_length_um,323638
dcmp_eco_fast,bench_latency_cycles,8
dcmp_eco_fast,bench_lines_per_kcycle,500
dcmp_eco_fast,bench_pt_latency_cycles,2
dcmp_eco_fast,bench_workload_end_ns,33161
dcmp_eco_fast,bench_workload_start_ns,31133
dcmp_eco_fast,cell_area_um2,3745.97
dcmp_eco_fast,core_area_um2,16823.2
dcmp_eco_fast,die_area_um2,17396.1
dcmp_eco_fast,excepted_endpoints,308
dcmp_eco_fast,exceptions,8
dcmp_eco_fast,hold_slack_ns,0.007324
dcmp_eco_fast,max_delays_ns,0.869
dcmp_eco_fast,period_ns,0.869
dcmp_eco_fast,power_mw,140.336
dcmp_eco_fast,setup_slack_ns,0.018324
dcmp_eco_fast,synth_cells,17041
dcmp_eco_fast,timed_endpoints,23606
dcmp_eco_fast,wire_length_um,323638
dcmp_fast,bench_latency_cycles,8
dcmp_fast,bench_lines_per_kcycle,500
dcmp_fast,bench_pt_latency_cycles,2
dcmp_fast,bench_workload_end_ns,33161
dcmp_fast,bench_workload_start_ns,31133
dcmp_fast,cell_area_um2,3745.97
dcmp_fast,core_area_um2,16823.2
dcmp_fast,die_area_um2,17396.1
dcmp_fast,excepted_endpoints,308
dcmp_fast,exceptions,8
dcmp_fast,hold_slack_ns,0.007324
dcmp_fast,max_delays_ns,0.869
dcmp_fast,period_ns,0.869
dcmp_fast,power_mw,140.335
dcmp_fast,setup_slack_ns,0.018324
dcmp_fast,synth_cells,16598
dcmp_fast,timed_endpoints,23604
dcmp_fast,wire_length_um,323567
dcmp_narrow,bench_latency_cycles,8
dcmp_narrow,bench_lines_per_kcycle,500
dcmp_narrow,bench_pt_latency_cycles,2
dcmp_narrow,bench_workload_end_ns,36506
dcmp_narrow,bench_workload_start_ns,34305
dcmp_narrow,cell_area_um2,3649.9
dcmp_narrow,core_area_um2,15106.5
dcmp_narrow,die_area_um2,15645.6
dcmp_narrow,excepted_endpoints,308
dcmp_narrow,exceptions,8
dcmp_narrow,hold_slack_ns,0.008167
dcmp_narrow,max_delays_ns,0.943
dcmp_narrow,period_ns,0.943
dcmp_narrow,power_mw,128.243
dcmp_narrow,setup_slack_ns,0.091773
dcmp_narrow,synth_cells,17041
dcmp_narrow,timed_endpoints,23602
dcmp_narrow,wire_length_um,316755
dcmp_narrow_fast,bench_latency_cycles,8
dcmp_narrow_fast,bench_lines_per_kcycle,500
dcmp_narrow_fast,bench_pt_latency_cycles,2
dcmp_narrow_fast,bench_workload_end_ns,33161
dcmp_narrow_fast,bench_workload_start_ns,31133
dcmp_narrow_fast,cell_area_um2,3649.9
dcmp_narrow_fast,core_area_um2,15106.5
dcmp_narrow_fast,die_area_um2,15645.6
dcmp_narrow_fast,excepted_endpoints,308
dcmp_narrow_fast,exceptions,8
dcmp_narrow_fast,hold_slack_ns,0.008167
dcmp_narrow_fast,max_delays_ns,0.869
dcmp_narrow_fast,period_ns,0.869
dcmp_narrow_fast,power_mw,139.048
dcmp_narrow_fast,setup_slack_ns,0.017773
dcmp_narrow_fast,synth_cells,17041
dcmp_narrow_fast,timed_endpoints,23602
dcmp_narrow_fast,wire_length_um,316755
dcmp_parity,bench_latency_cycles,8
dcmp_parity,bench_lines_per_kcycle,500
dcmp_parity,bench_pt_latency_cycles,2
dcmp_parity,bench_workload_end_ns,36506
dcmp_parity,bench_workload_start_ns,34305
dcmp_parity,cell_area_um2,3866.32
dcmp_parity,core_area_um2,16823.2
dcmp_parity,die_area_um2,17396.1
dcmp_parity,excepted_endpoints,308
dcmp_parity,exceptions,8
dcmp_parity,hold_slack_ns,0.011866
dcmp_parity,max_delays_ns,0.943
dcmp_parity,period_ns,0.943
dcmp_parity,power_mw,131.288
dcmp_parity,setup_slack_ns,0.092384
dcmp_parity,synth_cells,17976
dcmp_parity,timed_endpoints,24444
dcmp_parity,wire_length_um,331836
dcmp_parity_fast,bench_latency_cycles,8
dcmp_parity_fast,bench_lines_per_kcycle,500
dcmp_parity_fast,bench_pt_latency_cycles,2
dcmp_parity_fast,bench_workload_end_ns,33161
dcmp_parity_fast,bench_workload_start_ns,31133
dcmp_parity_fast,cell_area_um2,3866.32
dcmp_parity_fast,core_area_um2,16823.2
dcmp_parity_fast,die_area_um2,17396.1
dcmp_parity_fast,excepted_endpoints,308
dcmp_parity_fast,exceptions,8
dcmp_parity_fast,hold_slack_ns,0.011866
dcmp_parity_fast,max_delays_ns,0.869
dcmp_parity_fast,period_ns,0.869
dcmp_parity_fast,power_mw,142.19
dcmp_parity_fast,setup_slack_ns,0.018384
dcmp_parity_fast,synth_cells,17976
dcmp_parity_fast,timed_endpoints,24444
dcmp_parity_fast,wire_length_um,331836
