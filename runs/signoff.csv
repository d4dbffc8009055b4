name,figure,value
tf_engine,bench_combinations_per_kcycle,571.4
tf_engine,bench_latency_all_layer_cycles,30
tf_engine,bench_latency_guessed_cycles,35
tf_engine,bench_workload_end_ns,12243
tf_engine,bench_workload_start_ns,9446
tf_engine,cell_area_um2,5160.49
tf_engine,core_area_um2,18298
tf_engine,die_area_um2,18887
tf_engine,excepted_endpoints,0
tf_engine,exceptions,4
tf_engine,hold_slack_ns,0.011699
tf_engine,period_ns,0.8889
tf_engine,power_mw,39.8694
tf_engine,setup_slack_ns,0.02415
tf_engine,synth_cells,27754
tf_engine,timed_endpoints,23048
tf_engine,wire_length_um,328418
tf_top,bench_combinations_per_kcycle,571.4
tf_top,bench_latency_all_layer_cycles,30
tf_top,bench_latency_guessed_cycles,35
tf_top,bench_workload_end_ns,12243
tf_top,bench_workload_start_ns,9446
tf_top,cell_area_um2,3959.77
tf_top,core_area_um2,181139
tf_top,die_area_um2,181139
tf_top,excepted_endpoints,376
tf_top,exceptions,16
tf_top,hold_slack_ns,0.008744
tf_top,max_delays_ns,0.8889
tf_top,period_ns,0.8889
tf_top,power_mw,332.287
tf_top,setup_slack_ns,0.009426
tf_top,synth_cells,12086
tf_top,timed_endpoints,19496
tf_top,wire_length_um,801421
