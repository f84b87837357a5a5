include = "signoff/lz4_engine.limits.toml"
design = "designs/lz4_engine.json"

[files]
synth = "build/lz4_engine/synth.v"
def = "build/lz4_engine/final.def"
gds = "build/lz4_engine/final.gds"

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
names = ["in_level[4]", "in_level[5]", "in_level[6]", "in_level[7]"]
reason = "bits 5:4 carry the lazy margin, which only the margin revision reads, and bits 7:6 are reserved"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; scan_out is tied low in the RTL"
