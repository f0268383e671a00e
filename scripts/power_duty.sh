#!/bin/bash
# Enable duty of every register group and SRAM chip enable of both levels, on
# the workload run of the locked bench (make power-duty).
#
# Yosys turns the RTL of each level into a flat generic netlist (the SRAMs, and
# at the top the partitions, kept as boxes); scripts/power_duty.py adds a
# counter for each load condition; the simulator runs test=workload seed=1 at
# 0.941 ns on the eight instrumented partitions inside the instrumented top,
# and the bench must pass. Output: build/power/duty_part.tsv (all eight
# partitions) and build/power/duty_top.tsv.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/power
mkdir -p $out
: "${SIM_RUN:?SIM_RUN is set by make}"

rtl_common=$(ls rtl/common/*.sv)
rtl_part=$(ls rtl/part/*.sv)
rtl_top=$(ls rtl/top/*.sv)
models=$(ls models/*.sv)

# boxes: a module's header (up to the first ");") with an empty body
box() {  # source file
  awk 'BEGIN{print "(* blackbox *)"} /^module/,/\);/ {print} END{print "endmodule"}' $1
}
for m in $models; do box $m; done > $out/boxes_sram.sv
box rtl/part/ire_part.sv > $out/boxes_part.sv

# equal registers (the leaves' copies of the broadcast) are kept apart, as
# synthesis keeps them, so that every register bit counts
generic() {  # level, files...
  local level=$1; shift
  cat > $out/$level.ys <<EOF
read_slang --ignore-assertions --no-implicit-memories $* --top $level
hierarchy -top $level
proc
opt_clean
memory_map
opt_expr -full
opt_clean
opt_dff -nosdff
setattr -set keep 1 t:\$dff* t:\$sdff* t:\$adff* t:\$aldff*
opt -full
flatten
opt -full
bwmuxmap
opt_clean
write_verilog -noattr $out/${level}_generic.v
EOF
  yosys -q -l $out/${level}_yosys.log $out/$level.ys > /dev/null
}

generic ire_part $rtl_common $rtl_part $out/boxes_sram.sv
generic ire_top $rtl_common $rtl_top $out/boxes_sram.sv $out/boxes_part.sv
python3 scripts/power_duty.py instrument $out/ire_part_generic.v $out/ire_part_duty.v $out/groups_part.tsv
python3 scripts/power_duty.py instrument $out/ire_top_generic.v $out/ire_top_duty.v $out/groups_top.tsv

# the generic top keeps the boxes' empty bodies; the simulation takes them from
# the instrumented partition and the models
python3 - $out/ire_top_duty.v <<'EOF'
import re, sys
p = sys.argv[1]
t = open(p).read()
t = re.sub(r'\n\(\* blackbox \*\)\nmodule (ire_part|fakeram\w*)\(.*?\nendmodule\n', '\n', t, flags=re.S)
t = re.sub(r'\nmodule (ire_part|fakeram\w*)\(.*?\nendmodule\n', '\n', t, flags=re.S)
# the instrumented partition is one flat module at N = 8, without the parameter
t, n = re.subn(r'ire_part #\(\s*\.N\(32\'d8\)\s*\) ', 'ire_part ', t)
assert n == 8, n
open(p, 'w').write(t)
EOF
python3 - $out/ire_part_duty.v <<'EOF'
import re, sys
p = sys.argv[1]
t = open(p).read()
t = re.sub(r'\nmodule (fakeram\w*)\(.*?\nendmodule\n', '\n', t, flags=re.S)
open(p, 'w').write(t)
EOF
grep -q "^module ire_top" $out/ire_top_duty.v && ! grep -q "^module ire_part\|^module fakeram" $out/ire_top_duty.v
grep -q "^module ire_part" $out/ire_part_duty.v && ! grep -q "^module fakeram" $out/ire_part_duty.v

$SIM_RUN $rtl_common $models $out/ire_part_duty.v $out/ire_top_duty.v \
  tb/ire_tb_pkg.sv tb/ire_psum_probe.sv tb/ire_tb.sv --top ire_tb \
  +test=workload +seed=1 +period_ns=0.941 > $out/workload.log 2>&1 || { tail -20 $out/workload.log; exit 1; }
grep -qx "BENCH PASS" $out/workload.log || { echo "the workload run did not pass"; exit 1; }
grep "DUTY .*u_part" $out/workload.log > $out/duty_part.log
grep "DUTY " $out/workload.log | grep -v "u_part" > $out/duty_top.log
python3 scripts/power_duty.py report $out/groups_part.tsv $out/duty_part.log $out/duty_part.tsv
python3 scripts/power_duty.py report $out/groups_top.tsv $out/duty_top.log $out/duty_top.tsv
