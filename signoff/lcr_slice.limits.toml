# Dodger-LCR slice partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size ceiling, twice the estimate of 70,000 cells
cells = 140000

[limits]
# 3% per rail in all, 1% of it inside the slice
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.4
macro_mw.fakeregfile_64x64 = 0.9

# main clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

# main clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# ring clock, both modes
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# sixteen macros per slice at full size
[[goal]]
figure = "macro_area_um2"
min = 4119.0

# outline fixed at RTL freeze, 100.980 x 250.020 um for 56% utilization
[[goal]]
figure = "die_area_um2"
max = 25248.0
