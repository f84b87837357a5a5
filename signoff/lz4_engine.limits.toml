kind = "block"
kit = "asap7"
cells = 84000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

[[goal]]
figure = "bench_block_cycles"
max = 528

[[goal]]
figure = "die_area_um2"
max = 25700

[[goal]]
figure = "bench_max_block_cycles"
max = 528
