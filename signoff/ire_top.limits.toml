kind = "block"
kit = "asap7"
cells = 14000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["s_axis_wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = ["s_axis_in_*", "s_axis_res_*", "m_axis_out_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.45]

[[goal]]
figure = "bench_expansion_lanes"
min = 6
max = 10

[[goal]]
figure = "pixel_overhead_cycles"
value = "bench_pixel_cycles - 256.0 / bench_expansion_lanes"
max = 4.0

[[goal]]
figure = "bench_expanded_zero_pct"
min = 45
max = 55

[[goal]]
figure = "bench_projection_zero_pct"
min = 45
max = 55

# three partitions at 53 % and channels of at most 12 um, 1.25 times as wide as tall
[[goal]]
figure = "die_area_um2"
max = 187000

# power recovery: at least 10 % below release 1.0.1 (421.13 mW) on the locked workload
[[goal]]
figure = "power_mw"
max = 379.0
