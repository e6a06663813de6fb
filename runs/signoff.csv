name,figure,value
dcmp,bench_latency_cycles,8
dcmp,bench_lines_per_kcycle,500
dcmp,bench_pt_latency_cycles,2
dcmp,bench_workload_end_ns,36506
dcmp,bench_workload_start_ns,34305
dcmp,cell_area_um2,3551.8
dcmp,core_area_um2,16823.2
dcmp,die_area_um2,17396.1
dcmp,excepted_endpoints,308
dcmp,exceptions,8
dcmp,hold_slack_ns,0.006354
dcmp,max_delays_ns,0.943
dcmp,period_ns,0.943
dcmp,power_mw,128.073
dcmp,setup_slack_ns,0.028062
dcmp,synth_cells,16397
dcmp,timed_endpoints,22968
dcmp,wire_length_um,292858
