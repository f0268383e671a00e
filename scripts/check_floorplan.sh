#!/bin/bash
set -u

usage() {
  echo "usage: $0 part|top --def FILE|--odb FILE --config FILE [--part-lef FILE] [--lef FILE]... [--stage place|final] [--require-scan]" >&2
  exit 2
}

[ $# -ge 1 ] || usage
level=$1
shift
case $level in
  part|top) ;;
  *) usage ;;
esac

def= odb= config= part_lef= extra_lefs= stage=final require_scan=0
while [ $# -gt 0 ]; do
  case $1 in
    --def) def=$2; shift 2 ;;
    --odb) odb=$2; shift 2 ;;
    --config) config=$2; shift 2 ;;
    --part-lef) part_lef=$2; shift 2 ;;
    --lef) extra_lefs="$extra_lefs $2"; shift 2 ;;
    --stage) stage=$2; shift 2 ;;
    --require-scan) require_scan=1; shift ;;
    *) usage ;;
  esac
done

# kit views
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$FLOW_HOME/platforms/asap7/lef
lefs="$kit/asap7_tech_1x_201209.lef"
for vt in R L SL; do lefs="$lefs $kit/asap7sc7p5t_28_${vt}_1x_220121a.lef"; done
if [ $level = part ]; then
  for macro in fakeram_256x64 fakeram7_128x64 fakeram_32x46; do lefs="$lefs $kit/$macro.lef"; done
elif [ -z "$odb" ]; then
  [ -n "$part_lef" ] || { echo "FAIL inputs missing the_partition_abstract_LEF (--part-lef)"; exit 2; }
  lefs="$lefs $part_lef"
fi

export FLOORPLAN_LEFS="$lefs$extra_lefs" FLOORPLAN_DEF=$def FLOORPLAN_ODB=$odb
export FLOORPLAN_CONFIG=$config FLOORPLAN_STAGE=$stage FLOORPLAN_REQUIRE_SCAN=$require_scan

# A run that stops before its summary line has not checked everything, so it fails.
log=$(mktemp)
trap 'rm -f "$log"' EXIT
"${OPENROAD_EXE:-openroad}" -exit -no_init -no_splash -threads 2 "$(dirname "$0")/check_floorplan_$level.tcl" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|NOT-YET|  )|^ire_(part|top): ' "$log"
grep -E 'ERROR|^Error' "$log" | head -5 | sed 's/^/  log: /'
if ! grep -qE "^ire_$level: [0-9]+ passed" "$log"; then
  echo "FAIL run incomplete exit_$status"
  exit 2
fi
exit $status
