# routing settings of a clean partition flow; expect: PASS all
# run: part --def floorplan_part_clean.def --stage final --require-scan
export PLATFORM = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
