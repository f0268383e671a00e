# MAX_ROUTING_LAYER names another variable, which the check does not follow; expect: FAIL routing_layers
# run: part --stage final --require-scan
export PLATFORM = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = $(TOP_SIGNAL_LAYER)
