include = "signoff/ire_top.limits.toml"
design = "designs/ire_top.json"
patience = 3

[files]
synth = "build/top_flow/results/asap7/ire_top/base/1_2_yosys.v"
def = "build/top_flow/results/asap7/ire_top/base/6_final.def"
gds = "build/top_flow/results/asap7/ire_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ire_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ire_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

[[macro]]
name = "ire_part"
lef = "build/part_flow/results/asap7/ire_part/base/ire_part.lef"
gds = "build/part_flow/results/asap7/ire_part/base/6_final.gds"
lib = { slow = "build/part_flow/results/asap7/ire_part/base/ire_part_slow.lib", fast = "build/part_flow/results/asap7/ire_part/base/ire_part_fast.lib" }
report = "build/signoff/ire_part/report.json"

# the SoC's drive and load at every port, and the budgets of mode shift: the
# functional ports keep their func budgets, the scan ports get 35 % of the shift period
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = ["s_axis_wgt_*"]
modes = ["shift"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_axis_in_*", "s_axis_res_*", "m_axis_out_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, lockup latches and chains are put in after placement"
