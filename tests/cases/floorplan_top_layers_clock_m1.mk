# clocks may be routed on M1 in the top; expect: FAIL routing_layers
# run: top
export PLATFORM = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M1
