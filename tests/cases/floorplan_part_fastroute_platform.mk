# the platform FASTROUTE_TCL, which takes the layers from MIN and MAX_ROUTING_LAYER; expect: PASS all
# run: part --stage final --require-scan
export PLATFORM = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(PLATFORM_DIR)/fastroute.tcl
