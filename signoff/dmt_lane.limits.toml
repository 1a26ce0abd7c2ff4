# Masherbrum-DMT lane partition: the specification's limits
kind = "block"
kit = "asap7"

# twice the planned 28,000 cells of one lane
cells = 56000

[limits]
# the lane's share of the 2.5% static drop per rail
ir_drop_pct = 0.75

[routing]
top_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw = { fakeregfile_64x64 = 1.5, fakeregfile_128x64 = 2.0, fakeram_256x64 = 2.5 }

[[goal]]
figure = "bench_symbol_cycles"
max = 1600

[[goal]]
figure = "bench_busy_cycles"
max = 1600
