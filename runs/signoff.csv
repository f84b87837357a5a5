name,figure,value
esterhazy_cmp,bench_deep_slot_bytes_per_kcycle,3607
esterhazy_cmp,bench_fast_slots_bytes_per_kcycle,39615
esterhazy_cmp,bench_input_bytes_per_kcycle,47190
esterhazy_cmp,cell_area_um2,11198.6
esterhazy_cmp,core_area_um2,177619
esterhazy_cmp,die_area_um2,179542
esterhazy_cmp,excepted_endpoints,21456
esterhazy_cmp,exceptions,8
esterhazy_cmp,hold_slack_ns,0.006985
esterhazy_cmp,max_delays_ns,10.8
esterhazy_cmp,period_ns,0.8
esterhazy_cmp,power_mw,1158.11
esterhazy_cmp,setup_slack_ns,0.020549
esterhazy_cmp,synth_cells,41134
esterhazy_cmp,timed_endpoints,63724
esterhazy_cmp,wire_length_um,803608
lz4_engine,bench_block_cycles,931
lz4_engine,cell_area_um2,7395.37
lz4_engine,core_area_um2,21648.4
lz4_engine,die_area_um2,22296.9
lz4_engine,excepted_endpoints,8739
lz4_engine,exceptions,2
lz4_engine,hold_slack_ns,0.005195
lz4_engine,period_ns,0.8
lz4_engine,power_mw,188.381
lz4_engine,setup_slack_ns,0.021834
lz4_engine,synth_cells,41278
lz4_engine,timed_endpoints,29819
lz4_engine,wire_length_um,471056
