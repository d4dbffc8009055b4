# Fit engine partition at the 1.25 GHz speed grade: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size is about 24,000 cells; the bar is twice that.
cells = 48000

[limits]
# The 3% static drop is shared: 0.5% inside the engine, 2.5% in the top grid.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Each SRAM is counted at 2.5 mW at 1.125 GHz, scaled with the access rate to 2.78 mW at 1.25 GHz.
macro_mw.fakeram_256x128 = 2.78

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The released outline: a near-square die of 137.43 um at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 18900
