# DETAILED_ROUTE_ARGS names a top routing layer of its own; expect: FAIL routing_layers
# run: part --stage final --require-scan
export PLATFORM = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export DETAILED_ROUTE_ARGS = -top_routing_layer M7
