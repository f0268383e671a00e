#!/bin/bash
# Power of each of the eight partitions on the workload run (make power-eight).
#
# The sign-off's power check measures the partition named by the design's
# bench instance, dut.u_part0. The eight partitions follow their own weights
# and zeros, so each is measured here by the same check on a copy of the
# configuration whose bench instance is dut.u_partN, four at a time. Each copy
# includes the locked limits unchanged. Results: build/signoff/power_partN/.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/power/eight
mkdir -p $out
parts=${POWER_PARTS:-0 1 2 3 4 5 6 7}

for n in $parts; do
  python3 - $n $out <<'EOF'
import json, sys
n, out = sys.argv[1], sys.argv[2]
design = json.load(open('designs/ire_part.json'))
if design['bench']['instance'] != 'dut.u_part0':
    sys.exit('designs/ire_part.json: bench instance is %s, not dut.u_part0' % design['bench']['instance'])
design['bench']['instance'] = 'dut.u_part%s' % n
json.dump(design, open('%s/ire_part_%s.json' % (out, n), 'w'), indent=2)
text = open('signoff/ire_part.toml').read()
old = 'design = "designs/ire_part.json"'
if text.count(old) != 1:
    sys.exit('signoff/ire_part.toml: no single design line')
open('%s/ire_part_%s.toml' % (out, n), 'w').write(text.replace(old, 'design = "%s/ire_part_%s.json"' % (out, n)))
EOF
done

status=0
run() {
  local n=$1
  signoff run $out/ire_part_$n.toml --only power --out build/signoff/power_part$n > $out/power_part$n.log 2>&1 || true
  if grep -q "^PASS  power" $out/power_part$n.log; then
    echo "u_part$n $(grep -o 'power_mw=[0-9.]*' $out/power_part$n.log)"
  else
    echo "u_part$n FAIL (see $out/power_part$n.log)"
    return 1
  fi
}
set -- $parts
while [ $# -gt 0 ]; do
  pids=()
  for n in $(echo "$@" | cut -d' ' -f1-4); do run $n & pids+=($!); done
  for pid in "${pids[@]}"; do wait $pid || status=1; done
  shift $(( $# < 4 ? $# : 4 ))
done
exit $status
