# a FASTROUTE_TCL of the design gives signals M2 to M7; expect: FAIL routing_layers
# run: part --stage final --require-scan
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PLATFORM = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(FLOW_DIR)/floorplan_part_fastroute.tcl
