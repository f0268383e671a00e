#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
root=$PWD

: "${OPENROAD_EXE:?set OPENROAD_EXE to the router, as the root Makefile does}"
sta=${STA:-sta}
threads=${THREADS:-4}
jobs=${JOBS:-2}
build=${FLAT_BUILD:-build/flat}
part_results=${PART_RESULTS:-build/part_flow/results/asap7/ire_part/base}
top_results=${TOP_RESULTS:-build/top_flow/results/asap7/ire_top/base}
modes=${MODES:-func shift}
corners=${CORNERS:-slow fast}
mkdir -p "$build/top" "$build/part"

# the partition's port budgets, from its constraints and the pins of its abstract
budgets=${FLAT_BUDGETS:-$build/budgets.csv}
if [ -z "${FLAT_BUDGETS:-}" ]; then
  rm -f "$budgets"
  tclsh scripts/port_budgets.tcl -lef "$part_results/ire_part.lef" \
    -mode func constraints/ire_part.func.sdc -mode shift constraints/ire_part.shift.sdc -o "$budgets" ||
    echo "no budget table: scripts/port_budgets.tcl failed"
fi

run_router() {
  local log=$1
  shift
  env "$@" "$OPENROAD_EXE" -no_splash -no_init -threads "$threads" -exit "$root/scripts/flat_timing_export.tcl" > "$log" 2>&1
}

# liberty of each corner, the SRAMs' typical view in both
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
declare -A liberty
for corner in slow fast; do
  [ $corner = slow ] && tag=SS || tag=FF
  files=""
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      files="$files $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib* 2>/dev/null || echo $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_missing.lib)"
    done
  done
  for macro in fakeram_256x64 fakeram7_128x64 fakeram_32x46; do
    files="$files $lib_dir/$macro.lib"
  done
  liberty[$corner]=$files
done

# partition: the routed layout, its SPEF for each corner or the flow's one extraction
part_stage=6_final
part_netlist=${PART_NETLIST:-$part_results/6_final.v}
if [ ! -e "$part_netlist" ] && [ -e "$part_results/6_final.odb" ]; then
  part_netlist=$build/part/6_final.v
  run_router "$build/part/export.log" EXPORT_ODB="$part_results/6_final.odb" EXPORT_NETLIST="$part_netlist" ||
    echo "the router could not write $part_netlist, see $build/part/export.log"
fi
declare -A part_spef top_spef
for corner in slow fast; do
  spef=$part_results/6_final_$corner.spef
  [ -e "$spef" ] || spef=$part_results/6_final.spef
  override=PART_SPEF_${corner^^}
  part_spef[$corner]=${!override:-$spef}
done

# top: the routed layout once it exists, before that the latest stage with estimated parasitics
top_stage=${TOP_STAGE:-}
if [ -z "$top_stage" ]; then
  for stage in 7_eco 6_final 5_route 5_1_grt 4_cts 3_place; do
    if [ -e "$top_results/$stage.odb" ]; then top_stage=$stage; break; fi
  done
fi
top_stage=${top_stage:-6_final}
clock_tree=1
[ "$top_stage" = 3_place ] && clock_tree=0
if [ "$top_stage" = 6_final ] || [ "$top_stage" = 7_eco ]; then
  top_label="routed ($top_stage), extracted parasitics"
  top_netlist=${TOP_NETLIST:-$top_results/$top_stage.v}
  if [ ! -e "$top_netlist" ] && [ -e "$top_results/$top_stage.odb" ]; then
    top_netlist=$build/top/$top_stage.v
    run_router "$build/top/export.log" EXPORT_ODB="$top_results/$top_stage.odb" EXPORT_NETLIST="$top_netlist" ||
      echo "the router could not write $top_netlist, see $build/top/export.log"
  fi
  for corner in slow fast; do
    spef=$top_results/${top_stage}_$corner.spef
    [ -e "$spef" ] || spef=$top_results/$top_stage.spef
    override=TOP_SPEF_${corner^^}
    top_spef[$corner]=${!override:-$spef}
  done
else
  top_label="$top_stage, not routed: parasitics estimated from placement"
  top_netlist=${TOP_NETLIST:-$build/top/$top_stage.v}
  estimate=$build/top/${top_stage}_estimated.spef
  if [ -e "$top_results/$top_stage.odb" ] && [ -z "${TOP_NETLIST:-}" ]; then
    rm -f "$build"/top/libs*.lef
    run_router "$build/top/export.log" EXPORT_ODB="$top_results/$top_stage.odb" EXPORT_NETLIST="$top_netlist" \
      EXPORT_DEF="$build/top/$top_stage.def" EXPORT_LEF="$build/top/libs.lef" ||
      echo "the router could not export $top_stage, see $build/top/export.log"
    # The router's own estimate writes its SPEF with capacitance 1e9 times too large for
    # the units it declares, so openroad estimates from the same placement instead.
    ESTIMATE_LEFS="$(ls "$build"/top/libs*.lef 2>/dev/null | tr '\n' ' ')" ESTIMATE_LIBERTY="${liberty[slow]}" \
      ESTIMATE_DEF="$build/top/$top_stage.def" ESTIMATE_SPEF="$estimate" \
      openroad -no_splash -no_init -threads "$threads" -exit scripts/flat_timing_estimate.tcl > "$build/top/estimate.log" 2>&1 ||
      echo "openroad could not estimate the top's parasitics, see $build/top/estimate.log"
  fi
  for corner in slow fast; do
    override=TOP_SPEF_${corner^^}
    top_spef[$corner]=${!override:-$estimate}
  done
fi

# one session for each mode and corner
session() {
  local mode=$1 corner=$2
  local out=$build/${mode}_$corner
  mkdir -p "$out"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out FLAT_LIBERTY="${liberty[$corner]}" \
    FLAT_TOP_STAGE="$top_label" FLAT_TOP_NETLIST="$top_netlist" FLAT_TOP_SPEF="${top_spef[$corner]}" \
    FLAT_PART_STAGE="routed ($part_stage)" FLAT_PART_NETLIST="$part_netlist" FLAT_PART_SPEF="${part_spef[$corner]}" \
    FLAT_SDC="$root/constraints/ire_top.$mode.sdc" FLAT_BUDGETS="$budgets" FLAT_CLOCK_TREE=$clock_tree \
    "$sta" -no_splash -threads $((threads / jobs > 0 ? threads / jobs : 1)) -exit "$root/scripts/flat_timing.tcl" > "$out/log" 2>&1
}

for mode in $modes; do
  for corner in $corners; do
    rm -f "$build/${mode}_$corner/log"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    session $mode $corner &
  done
done
wait

passed=0
failed=0
for mode in $modes; do
  for corner in $corners; do
    log=$build/${mode}_$corner/log
    last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -1)
    if [ -z "$last" ]; then
      echo "$mode $corner: no result, the session stopped early (see $log)"
      failed=$((failed + 1))
      continue
    fi
    echo "$mode $corner: $last ($build/${mode}_$corner/report.txt)"
    passed=$((passed + ${last%% *}))
    count=${last#*, }
    failed=$((failed + ${count%% *}))
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
