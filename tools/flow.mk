# the router runs every layout step of the flow in place of openroad
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# synthesis runs outside the flow; its inputs are the SYNTH_* variables of tools/synth.tcl
TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
SYNTH_EXE ?= /usr/local/bin/gatesyn
SYNTH_CMD = $(SYNTH_EXE) $(abspath $(TOOLS_DIR))/synth.tcl

# the router's own settings, which layout hooks source where the variable is set
export ROUTER_SETTINGS_TCL ?= $(abspath $(TOOLS_DIR))/router_settings.tcl
