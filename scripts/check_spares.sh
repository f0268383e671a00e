#!/bin/bash
set -u
if [ $# -ne 6 ]; then
  echo "usage: $0 part|top ODB CONFIG CHAINS GROUPS REPORT" >&2
  exit 2
fi
export SPARES_LEVEL=$1 SPARES_ODB=$2 SPARES_CONFIG=$3 SPARES_CHAINS=$4 SPARES_GROUPS=$5 SPARES_REPORT=$6
mkdir -p "$(dirname "$SPARES_REPORT")"
rm -f "$SPARES_REPORT"

log=$SPARES_REPORT.log
"${OPENROAD_EXE:-openroad}" -exit -no_init -no_splash -threads 4 "$(dirname "$0")/check_spares.tcl" > "$log" 2>&1
status=$?
grep -E '^(FAIL|spares )' "$log"
grep -E 'ERROR|^Error' "$log" | head -5 | sed 's/^/  log: /'

# a report without its closing line has not checked everything
if [ ! -s "$SPARES_REPORT" ] || ! tail -1 "$SPARES_REPORT" | grep -qE "^spares $SPARES_LEVEL: (PASS|FAIL)"; then
  echo "FAIL spares $SPARES_LEVEL: no complete report (exit $status)"
  exit 2
fi
if [ $status -ne 0 ] || ! tail -1 "$SPARES_REPORT" | grep -q ": PASS"; then
  exit 1
fi
