include = "signoff/tf_engine_sram256.limits.toml"
design = "designs/tf_engine_sram256.json"

# The memory derivative's own build: the patched RTL with the define TF_SRAM_256X256, two 256 x 256
# SRAMs in each engine, laid out again from RTL at 0.8889 ns in release 1.1's outline and abstract
[files]
synth = "build/sram256/tf_engine/synth/netlist.v"
def = "build/sram256/tf_engine/flow/results/asap7/tf_engine/base/6_final.def"
gds = "build/sram256/tf_engine/flow/results/asap7/tf_engine/base/6_final.gds"

# One constraint file; it reads the mode from SIGNOFF_MODE and the SRAM from TF_MEMORY
[[mode]]
name = "func"
sdc = ["constraints/tf_engine.sdc"]
vars = { TF_MEMORY = "sram256" }

[[mode]]
name = "shift"
sdc = ["constraints/tf_engine.sdc"]
vars = { TF_MEMORY = "sram256" }

# Port budgets of the engine, derived in the specification from the top's placed spine paths; the
# derivative closes against release 1.1's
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

# Constant memory: the kit's 256 x 256 SRAM, simulated by the project's model, which writes plainly
[[macro]]
name = "fakeram7_256x256"
model = ["build/sram256/src/tb/models/fakeram7_256x256.v"]

# Power activity from the steady part of the top's workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The engine alone: every item kind against the model, pin-to-pin latency, the back-to-back
# result interval and its own reset
[[extra_bench]]
top = "tf_engine_tb"
files = ["build/sram256/src/model/tf_model_pkg.sv", "build/sram256/src/tb/tf_engine_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stream +seed=1", "+test=timing +seed=2", "+test=reset +seed=3"]

# The derivative's constant store across every sector: all 32 sectors written in pairs, every fit
# kind fitted in every sector, a quarter of every word read back, back-to-back fits held to the
# schedule's 14, 18 and 16 issue cycles, and the next fit sent 0 to 23 cycles after each fit kind
[[extra_bench]]
top = "tf_engine_sectors_tb"
files = ["build/sram256/src/model/tf_model_pkg.sv", "tests/cases/tf_engine_sectors_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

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
