FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME = ire_part
export DESIGN_NICKNAME = ire_part
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/part/*.sv))
export SDC_FILE = $(ROOT)/constraints/ire_part.flow.sdc

# libraries and corners
MACROS = fakeram_256x64 fakeram7_128x64 fakeram_32x46
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# spare cells: one group of this mix (master:count) within reach of every register, the flop
# in every group (1) or every second one (2); the expected group count sizes the outline
export SPARE_MIX = INVx1_ASAP7_75t_R:6 NAND2x1_ASAP7_75t_R:3 NOR2x1_ASAP7_75t_R:2 AOI21x1_ASAP7_75t_R:1
export SPARE_MIX += OAI21x1_ASAP7_75t_R:4 AOI22x1_ASAP7_75t_R:1 XOR2x2_ASAP7_75t_R:1 BUFx2_ASAP7_75t_R:1
export SPARE_MIX += SDFHx1_ASAP7_75t_R:1
export SPARE_FLOP_EVERY = 2
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_GROUPS = 38
export SPARE_PITCH = 20
export SPARE_REACH = 20
# the stage places for 1 um less, which legalization and the later stages' moves use up
export SPARE_MARGIN = 1.0
export SPARE_BANK_MASTER = fakeram_256x64
export SPARE_PIN_BAND = 6
export SPARE_PROCS_TCL = $(ROOT)/scripts/spares_procs.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# floorplan: the outline at 53 % of the measured content and the spare groups
SPARE_OUTLINE = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  "$(SPARE_MIX) $(SPARE_TIE_LOW):1 $(SPARE_TIE_HIGH):1" $(SPARE_FLOP_EVERY) $(SPARE_GROUPS)
export DIE_AREA := $(shell tclsh $(FLOW_DIR)/outline.tcl die $(SPARE_OUTLINE))
export CORE_AREA := $(shell tclsh $(FLOW_DIR)/outline.tcl core $(SPARE_OUTLINE))
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export EXPANSION_WEIGHTS ?= u_front.u_expansion.*
export PROJECTION_WEIGHTS ?= u_back.*
export DEPTHWISE_TAPS ?= *.u_taps.*
export BIASES ?= *.u_biases.*
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# grid vias on the SRAMs' pins drawn again with an M4 enclosure that is legal without the pin
export POST_PDN_TCL = $(FLOW_DIR)/pdn_post.tcl
export MACRO_PIN_VIAS_TCL = $(ROOT)/scripts/macro_pin_vias_procs.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = 8
export SCAN_NO_TAIL ?= *sync*stage?0?*

# clock tree: the SRAMs join the register tree after it is built, and repair
# follows with the constraints read again (PART_SDC), both in the hooks
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export PART_SDC := $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# repair margins; the top's flat timing reads hold inside the partition some ps worse
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# routing and finish; the SRAMs have no layout, so their cells stay empty in the GDS
export GDS_ALLOW_EMPTY = fakeram.*
