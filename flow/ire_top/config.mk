FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME = ire_top
export DESIGN_NICKNAME = ire_top
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/top/*.sv))
export SDC_FILE = $(ROOT)/constraints/ire_top.func.sdc

# the partition enters as its abstract and timing views, from the partition's flow
PART_VIEWS ?= $(ROOT)/build/part_flow/results/asap7/ire_part/base
PART_LEF ?= $(PART_VIEWS)/ire_part.lef
PART_SLOW_LIB ?= $(PART_VIEWS)/ire_part_slow.lib
PART_FAST_LIB ?= $(PART_VIEWS)/ire_part_fast.lib

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_SLOW_LIB)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_FAST_LIB)

# floorplan, sized from the partition's outline
export DIE_AREA := $(shell tclsh $(FLOW_DIR)/outline.tcl $(PART_LEF) die)
export CORE_AREA := $(shell tclsh $(FLOW_DIR)/outline.tcl $(PART_LEF) core)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/keepout.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(FLOW_DIR)/reset_trunk.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# final report: M8 and M9 resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
