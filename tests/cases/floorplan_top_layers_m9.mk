# the top routes signals on M8 and M9, which carry power; expect: FAIL routing_layers
# run: top
export PLATFORM = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
