# the partition routes signals up to M7; expect: FAIL routing_layers
# run: part --stage final --require-scan
export PLATFORM = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
