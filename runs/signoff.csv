name,figure,value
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
