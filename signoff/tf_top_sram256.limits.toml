# Track-fit core top level with the memory derivative's engines: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is about 16,000 cells; the bar is twice that.
cells = 32000

[limits]
# The 3% static drop is shared: 2.5% in the top grid, 0.5% inside each engine.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

# Scan shift mode: every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Hit link from the adjacent hit-retrieval block
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Track link to the link layer across the die
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Register port, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every other port in functional mode, against its own clock
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every port during scan shift, against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained all-layer workload: with nine lanes each of the eight engines finishes an all-layer fit
# every 14 cycles, so the rate follows the lane count above one combination every two cycles
[[goal]]
figure = "bench_combinations_per_kcycle"
min = 560

# Top input to top output without contention
[[goal]]
figure = "bench_latency_all_layer_cycles"
max = 40

[[goal]]
figure = "bench_latency_guessed_cycles"
max = 60

# Outline of release 1.1, kept: two engine columns, the spine, the south and north bands
[[goal]]
figure = "die_area_um2"
max = 181200
