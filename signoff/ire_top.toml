include = "signoff/ire_top.limits.toml"
design = "designs/ire_top.json"
patience = 3

[files]
synth = "build/top_flow/results/asap7/ire_top/base/1_2_yosys.v"
def = "build/top_flow/results/asap7/ire_top/base/6_final.def"
gds = "build/top_flow/results/asap7/ire_top/base/6_final.gds"

# The partitions' power, their SRAMs included, comes from their own run. The feed
# points are the SoC's bumps, written by signoff/ire_top_sources.py from the layout.
[power]
workload = "+test=workload +seed=1"
sources.VDD = [
  ["M9", 48.070, 44.805], ["M9", 91.270, 44.805], ["M9", 145.270, 44.805], ["M9", 188.470, 44.805], ["M9", 242.470, 44.805], ["M9", 296.470, 44.805], ["M9", 339.670, 44.805], ["M9", 393.670, 44.805], ["M9", 447.670, 44.805],
  ["M9", 48.070, 94.805], ["M9", 91.270, 94.805], ["M9", 145.270, 94.805], ["M9", 188.470, 94.805], ["M9", 242.470, 94.805], ["M9", 296.470, 94.805], ["M9", 339.670, 94.805], ["M9", 393.670, 94.805], ["M9", 447.670, 94.805],
  ["M9", 48.070, 144.805], ["M9", 91.270, 144.805], ["M9", 145.270, 144.805], ["M9", 188.470, 144.805], ["M9", 242.470, 144.805], ["M9", 296.470, 144.805], ["M9", 339.670, 144.805], ["M9", 393.670, 144.805], ["M9", 447.670, 144.805],
  ["M9", 48.070, 194.805], ["M9", 91.270, 194.805], ["M9", 145.270, 194.805], ["M9", 188.470, 194.805], ["M9", 242.470, 194.805], ["M9", 296.470, 194.805], ["M9", 339.670, 194.805], ["M9", 393.670, 194.805], ["M9", 447.670, 194.805],
  ["M9", 48.070, 244.805], ["M9", 91.270, 244.805], ["M9", 145.270, 244.805], ["M9", 188.470, 244.805], ["M9", 242.470, 244.805], ["M9", 296.470, 244.805], ["M9", 339.670, 244.805], ["M9", 393.670, 244.805], ["M9", 447.670, 244.805],
  ["M9", 48.070, 294.805], ["M9", 91.270, 294.805], ["M9", 145.270, 294.805], ["M9", 188.470, 294.805], ["M9", 242.470, 294.805], ["M9", 296.470, 294.805], ["M9", 339.670, 294.805], ["M9", 393.670, 294.805], ["M9", 447.670, 294.805],
  ["M9", 48.070, 344.805], ["M9", 91.270, 344.805], ["M9", 145.270, 344.805], ["M9", 188.470, 344.805], ["M9", 242.470, 344.805], ["M9", 296.470, 344.805], ["M9", 339.670, 344.805], ["M9", 393.670, 344.805], ["M9", 447.670, 344.805],
]
sources.VSS = [
  ["M9", 45.470, 44.805], ["M9", 88.670, 44.805], ["M9", 142.670, 44.805], ["M9", 196.670, 44.805], ["M9", 239.870, 44.805], ["M9", 293.870, 44.805], ["M9", 347.870, 44.805], ["M9", 391.070, 44.805], ["M9", 445.070, 44.805],
  ["M9", 45.470, 94.805], ["M9", 88.670, 94.805], ["M9", 142.670, 94.805], ["M9", 196.670, 94.805], ["M9", 239.870, 94.805], ["M9", 293.870, 94.805], ["M9", 347.870, 94.805], ["M9", 391.070, 94.805], ["M9", 445.070, 94.805],
  ["M9", 45.470, 144.805], ["M9", 88.670, 144.805], ["M9", 142.670, 144.805], ["M9", 196.670, 144.805], ["M9", 239.870, 144.805], ["M9", 293.870, 144.805], ["M9", 347.870, 144.805], ["M9", 391.070, 144.805], ["M9", 445.070, 144.805],
  ["M9", 45.470, 194.805], ["M9", 88.670, 194.805], ["M9", 142.670, 194.805], ["M9", 196.670, 194.805], ["M9", 239.870, 194.805], ["M9", 293.870, 194.805], ["M9", 347.870, 194.805], ["M9", 391.070, 194.805], ["M9", 445.070, 194.805],
  ["M9", 45.470, 244.805], ["M9", 88.670, 244.805], ["M9", 142.670, 244.805], ["M9", 196.670, 244.805], ["M9", 239.870, 244.805], ["M9", 293.870, 244.805], ["M9", 347.870, 244.805], ["M9", 391.070, 244.805], ["M9", 445.070, 244.805],
  ["M9", 45.470, 294.805], ["M9", 88.670, 294.805], ["M9", 142.670, 294.805], ["M9", 196.670, 294.805], ["M9", 239.870, 294.805], ["M9", 293.870, 294.805], ["M9", 347.870, 294.805], ["M9", 391.070, 294.805], ["M9", 445.070, 294.805],
  ["M9", 45.470, 344.805], ["M9", 88.670, 344.805], ["M9", 142.670, 344.805], ["M9", 196.670, 344.805], ["M9", 239.870, 344.805], ["M9", 293.870, 344.805], ["M9", 347.870, 344.805], ["M9", 391.070, 344.805], ["M9", 445.070, 344.805],
]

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
lib = { slow = "build/part_flow/results/asap7/ire_part/base/ire_part_slow.lib", fast = "build/part_flow/results/asap7/ire_part/base/ire_part_fast.lib", typical = "build/part_flow/results/asap7/ire_part/base/ire_part_typical.lib" }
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

