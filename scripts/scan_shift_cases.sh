#!/usr/bin/env bash
# the small cases of tests/cases: each must fail exactly the chains on its "// fails:" line
set -u
cd "$(dirname "$0")/.."
mkdir -p build/scan/cases
status=0

run_case() {
  local name=$1 chains=$2
  shift 2
  local log=build/scan/cases/$name.log
  python3 scripts/scan_shift.py "$@" --chains "$chains" --build "build/scan/cases/$name" --threads 1 > "$log" 2>&1
  local code=$?
  local expected actual
  expected=$(sed -n 's|^// fails: *||p' "tests/cases/$name.v" | head -1)
  actual=$(sed -n 's/^chain *\([0-9]*\) .* FAIL .*/\1/p' "$log" | tr '\n' ' ' | sed 's/ $//')
  [ -n "$actual" ] || actual=none
  local exit_right=0
  if [ "$actual" = none ]; then [ $code -eq 0 ] && exit_right=1; else [ $code -ne 0 ] && exit_right=1; fi
  if ! grep -q '^[0-9]* passed, [0-9]* failed$' "$log"; then
    echo "FAIL $name: no result line (see $log)"
    status=1
  elif [ "$expected" = "$actual" ] && [ $exit_right -eq 1 ]; then
    echo "PASS $name: failing chains $actual, exit $code"
  else
    echo "FAIL $name: failing chains $actual (expected $expected), exit $code (see $log)"
    status=1
  fi
}

run_case scan_clean tests/cases/scan_case.chains --netlist tests/cases/scan_clean.v
run_case scan_crossed tests/cases/scan_case.chains --netlist tests/cases/scan_crossed.v
run_case scan_open tests/cases/scan_case.chains --netlist tests/cases/scan_open.v
run_case scan_hier tests/cases/scan_hier.chains --netlist tests/cases/scan_clean.v --netlist tests/cases/scan_hier.v --top scan_hier
exit $status
