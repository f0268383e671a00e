#!/usr/bin/env bash
# make signoff: the whole build, the sign-off command at both levels and the own checks on
# the final layouts, each step timed; build/signoff_all/summary.txt keeps the verdicts
set -u
cd "$(dirname "$0")/.."
out=build/signoff_all
mkdir -p $out
rm -f $out/signoff_top.failed
summary=$out/summary.txt
failed=0
start_all=$SECONDS
{
  echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . ':!build' || echo ' (tree differs from it)')"
  echo "started $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo "sign-off flags: ${SIGNOFF_FLAGS:-none}"
} > $summary

step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=PASS
  "$@" > "$out/$name.log" 2>&1 || status=FAIL
  [ $status = PASS ] || failed=$((failed + 1))
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$out/$name.log" | tail -1)
  echo "$status $name $((SECONDS - start)) s${verdict:+ | $verdict}" | tee -a $summary
  [ $status = PASS ] || tail -15 "$out/$name.log" | sed 's/^/    /'
}

top_def=build/top_flow/results/asap7/ire_top/base/7_eco.def

step build make all
# SIGNOFF_FLAGS=--release runs the release bars in the same runs
step signoff_part signoff run signoff/ire_part.toml -j 8 ${SIGNOFF_FLAGS:-}
# the committed feed points must be those of the layout just built
step feed_points bash -c "cp signoff/ire_top.toml $out/ire_top.toml && python3 signoff/ire_top_sources.py $top_def $out/ire_top.toml && diff -q signoff/ire_top.toml $out/ire_top.toml"
# the top's sign-off runs beside the own checks and the views, which only read the layouts
(
  failed=0
  step signoff_top signoff run signoff/ire_top.toml -j 8 ${SIGNOFF_FLAGS:-}
  echo $failed > $out/signoff_top.failed
) &
top_run=$!
step own_checks make own-checks
step views make views
step views_check make views-check
step tables make budgets pin-plan floorplan-table power-feed scan-table
wait $top_run
top_failed=$(cat $out/signoff_top.failed 2>/dev/null || echo 1)
failed=$((failed + top_failed))

echo "total $((SECONDS - start_all)) s, $failed failed" | tee -a $summary
[ $failed -eq 0 ]
