# Slice partition limits, from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Partition outline at 46% utilization, fixed at RTL freeze (203.7 x 119.9 um)
[[goal]]
figure = "die_area_um2"
max = 24430.0
