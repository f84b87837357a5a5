include = "signoff/lz4_engine.limits.toml"
name = "lz4_engine-margin"
design = "designs/lz4_engine_margin.json"

[files]
synth = "build/margin/lz4_engine/synth.v"
def = "build/margin/lz4_engine/final.def"
gds = "build/margin/lz4_engine/final.gds"

# FROZEN
# The revision is an ECO on the base layout: clock tree, ports, pins and outline stay.
# New flops hang on existing clock leaves, so they are the tree's only new sinks.
[frozen]
start = "build/lz4_engine/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_input*entry_level*4*", "u_input*entry_level*5*", "u_input*hold_level*4*", "u_input*hold_level*5*",
          "u_input*block_margin*"]
reason = "the margin bits of the edge FIFO's four entries, of the beat hold and of the block's own register are the revision's twelve new flops; the first ten hang on the entry and hold clock gates' leaves, the last two on the core clock's"

# TARGETS
# The ECO adds or moves at most 2% of the cells.
[[goal]]
figure = "eco_cells_pct"
value = "(cells_added + cells_moved) * 100.0 / placed_cells"
max = 2.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lz4_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lz4_engine.shift.sdc"]

# PORT BUDGETS
# Both ends of each link are flops, and of its 800 ps the top takes 550 ps. The reset
# comes from the top's synchronizer and the scan ports from the top's chains or a neighbour.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "out_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "done_*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.55]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["in_level[6]", "in_level[7]"]
reason = "bits 7:6 of the level field are reserved"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; scan_out is tied low in the RTL"