# in mode func scan_en holds every scan data pin deselected, so the SDC gives
# the stitched scan inputs no outside delay there; their budget is shift's
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, lockup latches and chains are put in after placement; the chains pass through the partitions' scan inputs, which the RTL ties to 0 and which the partition's own proof shows unread with scan_en at 0"

# crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.start_request", "u_layer_ctrl.start_acknowledge"]
reason = "start request into clk and acknowledge into pclk, each through a two-stage ire_sync cleared by the reset of the domain that drives it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.irq_level"]
stages = 3
reason = "interrupt level, one pclk register, into a three-stage ire_sync whose last stage is the irq output register"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.width", "u_apb_regs.height", "u_apb_regs.zero_point", "u_apb_regs.relu6"]
to = ["u_layer_ctrl.width", "u_layer_ctrl.height", "u_layer_ctrl.residual_zero", "u_layer_ctrl.output_zero", "u_layer_ctrl.expansion_clamp", "u_layer_ctrl.depthwise_clamp"]
reason = "configuration words, refused for writes while the request is high, sampled once per layer under the synchronized request and discarded if it falls within the three-cycle wait"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage", "u_west_reset_sync.stage", "u_east_reset_sync.stage", "u_apb_regs.u_core_state_sync.stage", "u_apb_regs.u_acknowledge_sync.stage"]
modes = ["func"]
reason = "rst_n clears the three clk reset synchronizers, the pclk reset synchronizer that gives STATUS.CORE_RESET, and the acknowledge synchronizer, which carries a signal that the same reset holds low"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage", "u_layer_ctrl.u_request_sync.stage", "u_irq_sync.stage"]
modes = ["func"]
reason = "presetn clears the pclk reset synchronizer and the request and interrupt synchronizers, whose inputs the same reset holds low"

# Synthesis builds the test bypass of u_apb_reset_sync as an OA222 that also holds the
# consensus term (~presetn | ~stage[1]). With test_mode at 0 that term never decides the
# output, so presetn reaches these registers only through the synchronizer.
[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_apb_regs.start_request", "u_apb_regs.acknowledged", "u_apb_regs.done", "u_apb_regs.done_enable", "u_apb_regs.irq_level", "u_apb_regs.width", "u_apb_regs.height", "u_apb_regs.zero_point", "u_apb_regs.relu6", "u_apb_regs.apb_prdata", "u_apb_regs.apb_pslverr", "u_apb_regs.write_allowed"]
modes = ["func"]
reason = "a redundant consensus term of the pclk reset synchronizer's bypass gate, which test_mode at 0 leaves without effect on the synchronous APB reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode hands both resets straight to the registers of their domains, so the tester drives them as scan-controlled inputs, bounded by one shift period"

# scan chains through the partitions
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "the partitions' scan inputs reach only their scan flops' scan data pins, which scan_en at 0 deselects"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that scan stitching puts at every change of level along a chain, because the partitions' clock pins are driven early"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned, and bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field reaches above bit 15, and bits outside the fields ignore writes"

[[allow]]
what = "unread_input"
names = ["s_axis_in_tlast", "s_axis_res_tlast"]
reason = "the pixel and residual streams' tlast is accepted and not used"
