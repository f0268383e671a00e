# MAX_ROUTING_LAYER is not set, so the platform default of M7 would apply; expect: FAIL routing_layers
# run: part --stage final --require-scan
export PLATFORM = asap7
export MIN_ROUTING_LAYER = M2
