name,figure,value
esterhazy_cmp,bench_deep_slot_bytes_per_kcycle,3607
esterhazy_cmp,bench_fast_slots_bytes_per_kcycle,39615
esterhazy_cmp,bench_input_bytes_per_kcycle,47190
esterhazy_cmp,cell_area_um2,11223.9
esterhazy_cmp,core_area_um2,177488
esterhazy_cmp,die_area_um2,179409
esterhazy_cmp,excepted_endpoints,21456
esterhazy_cmp,exceptions,8
esterhazy_cmp,hold_slack_ns,0.007231
esterhazy_cmp,max_delays_ns,10.8
esterhazy_cmp,period_ns,0.8
esterhazy_cmp,power_mw,1157.5
esterhazy_cmp,setup_slack_ns,0.012453
esterhazy_cmp,synth_cells,41044
esterhazy_cmp,timed_endpoints,63724
esterhazy_cmp,wire_length_um,794467
lz4_engine,bench_block_cycles,931
lz4_engine,cell_area_um2,7385.6
lz4_engine,core_area_um2,21648.4
lz4_engine,die_area_um2,22296.9
lz4_engine,excepted_endpoints,8739
lz4_engine,exceptions,2
lz4_engine,hold_slack_ns,0.005186
lz4_engine,period_ns,0.8
lz4_engine,power_mw,188.311
lz4_engine,setup_slack_ns,0.026333
lz4_engine,synth_cells,41278
lz4_engine,timed_endpoints,29819
lz4_engine,wire_length_um,467689
