name,figure,value
fpe_shard,bench_latency_cycles,13
fpe_shard,bench_lookups_per_cycle,4
fpe_shard,bench_window_end_ns,2853.4
fpe_shard,bench_window_start_ns,1603.4
fpe_shard,cell_area_um2,6091.67
fpe_shard,core_area_um2,15794.2
fpe_shard,die_area_um2,16342.7
fpe_shard,excepted_endpoints,0
fpe_shard,exceptions,4
fpe_shard,hold_slack_ns,0.002986
fpe_shard,period_ns,1.25
fpe_shard,power_mw,56.0276
fpe_shard,setup_slack_ns,0.023859
fpe_shard,synth_cells,38059
fpe_shard,timed_endpoints,29232
fpe_shard,wire_length_um,269126
fpe_shard_clear,bench_latency_cycles,13
fpe_shard_clear,bench_lookups_per_cycle,4
fpe_shard_clear,bench_window_end_ns,2853.4
fpe_shard_clear,bench_window_start_ns,1603.4
fpe_shard_clear,cell_area_um2,6443.47
fpe_shard_clear,core_area_um2,15794.2
fpe_shard_clear,die_area_um2,16342.7
fpe_shard_clear,excepted_endpoints,0
fpe_shard_clear,exceptions,4
fpe_shard_clear,hold_slack_ns,0.0037
fpe_shard_clear,period_ns,1.25
fpe_shard_clear,power_mw,56.1641
fpe_shard_clear,setup_slack_ns,0.022189
fpe_shard_clear,synth_cells,37562
fpe_shard_clear,timed_endpoints,29272
fpe_shard_clear,wire_length_um,274002
fpe_top,bench_latency_cycles,13
fpe_top,bench_lookups_per_cycle,4
fpe_top,bench_window_end_ns,2853.4
fpe_top,bench_window_start_ns,1603.4
fpe_top,cell_area_um2,4893.49
fpe_top,core_area_um2,260588
fpe_top,die_area_um2,262933
fpe_top,excepted_endpoints,324
fpe_top,exceptions,15
fpe_top,hold_slack_ns,0.004364
fpe_top,max_delays_ns,1.25
fpe_top,period_ns,1.25
fpe_top,power_mw,470.426
fpe_top,setup_slack_ns,0.009524
fpe_top,synth_cells,23490
fpe_top,timed_endpoints,25316
fpe_top,wire_length_um,682884
fpe_top_clear,bench_latency_cycles,13
fpe_top_clear,bench_lookups_per_cycle,4
fpe_top_clear,bench_window_end_ns,2853.4
fpe_top_clear,bench_window_start_ns,1603.4
fpe_top_clear,cell_area_um2,5466.38
fpe_top_clear,core_area_um2,260588
fpe_top_clear,die_area_um2,262933
fpe_top_clear,excepted_endpoints,330
fpe_top_clear,exceptions,15
fpe_top_clear,hold_slack_ns,0.009051
fpe_top_clear,max_delays_ns,1.25
fpe_top_clear,period_ns,1.25
fpe_top_clear,power_mw,471.939
fpe_top_clear,setup_slack_ns,0.055494
fpe_top_clear,synth_cells,23574
fpe_top_clear,timed_endpoints,25297
fpe_top_clear,wire_length_um,710711
fpe_top_eco,bench_latency_cycles,13
fpe_top_eco,bench_lookups_per_cycle,4
fpe_top_eco,bench_window_end_ns,2853.4
fpe_top_eco,bench_window_start_ns,1603.4
fpe_top_eco,cell_area_um2,4893.78
fpe_top_eco,core_area_um2,260588
fpe_top_eco,die_area_um2,262933
fpe_top_eco,excepted_endpoints,324
fpe_top_eco,exceptions,15
fpe_top_eco,hold_slack_ns,0.004079
fpe_top_eco,max_delays_ns,1.25
fpe_top_eco,period_ns,1.25
fpe_top_eco,power_mw,470.432
fpe_top_eco,setup_slack_ns,0.01899
fpe_top_eco,synth_cells,23490
fpe_top_eco,timed_endpoints,25316
fpe_top_eco,wire_length_um,679855
fpe_top_eco_clear,bench_latency_cycles,13
fpe_top_eco_clear,bench_lookups_per_cycle,4
fpe_top_eco_clear,bench_window_end_ns,2853.4
fpe_top_eco_clear,bench_window_start_ns,1603.4
fpe_top_eco_clear,cell_area_um2,5466.58
fpe_top_eco_clear,core_area_um2,260588
fpe_top_eco_clear,die_area_um2,262933
fpe_top_eco_clear,excepted_endpoints,330
fpe_top_eco_clear,exceptions,15
fpe_top_eco_clear,hold_slack_ns,0.009103
fpe_top_eco_clear,max_delays_ns,1.25
fpe_top_eco_clear,period_ns,1.25
fpe_top_eco_clear,power_mw,471.938
fpe_top_eco_clear,setup_slack_ns,0.041768
fpe_top_eco_clear,synth_cells,23574
fpe_top_eco_clear,timed_endpoints,25297
fpe_top_eco_clear,wire_length_um,707780
