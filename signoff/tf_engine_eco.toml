include = "signoff/tf_engine.limits.toml"
design = "designs/tf_engine_eco.json"

# The patched RTL's netlist, and the frozen engine's routed database after the change
[files]
synth = "build/eco_flow/synth/netlist.v"
def = "build/eco_flow/results/asap7/tf_engine/eco/6_final.def"
gds = "build/eco_flow/results/asap7/tf_engine/eco/6_final.gds"

# The change only rewires spare gates, so every cell, pin and the clock tree stay where they are
[frozen]
start = "build/tf_engine/flow/results/asap7/tf_engine/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "a metal-only change on the spare gates placed over the chi2 and result logic"

# The change script's plan: no cell added, moved, removed or resized; 72 nets touched, and the
# router reroutes 6 neighbours over a few segments
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 78

# One constraint file; it reads the mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/tf_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tf_engine.sdc"]

# Port budgets of the engine, derived in the specification from the top's placed spine paths
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

# Constant memory: the kit's SRAM, simulated by the project's model, which writes plainly
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.v"]

# Power activity from the steady part of the top's workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The engine alone: every item kind against the model, pin-to-pin latency, the back-to-back
# result interval and its own reset
[[extra_bench]]
top = "tf_engine_tb"
files = ["build/eco/src/model/tf_model_pkg.sv", "build/eco/src/tb/tf_engine_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stream +seed=1", "+test=timing +seed=2", "+test=reset +seed=3"]

# Scan flops are swapped in after the floorplan and stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine holds no reset synchronizer, so the common scan interface's test_mode has no reader here"
