#!/usr/bin/env bash
# usage: eco_cases.sh ECO_WORK RELEASED_RESULTS ROUTER, after make eco-part
set -u
work=${1:?ECO work folder of the partition}
release=${2:?released results of the partition}
runner=${3:?the router}
results=$work/results/asap7/ire_part/base
stage=$work/stage
cases=$work/cases
rm -rf "$cases"
mkdir -p "$cases"
failed=0

verdict() {
  if [ "$1" -eq 1 ] && grep -q -- "$2" "$3"; then echo "PASS $4"; else echo "FAIL $4 ($3)"; failed=1; fi
}

# wiring: the first vertical M3 segment of an untouched net, one track across
net=$(python3 - "$results/6_final.def" "$stage/changed_nets.txt" "$cases/moved.def" <<'PY'
import re, sys
changed = {line.split()[0] for line in open(sys.argv[2]) if line.strip()}
lines = open(sys.argv[1]).readlines()
inside, name, done = False, None, None
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
    elif inside and line.lstrip().startswith("- "):
        name = line.split()[1]
    elif inside and done is None and name and name not in changed:
        match = re.match(r"^(\s+(?:\+ ROUTED|NEW) M3 \( )(\d+)( \d+ \) \( \* \d+ \).*)$", line.rstrip("\n"))
        if match:
            head, x, tail = match.groups()
            lines[number] = f"{head}{int(x) + 36}{tail}\n"
            done = name
open(sys.argv[3], "w").writelines(lines)
print(done or "")
PY
)
[ -n "$net" ] || { echo "FAIL no untouched M3 segment found to move"; exit 1; }
python3 scripts/eco_wiring_compare.py "$release/6_final.def" "$cases/moved.def" --nets "$stage/changed_nets.txt" \
  --report "$cases/moved.rpt" > "$cases/moved.log" 2>&1
verdict $? "^  NETS $net: " "$cases/moved.log" "the wiring check fails on $net moved by one track"

# views: the first clock-to-output delay of the slow view, 2 ps later
python3 - "$results/ire_part_slow.lib" "$cases/slow.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r'timing_type : rising_edge;.*?cell_rise\([^)]*\) \{\s*values\("([-\d.]+)', text, re.S)
start = match.start(1)
text = text[:start] + f"{float(match.group(1)) + 2:.2f}" + text[match.end(1):]
open(sys.argv[2], "w").write(text)
PY
python3 scripts/eco_views_compare.py --corner "$release/ire_part_slow.lib" "$cases/slow.lib" > "$cases/views.log" 2>&1
verdict $? "rising_edge.* cell_rise differs by 2.00 ps" "$cases/views.log" "the views check fails on one arc 2 ps slower"

# edits: a pin of a dont_touch spare changed before its dont_touch is taken off
grep -v "^untouch" "$stage/edits.tsv" > "$cases/edits.tsv"
ECO_ODB=$release/6_final.odb ECO_EDITS=$cases/edits.tsv ECO_PATCHED=$cases/patched.odb ECO_PATCHED_DEF=$cases/patched.def \
  ECO_CHANGED=$cases/changed_nets.txt ECO_DONT_TOUCH=$cases/dont_touch.txt ECO_ADDED=$cases/added_pins.txt \
  "$runner" -exit -no_splash -threads 4 flow/eco/apply.tcl > "$cases/apply.log" 2>&1
status=$?
[ $status -ne 0 ] && status=1
verdict $status "is dont_touch, its pin" "$cases/apply.log" "the edits stop on a spare that is still dont_touch"
exit $failed
