SELF := $(abspath $(lastword $(MAKEFILE_LIST)))
ROOT := $(abspath $(dir $(SELF))/../..)
include $(ROOT)/tools/flow.mk

FLOW_HOME ?= /opt/orfs/flow
# the Python that holds the klayout module, as the machine names it
PYTHON_EXE ?= $(error PYTHON_EXE must name a Python with the klayout module)
THREADS := 6
WORK := $(ROOT)/build/top_flow
RESULTS := $(WORK)/results/asap7/ire_top/base
REPORTS := $(WORK)/reports/asap7/ire_top/base
LOGS := $(WORK)/logs/asap7/ire_top/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The partition's views, chain list and GDS are copied from its flow (make part-views), so that
# one layout of the top sees one version of them while the partition's flow runs on.
PART_SOURCE ?= $(ROOT)/build/part_flow/results/asap7/ire_part/base
PART_VIEWS ?= $(WORK)/part_views
PART_FILES := ire_part.lef ire_part_slow.lib ire_part_fast.lib 6_final.gds 6_final.v scan_chains.txt
PART_LEF ?= $(PART_VIEWS)/ire_part.lef
PART_SLOW_LIB ?= $(PART_VIEWS)/ire_part_slow.lib
PART_FAST_LIB ?= $(PART_VIEWS)/ire_part_fast.lib

# cells that the platform bars, and the flops with Q, which have no scan twin;
# synthesis also leaves out the scan flops, which layout then sizes freely
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*
SYNTH_DONT_USE := $(DONT_USE) SDF*

