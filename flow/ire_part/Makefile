SELF := $(abspath $(lastword $(MAKEFILE_LIST)))
ROOT := $(abspath $(dir $(SELF))/../..)
include $(ROOT)/tools/flow.mk

FLOW_HOME ?= /opt/orfs/flow
THREADS := 6
WORK := $(ROOT)/build/part_flow
RESULTS := $(WORK)/results/asap7/ire_part/base
REPORTS := $(WORK)/reports/asap7/ire_part/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# cells that the platform bars, and the flops with Q, which have no scan twin;
# synthesis also leaves out the scan flops, which layout then sizes freely
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*
SYNTH_DONT_USE := $(DONT_USE) SDF*

# synthesis at the slow corner, in the three threshold flavours the flow loads
VT := L R SL
SS_LIBS := $(foreach vt,$(VT), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
MACROS := fakeram_256x64 fakeram7_128x64 fakeram_32x46
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
RTL ?= $(sort $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/part/*.sv))
CONSTRAINTS := $(ROOT)/constraints/ire_part.common.sdc $(ROOT)/constraints/ire_part.func.sdc $(ROOT)/constraints/ire_part.flow.sdc

NETLIST := $(RESULTS)/1_2_yosys.v
NETLIST_SDC := $(RESULTS)/1_2_yosys.sdc

# the flow takes the netlist as made here: -o keeps it from running its own synthesis
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/ire_part/config.mk WORK_HOME=$(WORK) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
  -o $(NETLIST) -o $(NETLIST_SDC)

.PHONY: synth floorplan place report cts grt route final report_final views images picture clean
synth: $(NETLIST) $(NETLIST_SDC)

$(NETLIST): $(RTL) $(CONSTRAINTS) $(ROOT)/tools/synth.tcl
	mkdir -p $(RESULTS) $(REPORTS) $(WORK)/logs
	SYNTH_TOP=ire_part SYNTH_FILES="$(RTL)" SYNTH_SDC=$(ROOT)/constraints/ire_part.func.sdc \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_EXTRA_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_THREADS=$(THREADS) SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(REPORTS) \
	$(SYNTH_CMD) > $(WORK)/logs/synth.log 2>&1 || (tail -30 $(WORK)/logs/synth.log; exit 1)
	mv $@.tmp $@
	# a new netlist makes every later stage stale
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*

# the flow reads the layout SDC from the constraints folder, so that its own files are found
$(NETLIST_SDC): $(CONSTRAINTS)
	mkdir -p $(RESULTS)
	echo "source $(ROOT)/constraints/ire_part.flow.sdc" > $@

floorplan: synth
	$(ORFS) floorplan
	$(MAKE) -f $(SELF) $(RESULTS)/2_floorplan.def

place: floorplan
	$(ORFS) place
	$(MAKE) -f $(SELF) $(RESULTS)/3_3_place_gp.def $(RESULTS)/3_place.def report

# the flow rebuilds earlier stages itself where they are stale
cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

# 6_final.odb, .def (for the sign-off), .v, .spef and .gds, then the timing of both modes
final:
	$(ORFS) finish
	$(MAKE) -f $(SELF) report_final

report_final:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ire_part/report_final.tcl REPORT_MODE=func CONSTRAINTS_DIR=$(ROOT)/constraints RUN_LOG_NAME_STEM=6_report_func
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ire_part/report_final.tcl REPORT_MODE=shift CONSTRAINTS_DIR=$(ROOT)/constraints RUN_LOG_NAME_STEM=6_report_shift

$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_splash $(FLOW_HOME)/scripts/write_def.tcl

report:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ire_part/report_place.tcl REPORT_MODE=func CONSTRAINTS_DIR=$(ROOT)/constraints RUN_LOG_NAME_STEM=3_report_func
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ire_part/report_place.tcl REPORT_MODE=shift CONSTRAINTS_DIR=$(ROOT)/constraints RUN_LOG_NAME_STEM=3_report_shift

# views for the top, from the latest stage (VIEW_SOURCE), each corner in a session of its own
VIEW_SOURCE ?= 6_final
VIEW_SDC := $(RESULTS)/ire_part_views.sdc
VIEW_LEF := $(RESULTS)/ire_part.lef
VIEW_PINS := 205
VIEW_RUN = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ire_part/views.tcl VIEW_SOURCE=$(VIEW_SOURCE) VIEW_SDC=$(VIEW_SDC)

views: $(VIEW_LEF) $(RESULTS)/ire_part_slow.lib $(RESULTS)/ire_part_fast.lib $(RESULTS)/ire_part_typical.lib
	tclsh $(ROOT)/flow/ire_part/views_check.tcl $(VIEW_PINS) $(VIEW_LEF) $(RESULTS)/ire_part_slow.lib $(RESULTS)/ire_part_fast.lib

$(RESULTS)/6_final.odb:
	$(MAKE) -f $(SELF) final

$(VIEW_SDC): $(ROOT)/constraints/ire_part.func.sdc $(ROOT)/constraints/ire_part.common.sdc $(ROOT)/flow/ire_part/view_sdc.tcl
	mkdir -p $(RESULTS)
	tclsh $(ROOT)/flow/ire_part/view_sdc.tcl $< $@

$(VIEW_LEF) $(RESULTS)/ire_part_slow.lib &: $(RESULTS)/$(VIEW_SOURCE).odb $(VIEW_SDC) $(ROOT)/flow/ire_part/views.tcl
	$(VIEW_RUN) CORNERS=slow VIEW_LIB=$(RESULTS)/ire_part_slow.lib VIEW_LEF=$(VIEW_LEF) RUN_LOG_NAME_STEM=views_slow

$(RESULTS)/ire_part_fast.lib: $(RESULTS)/$(VIEW_SOURCE).odb $(VIEW_SDC) $(ROOT)/flow/ire_part/views.tcl
	$(VIEW_RUN) CORNERS=fast VIEW_LIB=$@ RUN_LOG_NAME_STEM=views_fast

# the typical view serves the top's power and clock-slew checks
$(RESULTS)/ire_part_typical.lib: $(RESULTS)/$(VIEW_SOURCE).odb $(VIEW_SDC) $(ROOT)/flow/ire_part/views.tcl
	$(VIEW_RUN) CORNERS=typical VIEW_LIB=$@ RUN_LOG_NAME_STEM=views_typical

# pictures come from openroad, which reads the router's DEF
IMAGE_RUN = TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef CELL_LEFS="$(filter-out %tech_1x_201209.lef,$(LEFS))" \
  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit $(ROOT)/flow/ire_part/images.tcl

images: $(RESULTS)/3_place.def
	IMAGE_DEF=$< IMAGE_VIEW=place IMAGE_WIDTH=1600 IMAGE_FILE=$(WORK)/ire_part_place.png $(IMAGE_RUN)

# the README's picture of the routed partition, drawn three times as wide and scaled down,
# because openroad leaves out what is under a pixel
picture: $(RESULTS)/6_final.def
	IMAGE_DEF=$< IMAGE_VIEW=route IMAGE_WIDTH=1500 IMAGE_FILE=$(WORK)/ire_part_wide.png $(IMAGE_RUN)
	magick $(WORK)/ire_part_wide.png -resize 500x $(WORK)/ire_part.png

clean:
	rm -rf $(WORK)/results/asap7/ire_part $(WORK)/logs/asap7/ire_part $(WORK)/reports/asap7/ire_part $(WORK)/objects/asap7/ire_part
