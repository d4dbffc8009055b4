include = "signoff/tf_engine.limits.toml"
design = "designs/tf_engine.json"

# Constant memory: the kit's SRAM, simulated by the project's model, which writes plainly
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Power activity from the steady part of the top's workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The engine alone: every item kind against the model, pin-to-pin latency, the back-to-back
# result interval and its own reset
[[extra_bench]]
top = "tf_engine_tb"
files = ["model/tf_model_pkg.sv", "tb/tf_engine_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stream +seed=1", "+test=timing +seed=2", "+test=reset +seed=3"]
