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
