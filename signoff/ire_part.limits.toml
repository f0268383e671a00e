kind = "block"
kit = "asap7"
cells = 54000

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

# outline at 53 % utilization of the frozen design's cells, taps and macros
[[goal]]
figure = "die_area_um2"
min = 16550
max = 17050
