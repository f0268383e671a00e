# MAX_ROUTING_LAYER is set under a make conditional; expect: FAIL routing_layers
# run: part --stage final --require-scan
export PLATFORM = asap7
export MIN_ROUTING_LAYER = M2
ifeq ($(FAST),1)
export MAX_ROUTING_LAYER = M7
else
export MAX_ROUTING_LAYER = M5
endif
