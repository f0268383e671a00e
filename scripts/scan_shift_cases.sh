#!/usr/bin/env bash
# the small cases of tests/cases: each must fail exactly the chains on its "// fails:" line, and where it
# has a "// capture:" line, the capture case must pass, or fail with that text in its reason
set -u
cd "$(dirname "$0")/.."
mkdir -p build/scan/cases
status=0

run_case() {
  local name=$1 chains=$2
  shift 2
  local log=build/scan/cases/$name.log
  local capture
  capture=$(sed -n 's|^// capture: *||p' "tests/cases/$name.v" | head -1)
  local options=()
  [ -n "$capture" ] && options=(--capture)
  python3 scripts/scan_shift.py "$@" "${options[@]}" --chains "$chains" --build "build/scan/cases/$name" --threads 1 > "$log" 2>&1
  local code=$?
  local expected actual
  expected=$(sed -n 's|^// fails: *||p' "tests/cases/$name.v" | head -1)
  actual=$(sed -n 's/^chain *\([0-9]*\) .* FAIL .*/\1/p' "$log" | tr '\n' ' ' | sed 's/ $//')
  [ -n "$actual" ] || actual=none
  local verdict=none capture_right=1
  if [ -n "$capture" ]; then
    verdict=$(sed -n 's/^capture: \(PASS\|FAIL.*\), [0-9]* s$/\1/p' "$log" | head -1)
    case $capture in
      pass) [ "$verdict" = PASS ] || capture_right=0 ;;
      fail\ *) case $verdict in "FAIL ("*"${capture#fail }"*) ;; *) capture_right=0 ;; esac ;;
      *) echo "FAIL $name: capture line '$capture' not understood"; status=1; return ;;
    esac
  fi
  local exit_right=0
  if [ "$actual" = none ] && [ "$capture" != "${capture#fail}" ]; then [ $code -ne 0 ] && exit_right=1
  elif [ "$actual" = none ]; then [ $code -eq 0 ] && exit_right=1
  else [ $code -ne 0 ] && exit_right=1; fi
  if ! grep -q '^[0-9]* passed, [0-9]* failed$' "$log"; then
    echo "FAIL $name: no result line (see $log)"
    status=1
  elif [ -n "$capture" ] && [ -z "$verdict" ]; then
    echo "FAIL $name: no capture verdict (see $log)"
    status=1
  elif [ "$expected" = "$actual" ] && [ $exit_right -eq 1 ] && [ $capture_right -eq 1 ]; then
    echo "PASS $name: failing chains $actual, capture $verdict, exit $code"
  else
    echo "FAIL $name: failing chains $actual (expected $expected), capture $verdict (expected $capture), exit $code (see $log)"
    status=1
  fi
}

run_case scan_clean tests/cases/scan_case.chains --netlist tests/cases/scan_clean.v
run_case scan_crossed tests/cases/scan_case.chains --netlist tests/cases/scan_crossed.v
run_case scan_open tests/cases/scan_case.chains --netlist tests/cases/scan_open.v
run_case scan_hier tests/cases/scan_hier.chains --netlist tests/cases/scan_clean.v --netlist tests/cases/scan_hier.v --top scan_hier

# clock gates in the clock paths, and capture through the closed ones
run_case scan_gated tests/cases/scan_case.chains --netlist tests/cases/scan_gated.v --gate-groups tests/cases/scan_gated.groups
run_case scan_gated_free tests/cases/scan_case.chains --netlist tests/cases/scan_gated_free.v --gate-groups tests/cases/scan_gated.groups
run_case scan_gated_open tests/cases/scan_case.chains --netlist tests/cases/scan_gated_open.v
run_case scan_gated_hier tests/cases/scan_gated_hier.chains --netlist tests/cases/scan_gated.v --netlist tests/cases/scan_gated_hier.v --top scan_gated_hier
exit $status
