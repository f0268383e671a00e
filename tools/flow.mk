# the router runs every layout step of the flow in place of openroad
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# synthesis runs outside the flow; its inputs are the SYNTH_* variables of tools/synth.tcl
TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
SYNTH_EXE ?= /usr/local/bin/gatesyn
SYNTH_CMD = $(SYNTH_EXE) $(abspath $(TOOLS_DIR))/synth.tcl