# synthesis at the slow corner, in the three threshold flavours the flow loads, with the
# partition as its timing view
VT := L R SL
SS_LIBS := $(foreach vt,$(VT), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PART_LEF)
RTL ?= $(sort $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/top/*.sv))
CONSTRAINTS := $(ROOT)/constraints/ire_top.func.sdc
FLOW_CONSTRAINTS := $(ROOT)/constraints/ire_top.flow.sdc

NETLIST := $(RESULTS)/1_2_yosys.v
NETLIST_SDC := $(RESULTS)/1_2_yosys.sdc

# the flow takes the netlist as made here: -o keeps it from running its own synthesis
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/ire_top/config.mk WORK_HOME=$(WORK) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
  PART_VIEWS=$(PART_VIEWS) PART_LEF=$(PART_LEF) PART_SLOW_LIB=$(PART_SLOW_LIB) PART_FAST_LIB=$(PART_FAST_LIB) \
  -o $(NETLIST) -o $(NETLIST_SDC)

STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_place

.PHONY: part-views synth floorplan place report cts grt route final eco scan-check scan-shift images picture clean
part-views:
	mkdir -p $(PART_VIEWS)
	cd $(PART_SOURCE) && cp -p $(PART_FILES) $(PART_VIEWS)/
	# the partition's via cells are renamed, so that the GDS merge keeps them apart from the top's
	$(PYTHON_EXE) $(ROOT)/flow/ire_top/part_gds.py $(PART_SOURCE)/6_final.gds $(PART_VIEWS)/6_final.gds ire_part_
	touch -r $(PART_SOURCE)/6_final.gds $(PART_VIEWS)/6_final.gds
	cd $(PART_VIEWS) && md5sum $(PART_FILES) > views.md5 && cat views.md5

synth: $(NETLIST) $(NETLIST_SDC)

$(NETLIST): $(RTL) $(CONSTRAINTS) $(PART_LEF) $(PART_SLOW_LIB) $(ROOT)/tools/synth.tcl
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	SYNTH_TOP=ire_top SYNTH_FILES="$(RTL)" SYNTH_SDC=$(CONSTRAINTS) \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_EXTRA_LIBS="$(PART_SLOW_LIB)" SYNTH_LEFS="$(LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_THREADS=$(THREADS) SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(REPORTS) \
	$(SYNTH_CMD) > $(LOGS)/synth.log 2>&1 || (tail -30 $(LOGS)/synth.log; exit 1)
	mv $@.tmp $@
	# a new netlist makes every later stage stale
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*

# the flow reads the layout constraints from their own folder, so that the files they source are found
$(NETLIST_SDC): $(CONSTRAINTS) $(FLOW_CONSTRAINTS)
	mkdir -p $(RESULTS)
	echo "source $(FLOW_CONSTRAINTS)" > $@
	# the flow is told that this file is old, so the stages that read the constraints go here
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*

floorplan: synth
	$(ORFS) floorplan
	$(MAKE) -f $(SELF) $(foreach stage,$(filter 2_%,$(STAGES)),$(RESULTS)/$(stage).def)

place: floorplan
	$(ORFS) place
	$(MAKE) -f $(SELF) $(foreach stage,$(filter 3_%,$(STAGES)),$(RESULTS)/$(stage).def) report

# the flow rebuilds earlier stages itself where they are stale
cts:
	$(ORFS) cts
	$(MAKE) -f $(SELF) report-4_cts

grt:
	$(ORFS) grt
	$(MAKE) -f $(SELF) report-5_1_grt

route:
	$(ORFS) route

# 6_final.odb, .def (for the sign-off), .v, .spef and the GDS with the partitions merged, then
# the timing of both modes
final:
	$(ORFS) finish
	$(MAKE) -f $(SELF) report-6_final-func report-6_final-shift

# A setup repair on the extraction of 6_final, with only new and resized cells legalized and
# their nets routed again. It writes 7_eco.* beside 6_final and leaves those as they are.
# The margin of 40 ps covers the flat analysis: there the mean clock arrival, from which the
# port budgets count, takes in the partitions' registers and lies 17 ps later than in the
# top's own analysis, and a weight input that met by 13.8 ps here missed by 3.0 ps flat.
ECO_SETUP_MARGIN ?= 40
eco:
	rm -f $(RESULTS)/7_eco.*
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ire_top/eco.tcl CONSTRAINTS_DIR=$(ROOT)/constraints \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) RUN_LOG_NAME_STEM=7_eco
	$(ORFS) -f $(ROOT)/flow/ire_top/eco.mk eco-gds
	$(MAKE) -f $(SELF) report-7_eco-func report-7_eco-shift

$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_splash $(FLOW_HOME)/scripts/write_def.tcl

# timing after global placement, and after buffering, setup repair and legalization
report: report-3_3_place_gp report-3_place

report-%:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ire_top/report.tcl REPORT_STAGE=$(word 1,$(subst -, ,$*)) \
	  REPORT_MODE=$(word 2,$(subst -, ,$*)) CONSTRAINTS_DIR=$(ROOT)/constraints RUN_LOG_NAME_STEM=report_$*

# one port's setup and hold paths in full at one corner, on a routed stage with the flow's
# extraction and the sign-off constraints of one mode
TRACE_PORT ?= s_axis_wgt_tdata[62]
TRACE_STAGE ?= 7_eco
TRACE_MODE ?= func
TRACE_CORNER ?= slow
port-trace:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ire_top/port_trace.tcl CORNERS=$(TRACE_CORNER) TRACE_STAGE=$(TRACE_STAGE) \
	  TRACE_MODE=$(TRACE_MODE) TRACE_PORT='$(TRACE_PORT)' CONSTRAINTS_DIR=$(ROOT)/constraints \
	  RUN_LOG_NAME_STEM=port_trace_$(TRACE_MODE)_$(TRACE_CORNER)

# the chains traced in the database against their list; the same check with two scan inputs
# swapped must fail
CHECK_STAGE ?= 6_final
scan-check:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ire_top/scan_check.tcl CHECK_STAGE=$(CHECK_STAGE) RUN_LOG_NAME_STEM=scan_check
	! $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ire_top/scan_check.tcl CHECK_STAGE=$(CHECK_STAGE) CHECK_FAULT=1 RUN_LOG_NAME_STEM=scan_check_fault

# the project's scan shift simulation of all 17 chains, through the partitions' netlist
SCAN_STAGE ?= 7_eco
scan-shift:
	python3 $(ROOT)/scripts/scan_shift.py --netlist $(RESULTS)/$(SCAN_STAGE).v --netlist $(PART_VIEWS)/6_final.v \
	  --chains $(RESULTS)/scan_chains.txt --top ire_top --build $(WORK)/scan_shift \
	  --clock clk --clock pclk --hold presetn=1 --threads $(THREADS)

# pictures come from openroad, which reads the router's DEF
IMAGE_STAGE ?= 6_final
IMAGE_RUN = TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  SC_LEFS="$(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
  PART_LEF=$(PART_LEF) IMAGE_DEF=$(RESULTS)/$(IMAGE_STAGE).def QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads $(THREADS) -exit $(ROOT)/flow/ire_top/images.tcl

images: $(RESULTS)/$(IMAGE_STAGE).def
	$(foreach view,place route grid,IMAGE_VIEW=$(view) IMAGE_WIDTH=2000 IMAGE_FILE=$(WORK)/top_$(view).png $(IMAGE_RUN) &&) true
	IMAGE_VIEW=keepout IMAGE_WIDTH=1400 IMAGE_FILE=$(WORK)/top_keepout.png $(IMAGE_RUN)

# the README's picture of the routed top, 800 pixels wide; openroad leaves out cells and wires
# under a pixel, so it draws three times as wide and the picture is scaled down
picture: $(RESULTS)/$(IMAGE_STAGE).def
	IMAGE_VIEW=route IMAGE_WIDTH=2400 IMAGE_FILE=$(WORK)/ire_top_wide.png $(IMAGE_RUN)
	magick $(WORK)/ire_top_wide.png -resize 800x $(WORK)/ire_top.png

clean:
	rm -rf $(WORK)/results/asap7/ire_top $(WORK)/logs/asap7/ire_top $(WORK)/reports/asap7/ire_top $(WORK)/objects/asap7/ire_top
