name,figure,value
tf_engine,bench_combinations_per_kcycle,571.4
tf_engine,bench_latency_all_layer_cycles,30
tf_engine,bench_latency_guessed_cycles,35
tf_engine,bench_workload_end_ns,12243
tf_engine,bench_workload_start_ns,9446
tf_engine,cell_area_um2,4971.09
tf_engine,core_area_um2,18298
tf_engine,die_area_um2,18887
tf_engine,excepted_endpoints,0
tf_engine,exceptions,3
tf_engine,hold_slack_ns,0.013811
tf_engine,period_ns,0.8889
tf_engine,power_mw,39.3901
tf_engine,setup_slack_ns,0.029347
tf_engine,synth_cells,27754
tf_engine,timed_endpoints,28527
tf_engine,wire_length_um,315714
tf_engine_1250mhz,bench_combinations_per_kcycle,571.4
tf_engine_1250mhz,bench_latency_all_layer_cycles,31
tf_engine_1250mhz,bench_latency_guessed_cycles,36
tf_engine_1250mhz,bench_workload_end_ns,11916
tf_engine_1250mhz,bench_workload_start_ns,9396
tf_engine_1250mhz,cell_area_um2,5054.48
tf_engine_1250mhz,core_area_um2,18298
tf_engine_1250mhz,die_area_um2,18887
tf_engine_1250mhz,excepted_endpoints,0
tf_engine_1250mhz,exceptions,3
tf_engine_1250mhz,hold_slack_ns,0.014625
tf_engine_1250mhz,period_ns,0.8
tf_engine_1250mhz,power_mw,44.7909
tf_engine_1250mhz,setup_slack_ns,0.04279
tf_engine_1250mhz,synth_cells,28929
tf_engine_1250mhz,timed_endpoints,28537
tf_engine_1250mhz,wire_length_um,338003
tf_engine_eco,bench_combinations_per_kcycle,571.4
tf_engine_eco,bench_latency_all_layer_cycles,30
tf_engine_eco,bench_latency_guessed_cycles,35
tf_engine_eco,bench_workload_end_ns,12243
tf_engine_eco,bench_workload_start_ns,9446
tf_engine_eco,cell_area_um2,4971.09
tf_engine_eco,core_area_um2,18298
tf_engine_eco,die_area_um2,18887
tf_engine_eco,excepted_endpoints,0
tf_engine_eco,exceptions,3
tf_engine_eco,hold_slack_ns,0.013811
tf_engine_eco,period_ns,0.8889
tf_engine_eco,power_mw,39.393
tf_engine_eco,setup_slack_ns,0.029189
tf_engine_eco,synth_cells,27799
tf_engine_eco,timed_endpoints,28527
tf_engine_eco,wire_length_um,317193
tf_engine_sram256,bench_combinations_per_kcycle,571.4
tf_engine_sram256,bench_latency_all_layer_cycles,30
tf_engine_sram256,bench_latency_guessed_cycles,35
tf_engine_sram256,bench_workload_end_ns,12243
tf_engine_sram256,bench_workload_start_ns,9446
tf_engine_sram256,cell_area_um2,5074.85
tf_engine_sram256,core_area_um2,18298
tf_engine_sram256,die_area_um2,18887
tf_engine_sram256,excepted_endpoints,0
tf_engine_sram256,exceptions,3
tf_engine_sram256,hold_slack_ns,0.013909
tf_engine_sram256,period_ns,0.8889
tf_engine_sram256,power_mw,33.2853
tf_engine_sram256,setup_slack_ns,0.030955
tf_engine_sram256,synth_cells,28149
tf_engine_sram256,timed_endpoints,29011
tf_engine_sram256,wire_length_um,306160
tf_top,bench_combinations_per_kcycle,571.4
tf_top,bench_latency_all_layer_cycles,30
tf_top,bench_latency_guessed_cycles,35
tf_top,bench_workload_end_ns,12243
tf_top,bench_workload_start_ns,9446
tf_top,cell_area_um2,3818.05
tf_top,core_area_um2,181139
tf_top,die_area_um2,181139
tf_top,excepted_endpoints,12853
tf_top,exceptions,17
tf_top,hold_slack_ns,0.013583
tf_top,max_delays_ns,10.8889
tf_top,period_ns,0.8889
tf_top,power_mw,328.298
tf_top,setup_slack_ns,0.043357
tf_top,synth_cells,12453
tf_top,timed_endpoints,23783
tf_top,wire_length_um,803565
tf_top_1250mhz,bench_combinations_per_kcycle,571.4
tf_top_1250mhz,bench_latency_all_layer_cycles,31
tf_top_1250mhz,bench_latency_guessed_cycles,36
tf_top_1250mhz,bench_workload_end_ns,11916
tf_top_1250mhz,bench_workload_start_ns,9396
tf_top_1250mhz,cell_area_um2,4261.43
tf_top_1250mhz,core_area_um2,181139
tf_top_1250mhz,die_area_um2,181139
tf_top_1250mhz,excepted_endpoints,15622
tf_top_1250mhz,exceptions,17
tf_top_1250mhz,hold_slack_ns,0.010689
tf_top_1250mhz,max_delays_ns,10.8
tf_top_1250mhz,period_ns,0.8
tf_top_1250mhz,power_mw,375.334
tf_top_1250mhz,setup_slack_ns,0.013413
tf_top_1250mhz,synth_cells,14557
tf_top_1250mhz,timed_endpoints,28380
tf_top_1250mhz,wire_length_um,825139
tf_top_eco,bench_combinations_per_kcycle,571.4
tf_top_eco,bench_latency_all_layer_cycles,30
tf_top_eco,bench_latency_guessed_cycles,35
tf_top_eco,bench_workload_end_ns,12243
tf_top_eco,bench_workload_start_ns,9446
tf_top_eco,cell_area_um2,3818.05
tf_top_eco,core_area_um2,181139
tf_top_eco,die_area_um2,181139
tf_top_eco,excepted_endpoints,12853
tf_top_eco,exceptions,17
tf_top_eco,hold_slack_ns,0.013583
tf_top_eco,max_delays_ns,10.8889
tf_top_eco,period_ns,0.8889
tf_top_eco,power_mw,328.321
tf_top_eco,setup_slack_ns,0.042986
tf_top_eco,synth_cells,12453
tf_top_eco,timed_endpoints,23783
tf_top_eco,wire_length_um,803565
tf_top_sram256,bench_combinations_per_kcycle,571.4
tf_top_sram256,bench_latency_all_layer_cycles,30
tf_top_sram256,bench_latency_guessed_cycles,35
tf_top_sram256,bench_workload_end_ns,12243
tf_top_sram256,bench_workload_start_ns,9446
tf_top_sram256,cell_area_um2,3768.77
tf_top_sram256,core_area_um2,181139
tf_top_sram256,die_area_um2,181139
tf_top_sram256,excepted_endpoints,12853
tf_top_sram256,exceptions,17
tf_top_sram256,hold_slack_ns,0.009424
tf_top_sram256,max_delays_ns,10.8889
tf_top_sram256,period_ns,0.8889
tf_top_sram256,power_mw,278.435
tf_top_sram256,setup_slack_ns,0.039303
tf_top_sram256,synth_cells,12453
tf_top_sram256,timed_endpoints,23783
tf_top_sram256,wire_length_um,803444
tf_top_wide,bench_combinations_per_kcycle,571.4
tf_top_wide,bench_latency_all_layer_cycles,30
tf_top_wide,bench_latency_guessed_cycles,35
tf_top_wide,bench_workload_end_ns,12243
tf_top_wide,bench_workload_start_ns,9446
tf_top_wide,cell_area_um2,3841.71
tf_top_wide,core_area_um2,194117
tf_top_wide,die_area_um2,194117
tf_top_wide,excepted_endpoints,12853
tf_top_wide,exceptions,17
tf_top_wide,hold_slack_ns,0.009832
tf_top_wide,max_delays_ns,10.8889
tf_top_wide,period_ns,0.8889
tf_top_wide,power_mw,328.638
tf_top_wide,setup_slack_ns,0.074442
tf_top_wide,synth_cells,12453
tf_top_wide,timed_endpoints,23783
tf_top_wide,wire_length_um,734379
