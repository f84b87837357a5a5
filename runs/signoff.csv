name,figure,value
esterhazy_cmp,bench_deep_slot_bytes_per_kcycle,3971
esterhazy_cmp,bench_fast_slots_bytes_per_kcycle,39637
esterhazy_cmp,bench_input_bytes_per_kcycle,47087
esterhazy_cmp,cell_area_um2,14278.9
esterhazy_cmp,core_area_um2,209762
esterhazy_cmp,die_area_um2,211839
esterhazy_cmp,excepted_endpoints,27504
esterhazy_cmp,exceptions,8
esterhazy_cmp,hold_slack_ns,0.006954
esterhazy_cmp,max_delays_ns,10.8
esterhazy_cmp,period_ns,0.8
esterhazy_cmp,power_mw,839.086
esterhazy_cmp,setup_slack_ns,0.016874
esterhazy_cmp,synth_cells,51493
esterhazy_cmp,timed_endpoints,81930
esterhazy_cmp,wire_length_um,1.09326e+06
esterhazy_cmp-margin,bench_deep_slot_bytes_per_kcycle,3971
esterhazy_cmp-margin,bench_fast_slots_bytes_per_kcycle,39637
esterhazy_cmp-margin,bench_input_bytes_per_kcycle,47087
esterhazy_cmp-margin,cell_area_um2,14323.9
esterhazy_cmp-margin,core_area_um2,209762
esterhazy_cmp-margin,die_area_um2,211839
esterhazy_cmp-margin,eco_cells_pct,0.868774
esterhazy_cmp-margin,excepted_endpoints,27518
esterhazy_cmp-margin,exceptions,8
esterhazy_cmp-margin,hold_slack_ns,0.007288
esterhazy_cmp-margin,max_delays_ns,10.8
esterhazy_cmp-margin,period_ns,0.8
esterhazy_cmp-margin,power_mw,839.579
esterhazy_cmp-margin,setup_slack_ns,0.016899
esterhazy_cmp-margin,synth_cells,51402
esterhazy_cmp-margin,timed_endpoints,81972
esterhazy_cmp-margin,wire_length_um,1.10215e+06
lz4_engine,bench_block_cycles,527
lz4_engine,bench_deep_block_cycles,1040
lz4_engine,cell_area_um2,9686.63
lz4_engine,core_area_um2,24934.8
lz4_engine,die_area_um2,25630.9
lz4_engine,excepted_endpoints,11783
lz4_engine,exceptions,2
lz4_engine,hold_slack_ns,0.006131
lz4_engine,period_ns,0.8
lz4_engine,power_mw,134.75
lz4_engine,setup_slack_ns,0.022283
lz4_engine,synth_cells,53196
lz4_engine,timed_endpoints,39247
lz4_engine,wire_length_um,562149
lz4_engine-margin,bench_block_cycles,527
lz4_engine-margin,bench_deep_block_cycles,1040
lz4_engine-margin,cell_area_um2,9710
lz4_engine-margin,core_area_um2,24934.8
lz4_engine-margin,die_area_um2,25630.9
lz4_engine-margin,eco_cells_pct,0.41209
lz4_engine-margin,excepted_endpoints,11797
lz4_engine-margin,exceptions,2
lz4_engine-margin,hold_slack_ns,0.006131
lz4_engine-margin,period_ns,0.8
lz4_engine-margin,power_mw,134.827
lz4_engine-margin,setup_slack_ns,0.022284
lz4_engine-margin,synth_cells,52616
lz4_engine-margin,timed_endpoints,39289
lz4_engine-margin,wire_length_um,564894
