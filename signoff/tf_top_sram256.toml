# The bump feed points are release 1.1's (make top-bumps), since the top and the engine's abstract are
include = ["signoff/tf_top_sram256.limits.toml", "signoff/tf_top.power.toml"]
design = "designs/tf_top_sram256.json"

# The top simulates eight engines in RTL, so its runs need more time than a block's
patience = 2

# Release 1.1's frozen top, its netlist and its routed database, with its GDS merged again from the
# memory derivative's engine
[files]
synth = "build/tf_top/synth/netlist.v"
def = "build/sram256/top_flow/results/asap7/tf_top/base/6_final.def"
gds = "build/sram256/top_flow/results/asap7/tf_top/base/6_final.gds"

# The top itself does not change
# Its final database is a byte copy of the frozen one, which the frozen check does not compare with
# itself, so the start is the frozen top after detailed routing and before its filler cells.
[frozen]
start = "build/top_flow/results/asap7/tf_top/base/5_2_route.def"
keep = ["netlist", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "only the engine changes, in its own database and behind release 1.1's abstract; the top's database is the frozen one"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Latency of the derivative: release 1.1's schedule, 30 and 35 cycles top to top
[[goal]]
figure = "bench_latency_all_layer_cycles"
max = 30

[[goal]]
figure = "bench_latency_guessed_cycles"
max = 35

[[mode]]
name = "func"
sdc = ["constraints/tf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tf_top.shift.sdc"]

[vars]
engine_views = "build/sram256/tf_engine/flow/results/asap7/tf_engine/base"

# The derivative engine, placed eight times, with the views that its own flow writes and its own
# passing run
[[macro]]
name = "tf_engine"
lef = "$engine_views/tf_engine.lef"
gds = "$engine_views/6_final.gds"
lib = { slow = "$engine_views/tf_engine_slow.lib", typical = "$engine_views/tf_engine_typical.lib", fast = "$engine_views/tf_engine_fast.lib" }
report = "build/signoff/tf_engine_sram256/report.json"

# Constant memory: the kit's 256 x 256 SRAM, simulated by the project's model, which writes plainly
[[macro]]
name = "fakeram7_256x256"
model = ["build/sram256/src/tb/models/fakeram7_256x256.v"]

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
