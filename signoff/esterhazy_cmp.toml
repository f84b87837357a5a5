include = ["signoff/esterhazy_cmp.limits.toml", "signoff/esterhazy_cmp.bumps.toml"]
design = "designs/esterhazy_cmp.json"

[files]
synth = "build/esterhazy_cmp/synth.v"
def = "build/esterhazy_cmp/final.def"
gds = "build/esterhazy_cmp/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/esterhazy_cmp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esterhazy_cmp.shift.sdc"]

# PORT BUDGETS
# The specification gives the functional budgets. Shift keeps the same port delays,
# and the scan ports take their domain's stream or bus budget in both modes.
[[timing.port]]
name = "scan_in[16]"
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_out[16]"
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.32]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# MACROS
[[macro]]
name = "lz4_engine"
lef = "build/lz4_engine/lz4_engine.lef"
gds = "build/lz4_engine/final.gds"
lib = { slow = "build/lz4_engine/lz4_engine_slow.lib", typical = "build/lz4_engine/lz4_engine_typical.lib", fast = "build/lz4_engine/lz4_engine_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both reset pins are asserted asynchronously and each reaches only two-flop reset synchronizers, one in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.threshold_request*", "u_cdc.threshold_acknowledge*", "u_cdc.counter_request*", "u_cdc.counter_acknowledge*"]
gated_by = ["u_cdc.core_reset_owed", "u_cdc.core_reset_request", "u_cdc.bus_reset_owed", "u_cdc.bus_reset_request", "u_cdc.u_core_reset_request_sync.stage2", "u_cdc.u_bus_reset_request_sync.stage2",
            "u_cdc.u_core_reset_seen_sync.stage2", "u_cdc.u_bus_reset_seen_sync.stage2"]
reason = "request and acknowledge toggles of the two handshakes, each into a two-flop synchronizer; the gated_by signals are the reset requests and their answers, which clear the synchronizers with the reset of their half"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_reset_request*", "u_cdc.bus_reset_request*", "u_cdc.u_core_reset_request_sync.*", "u_cdc.u_bus_reset_request_sync.*"]
reason = "each reset's request, held until the other domain has seen it, and that domain's sighting sent back, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_bus_reset.stage2"]
reason = "each domain's synchronized reset, into a two-flop reset synchronizer in the other domain that holds the other half of the crossings in reset until two of its edges after the reset has ended"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.threshold_held*", "u_cdc.counter_held*"]
reason = "held words, loaded only while no copy is in flight and taken when the synchronized request toggles"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave has no wait states and answers OKAY to every access"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "bit 1 of HTRANS alone tells NONSEQ and SEQ from IDLE and BUSY, and no register has a field above bit 15"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's own flops stitched into the chains after placement, so each engine's scan inputs come from a top flop instead of the pin; the engines read them only in shift, so the comparison holds them at 0"

# POWER
# The bumps' source points come from the included copy of the floorplan's list.
# Each engine counts at its own sign-off run's power.
