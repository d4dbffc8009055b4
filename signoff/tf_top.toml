include = "signoff/tf_top.limits.toml"
design = "designs/tf_top.json"

[files]
synth = "build/tf_top/synth/netlist.v"
def = "build/top_flow/results/asap7/tf_top/base/6_final.def"
gds = "build/top_flow/results/asap7/tf_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tf_top.shift.sdc"]

# The hardened engine, placed eight times
[[macro]]
name = "tf_engine"

# Constant memory: the kit's SRAM, simulated by the project's model, which writes plainly
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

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
