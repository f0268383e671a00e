# routing settings of a clean top flow; expect: PASS all
# run: top --def floorplan_top_clean.def
export PLATFORM = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
