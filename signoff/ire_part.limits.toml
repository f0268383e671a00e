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

# outline at 53 % utilization of the design's cells, taps and macros; the lower bound leaves
# room for an outline derived again after clock gating removes the hold multiplexers
[[goal]]
figure = "die_area_um2"
min = 15900
max = 17050

# power recovery: at least 10 % below release 1.0.1 (51.04 mW) on the locked workload
[[goal]]
figure = "power_mw"
max = 45.9
