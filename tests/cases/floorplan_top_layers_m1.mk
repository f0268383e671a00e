# the top routes signals on M1; expect: FAIL routing_layers
# run: top
export PLATFORM = asap7
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7
