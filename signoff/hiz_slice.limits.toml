kind = "block"
kit = "asap7"
cells = 25000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_slice_quads_per_clock"
min = 1.0

# outline fixed at RTL freeze: 56% utilization of a 69.984 x 139.59 um core
[[goal]]
figure = "die_area_um2"
max = 10226.5
