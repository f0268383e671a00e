FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME = ire_top
export DESIGN_NICKNAME = ire_top
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/top/*.sv))
export SDC_FILE = $(ROOT)/constraints/ire_top.flow.sdc

# the partition enters as its abstract and timing views, copied from the partition's flow
PART_VIEWS ?= $(ROOT)/build/top_flow/part_views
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
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_PART_CHAINS ?= $(PART_VIEWS)/scan_chains.txt
export SCAN_NO_TAIL ?= *sync*stage?0?*
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(FLOW_DIR)/reset_trunk.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# spare cells: one group of this mix (master:count) within reach of every register of the top,
# the flop in every group (1) or every second one (2), in the regions before legalization
export SPARE_MIX = INVx1_ASAP7_75t_R:3 NAND2x1_ASAP7_75t_R:3 NOR2x1_ASAP7_75t_R:3 AOI21x1_ASAP7_75t_R:1
export SPARE_MIX += OAI21x1_ASAP7_75t_R:2 AOI22x1_ASAP7_75t_R:1 XOR2x2_ASAP7_75t_R:1 BUFx2_ASAP7_75t_R:1
export SPARE_MIX += SDFHx1_ASAP7_75t_R:1
export SPARE_FLOP_EVERY = 2
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_PITCH = 30
export SPARE_REACH = 30
# the stage places for 1 um less, which legalization and the later stages' moves use up
export SPARE_MARGIN = 1.0
export SPARE_PROCS_TCL = $(ROOT)/scripts/spares_procs.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# repair margins: the stream inputs lost 25 to 30 ps from the global routes to extraction
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 10

# clock tree: repair follows with the constraints read again (TOP_SDC) in the hook
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL ?= $(FLOW_DIR)/cts_repair.tcl
export TOP_SDC := $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 16

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose

# the partitions' layout joins the top's in the GDS; their SRAMs have none
export ADDITIONAL_GDS = $(PART_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*

# final report: M8 and M9 resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
