include = "signoff/ire_part.limits.toml"
design = "designs/ire_part.json"

# The rehearsal's layout is a metal-only change of the released partition and keeps its
# function, so equivalence is judged against the released synthesized netlist.
[vars]
release = "build/part_flow/results/asap7/ire_part/base"
eco = "build/eco/ire_part/rehearsal/results/asap7/ire_part/base"

[files]
synth = "$release/1_2_yosys.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

[frozen]
start = "$release/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "outline"]
except = ["u_back.u_project.work_bitmap[0]$_DFFE_PP__clone", "spare_g16_sdfh_1"]
reason = "the rehearsal's clone of u_back.u_project.work_bitmap[0] is the spare flip-flop spare_g16_sdfh_1, renamed and taken onto the register's own free clock leaf, so the tree gains the clone's name and loses the spare's; the cell stays in its place and outside the scan chains"

[[mode]]
name = "func"
sdc = ["constraints/ire_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ire_part.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# partition budgets: 35 % of the period outside the partition, from the mean clock arrival
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# in shift the scan ports take 65 % of the period outside (see the specification's budgets)
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.329]
output_ns = [0.0, 0.329]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"
