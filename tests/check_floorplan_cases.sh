#!/bin/bash
# Each case names its expected result on its first line (expect: PASS all, FAIL ITEM... or
# NOT-YET ITEM) and its run on the second. A case file replaces the clean DEF or config.mk
# of its level; every other input is the clean one.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
passed=0
failed=0

for case in "$cases"/floorplan_*.def "$cases"/floorplan_*.mk; do
  name=$(basename "$case")
  header=$(sed -n 1p "$case")
  run=$(sed -n 2p "$case")
  if [[ $header != *"expect: "* || $run != "# run: "* ]]; then
    echo "SURPRISE $name: no expect or run line"
    failed=$((failed + 1))
    continue
  fi
  read -r status items <<< "${header##*expect: }"
  set -- ${run#"# run: "}
  level=$1
  shift

  if [ "$level" = part ]; then
    def=$cases/floorplan_part_clean.def config=$cases/floorplan_part_clean.mk
    views=(--lef "$cases/floorplan_bulk_cell.lef")
  else
    def=$cases/floorplan_top_clean.def config=$cases/floorplan_top_clean.mk
    views=(--part-lef "$cases/floorplan_part_abstract.lef")
  fi
  case $case in
    *.def) def=$case ;;
    *.mk) config=$case ;;
  esac
  options=()
  while [ $# -gt 0 ]; do
    case $1 in
      --def) def=$cases/$2; shift 2 ;;
      --config) config=$cases/$2; shift 2 ;;
      *) options+=("$1"); shift ;;
    esac
  done

  output=$("$root/scripts/check_floorplan.sh" "$level" --def "$def" --config "$config" "${views[@]}" "${options[@]}" 2>&1)
  code=$?

  ok=1
  case $status in
    PASS) [ $code -eq 0 ] && ! grep -q '^FAIL' <<< "$output" || ok=0 ;;
    FAIL) [ $code -eq 1 ] || ok=0 ;;
    NOT-YET) [ $code -eq 0 ] || ok=0 ;;
    *) ok=0 ;;
  esac
  if [ "$status" != PASS ]; then
    for item in $items; do
      grep -q "^$status $item " <<< "$output" || ok=0
    done
  fi

  if [ $ok -eq 1 ]; then
    echo "ok $name: $status $items"
    passed=$((passed + 1))
  else
    echo "SURPRISE $name: expected $status $items, exit $code"
    sed 's/^/    /' <<< "$output"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
