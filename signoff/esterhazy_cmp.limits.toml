kind = "block"
kit = "asap7"
cells = 60000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_input_bytes_per_kcycle"
min = 40000

[[goal]]
figure = "die_area_um2"
max = 212000
