#!/bin/bash
# Each case edits a scratch copy of a level's final database and must make the spare check
# report its own violation and exit 1.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-part}
if [ "$level" = part ]; then
  results=$root/build/part_flow/results/asap7/ire_part/base odb=6_final.odb reach=20
else
  results=$root/build/top_flow/results/asap7/ire_top/base odb=7_eco.odb reach=30
fi
config=$root/flow/ire_$level/config.mk
work=$root/build/spares/cases_$level
mkdir -p "$work"
failed=0

for entry in group_removed:distance input_connected:input output_connected:output; do
  case=${entry%%:*}
  kind=${entry##*:}
  rm -f "$work/$case".*
  if ! CASE=$case CASE_REACH=$reach CASE_IN_ODB=$results/$odb CASE_IN_GROUPS=$results/spare_groups.txt \
       CASE_OUT_ODB=$work/$case.odb CASE_OUT_GROUPS=$work/$case.groups \
       "${OPENROAD_EXE:-openroad}" -exit -no_init -no_splash -threads 4 "$root/tests/spares_case.tcl" > "$work/$case.make.log" 2>&1 \
     || [ ! -s "$work/$case.odb" ]; then
    echo "FAIL $case: the scratch copy was not made ($work/$case.make.log)"
    failed=$((failed + 1))
    continue
  fi
  grep "^case:" "$work/$case.make.log"
  bash "$root/scripts/check_spares.sh" "$level" "$work/$case.odb" "$config" "$results/scan_chains.txt" \
    "$work/$case.groups" "$work/$case.rpt" > "$work/$case.check.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL $kind: " "$work/$case.rpt"; then
    echo "PASS $case fails the check: $(grep -m1 "^FAIL $kind: " "$work/$case.rpt")"
  else
    echo "FAIL $case: the check exited $status without a $kind violation ($work/$case.check.log)"
    failed=$((failed + 1))
  fi
done
exit $((failed > 0))
