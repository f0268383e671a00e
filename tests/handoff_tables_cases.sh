#!/bin/bash
# Cases for the hand-off tables' generators: the pin plan must fail on a top pin off the
# requirements' edges (north, clk east), a top pin within 12 um of the south edge, an unknown port and an orientation it does not read;
# the budget table must fail on a port without a budget and on a pattern that matches no pin;
# the power feed must fail where the sign-off configuration's feed points are not the layout's,
# and the scan table on a chain list line it cannot read.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
out=$root/build/handoff/cases
mkdir -p "$out"
failed=0
check() {
  local expect=$1 name=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then result=PASS; else result=FAIL; fi
  if [ "$result" = "$expect" ]; then
    echo "as expected ($expect): $name"
  else
    echo "SURPRISE ($result, expected $expect): $name (see $out/$name.log)"
    failed=1
  fi
}
for name in clean north clk_east corner unknown unread; do
  expect=FAIL
  [ $name = clean ] && expect=PASS
  check $expect pin_plan_top_$name python3 "$root/scripts/pin_plan.py" --top-def "$cases/pin_plan_top_$name.def" --out "$out/pin_plan_$name"
done
for name in clean uncovered unknown_port; do
  expect=FAIL
  [ $name = clean ] && expect=PASS
  check $expect budgets_$name tclsh "$root/scripts/port_budgets.tcl" -lef "$cases/budgets_part.lef" \
    -mode func "$cases/budgets_$name.sdc" -o "$out/budgets_$name.csv"
done
liberty=${TYPICAL_LIBERTY:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz}
check FAIL power_feed_shifted python3 "$root/scripts/power_feed.py" --top-def "$cases/power_feed_shifted.def" \
  --figures "$root/runs/signoff.csv" --liberty "$liberty" --config "$root/signoff/ire_top.toml" --out "$out/power_feed_shifted"
check FAIL scan_table_unread python3 "$root/scripts/scan_table.py" --chains "$cases/scan_table_unread.chains" \
  -o "$out/scan_table_unread.csv"
exit $failed
