#!/usr/bin/env bash
# every check that CI runs; a step that cannot run counts as failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
results=build/ci/results.txt
: > $results

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a $results
  else
    { echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
      tail -15 "build/ci/$name.log" | sed 's/^/    /'; } > "build/ci/$name.fail"
    echo "FAIL $name ($((SECONDS - start)) s)" >> $results
    cat "build/ci/$name.fail"
  fi
}

step lint make lint
step model make model-test
step unit make unit
step fourstate make fourstate
step reset_crossings make reset-crossings
step reset_crossings_cases make reset-crossings-cases

# two lanes side by side: the sign-off command's RTL checks on 10 cores, and the
# simulations, proofs and layout steps, which use 4 threads or fewer each
(
  step signoff_part_bench signoff run signoff/ire_part.toml -j 10 --only lock,design,bench --out build/signoff/ci_part_bench
  step signoff_part_mutants signoff run signoff/ire_part.toml -j 10 --only mutants --out build/signoff/ci_part_mutants
  step signoff_top_bench signoff run signoff/ire_top.toml -j 10 --only lock,design,bench --out build/signoff/ci_top_bench
  step signoff_top_mutants signoff run signoff/ire_top.toml -j 10 --only mutants --out build/signoff/ci_top_mutants
  # coverage joins CI from RTL freeze on
  step signoff_part_coverage signoff run signoff/ire_part.toml -j 10 --only coverage --out build/signoff/ci_part_coverage
  step signoff_top_coverage signoff run signoff/ire_top.toml -j 10 --only coverage --out build/signoff/ci_top_coverage
) &
signoff_lane=$!

step lockstep make lockstep
step formal_mutants make formal-mutants
step part_place make part-place
step part_hygiene make part-hygiene
step part_hygiene_case bash -c '! make part-hygiene CHECK_SDC=$PWD/tests/cases/hygiene_no_input_delay.sdc'
step part_equiv make equiv-part
step part_scan_shift make scan-shift-part
step scan_shift_cases make scan-shift-cases
step part_final make part-final
step part_spares make spares-part
step part_spares_cases make spares-cases
step part_eco_base_case make eco-base-case
step part_eco_samples_cases make eco-samples-cases
step part_macro_pin_vias make macro-pin-vias-part
step part_macro_pin_vias_case make macro-pin-vias-case
step part_views make part-views
step top_place make top-place
step top_equiv make equiv-top
step part_early signoff run signoff/ire_part.toml -j 4 --early build/part_flow/results/asap7/ire_part/base/3_place.def --out build/signoff/ci_part_early
step top_early signoff run signoff/ire_top.toml -j 4 --early build/top_flow/results/asap7/ire_top/base/3_place.def --out build/signoff/ci_top_early
step floorplan_check make floorplan-check
step floorplan_cases make floorplan-cases
step handoff_tables_cases make handoff-tables-cases
step vt_share make vt-share
step vt_share_case bash -c '! python3 scripts/vt_share.py tests/cases/vt_share_over_limit.v'
step vt_share_fill_case bash -c '! python3 scripts/vt_share.py tests/cases/vt_share_diluted.def'

wait $signoff_lane

passed=$(grep -c '^PASS ' $results)
failed=$(grep -c '^FAIL ' $results)
if [ "$failed" -gt 0 ]; then
  echo "failed: $(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' $results | tr '\n' ' ')"
fi
expected=$(grep -c '^ *step [a-z]' "$0")
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "only $((passed + failed)) of $expected steps reported"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
