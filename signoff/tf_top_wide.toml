# The bump feed points are generated from the wide outline's floorplan (make OUTLINE=wide top-bumps)
include = ["signoff/tf_top_wide.limits.toml", "signoff/tf_top_wide.power.toml"]
design = "designs/tf_top_eco.json"

# The top simulates eight engines in RTL, so its runs need more time than a block's
patience = 2

# Release 1.1's synthesized top, laid out in the wide outline
[files]
synth = "build/tf_top/synth/netlist.v"
def = "build/wide/top_flow/results/asap7/tf_top/base/6_final.def"
gds = "build/wide/top_flow/results/asap7/tf_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tf_top.shift.sdc"]

[vars]
engine_views = "build/eco_flow/results/asap7/tf_engine/eco"

# The released ECO engine, placed eight times, with the views that its change script writes and its
# own passing run
[[macro]]
name = "tf_engine"
lef = "$engine_views/tf_engine.lef"
gds = "$engine_views/6_final.gds"
lib = { slow = "$engine_views/tf_engine_slow.lib", typical = "$engine_views/tf_engine_typical.lib", fast = "$engine_views/tf_engine_fast.lib" }
report = "build/signoff/tf_engine_eco/report.json"

# Constant memory: the kit's SRAM, simulated by the project's model, which writes plainly
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.v"]

# Power activity from the steady part of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The top's own chains are stitched by the layout flow; engine chains pass through
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains 32 to 39 of the top are stitched by the layout flow after global placement"

# Register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_port.acknowledge_level"]
reason = "the four-phase handshake's request and acknowledge levels, each through a two-stage tf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_address", "u_register_port.held_wdata", "u_register_port.reply_data"]
reason = "held stable while the synchronized request or acknowledge level that qualifies their capture is high"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset enters its own tf_reset_sync in every clock domain that it resets"

# Latency of the wide outline: release 1.1 measured 30 and 35 cycles, and the merge may take one
# register where placed paths call for it
[[goal]]
figure = "bench_latency_all_layer_cycles"
max = 31

[[goal]]
figure = "bench_latency_guessed_cycles"
max = 36
