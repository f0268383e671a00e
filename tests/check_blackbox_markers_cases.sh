#!/bin/bash
# Cases for scripts/check_blackbox_markers.py on the layouts in build/: markers on the
# partitions' grid vias over SRAM pins pass (u_part0, u_part4 and u_part6 at their places in the top);
# a marker in the centre slot, one on a grid via over an M4 strap of u_part0 and no SRAM, no
# marker at all and an unread line must fail.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
part=$root/build/part_flow/results/asap7/ire_part/base
top_def=${TOP_DEF:-$root/build/top_flow/results/asap7/ire_top/base/3_place.def}
args=(--rule M4.W.3 --top-def "$top_def" --part-def "$part/6_final.def" --part-lef "$part/ire_part.lef"
  --macro-lef "$platform/fakeram_256x64.lef" --macro-lef "$platform/fakeram7_128x64.lef"
  --macro-lef "$platform/fakeram_32x46.lef")
failed=0
check() {
  local expect=$1 name=$2
  if python3 "$root/scripts/check_blackbox_markers.py" --violations "$cases/$name" "${args[@]}" > /dev/null 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  if [ "$result" = "$expect" ]; then
    echo "as expected ($expect): $name"
  else
    echo "SURPRISE ($result, expected $expect): $name"
    failed=1
  fi
}
check PASS blackbox_markers_clean.txt
check FAIL blackbox_markers_centre.txt
check FAIL blackbox_markers_stripe_via.txt
check FAIL blackbox_markers_none.txt
check FAIL blackbox_markers_unread.txt
exit $failed
