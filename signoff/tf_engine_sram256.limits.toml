# Fit engine partition with two 256 x 256 SRAMs (memory derivative): the specification's limits.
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
# Each 256 x 256 SRAM is counted at 5.0 mW: twice the 2.5 mW counted for a 256 x 128 SRAM, for twice its bits.
macro_mw.fakeram7_256x256 = 5.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline of the released engine, kept by the derivative: a near-square die of 137.43 um
[[goal]]
figure = "die_area_um2"
max = 18900
