kind = "block"
kit = "asap7"
cells = 27000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_128x64 = 1.2, fakeram_32x46 = 0.4 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at 53 % utilization of the gated design's cells, spares, taps and macros: a core of
# about 15,470 um2 in a 0.54 um ring is 15,743 um2 without spares, and about 60 um2 of spare
# cells move it to about 15,860 um2; the bounds hold 52.5 % to 53.5 % around that outline
[[goal]]
figure = "die_area_um2"
min = 15450
max = 16250

# power recovery: at least 10 % below release 1.0.1 (51.04 mW) on the locked workload
[[goal]]
figure = "power_mw"
max = 45.9
