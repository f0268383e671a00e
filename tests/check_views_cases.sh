#!/bin/bash
# Each case names its expected result on its first line (expect: PASS all, or FAIL ITEM...) and
# its run on the second: the level checked and a fault put into one copied view. The other views
# are links to build/handoff, and the manifest is written again, so that it lists the faulty view.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cases=tests/cases
work=build/views_cases
handoff=${HANDOFF:-build/handoff}
passed=0
failed=0

for case in "$cases"/${VIEWS_CASES:-views_*}.txt; do
  name=$(basename "$case" .txt)
  header=$(sed -n 1p "$case")
  run=$(sed -n 2p "$case")
  if [[ $header != *"expect: "* || $run != "# run: "* ]]; then
    echo "SURPRISE $name: no expect or run line"
    failed=$((failed + 1))
    continue
  fi
  read -r status items <<< "${header##*expect: }"
  set -- ${run#"# run: "}
  level=$1 fault=$2
  shift 2

  # a copy of the views of both levels, links but for the faulty file
  copy=$work/$name/handoff
  rm -rf "$work/$name"
  mkdir -p "$copy"
  for folder in "$handoff"/ire_part "$handoff"/ire_top; do
    mkdir -p "$copy/$(basename "$folder")"
    for file in "$folder"/*; do
      ln -s "$(realpath "$file")" "$copy/$(basename "$folder")/$(basename "$file")"
    done
  done
  target=""
  if [ $# -gt 0 ]; then
    target=$copy/$level/$1
    shift
    [ -e "$target" ] && cp --remove-destination "$(realpath "$target")" "$target"
  fi
  if ! python3 tests/views_fault.py "$fault" $target "$@"; then
    echo "SURPRISE $name: the fault could not be made"
    failed=$((failed + 1))
    continue
  fi
  # a view that is gone leaves no manifest to write, so the one of the clean views stands in
  python3 flow/handoff/manifest.py --handoff "$copy" --part-stage case --top-stage case --output "$copy/manifest.tsv" \
    > /dev/null 2>&1 || cp "$handoff/manifest.tsv" "$copy/manifest.tsv"

  output=$(eval "$VIEWS_CHECK" --handoff "$copy" --level "$level" --work "$work/$name/check" --cache build/views_check/cache 2>&1)
  code=$?

  ok=1
  case $status in
    PASS) [ $code -eq 0 ] && ! grep -q '^FAIL' <<< "$output" || ok=0 ;;
    FAIL) [ $code -eq 1 ] || ok=0 ;;
    *) ok=0 ;;
  esac
  if [ "$status" = FAIL ]; then
    for item in $items; do
      grep -qF "FAIL $item " <<< "$output" || ok=0
    done
  fi

  if [ $ok -eq 1 ]; then
    echo "ok $name: $status $items"
    passed=$((passed + 1))
  else
    echo "SURPRISE $name: expected $status $items, exit $code"
    grep -E "^(FAIL|[0-9]+ passed|check_views|usage|Traceback)" <<< "$output" | head -20 | sed "s/^/    /"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
