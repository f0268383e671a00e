# hand-off views of both levels in build/handoff, from the final layouts
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS := 4
HANDOFF_DIR := $(CURDIR)/flow/handoff
PART_STAGE ?= 6_final
TOP_STAGE ?= 7_eco
PART_HANDOFF := $(HANDOFF)/ire_part
TOP_HANDOFF := $(HANDOFF)/ire_top
MODES := func shift

# the router's sessions run under each level's flow, which names the corners' libraries; the
# top's name the partition's Liberty of one mode, or the one the top was laid out with
HANDOFF_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*
PART_HANDOFF_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ire_part/config.mk \
  WORK_HOME=$(CURDIR)/build/part_flow NUM_CORES=$(HANDOFF_THREADS) DONT_USE_CELLS="$(HANDOFF_DONT_USE)" \
  -o $(CURDIR)/$(PART_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(PART_RESULTS)/1_2_yosys.sdc
top_handoff_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ire_top/config.mk \
  WORK_HOME=$(CURDIR)/build/top_flow NUM_CORES=$(HANDOFF_THREADS) DONT_USE_CELLS="$(HANDOFF_DONT_USE)" \
  PART_LEF=$(CURDIR)/$(PART_HANDOFF)/ire_part.lef \
  PART_SLOW_LIB=$(CURDIR)/$(PART_HANDOFF)/ire_part_$(1)_ss.lib PART_FAST_LIB=$(CURDIR)/$(PART_HANDOFF)/ire_part_$(1)_ff.lib \
  -o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.sdc
TOP_HANDOFF_FLOW = $(call top_handoff_flow,layout)

# flow corner and the hand-off's name for it
HANDOFF_CORNERS := slow:ss fast:ff

# one Liberty a mode and corner, each in a session of its own: level, flow, mode, flow corner, name
handoff_liberty = $(2) run RUN_SCRIPT=$(HANDOFF_DIR)/mode_views.tcl CORNERS=$(4) \
  HANDOFF_ODB=$(CURDIR)/$(HANDOFF)/$(1)/$(1).odb HANDOFF_SPEF=$(CURDIR)/$(HANDOFF)/$(1)/$(1).spef \
  HANDOFF_SDC=$(CURDIR)/$(HANDOFF_WORK)/$(1)/views.$(3).sdc HANDOFF_LIB=$(CURDIR)/$(HANDOFF)/$(1)/$(1)_$(3)_$(5).lib \
  RUN_LOG_NAME_STEM=handoff_views_$(3)_$(4) > $(HANDOFF_WORK)/$(1)/views_$(3)_$(5).log 2>&1 \
  || (tail -20 $(HANDOFF_WORK)/$(1)/views_$(3)_$(5).log; exit 1)
handoff_liberties = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  ($(call handoff_liberty,$(1),$(if $(filter ire_top,$(1)),$(call top_handoff_flow,$(mode)),$(PART_HANDOFF_FLOW)),$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))))) &&)) true

.PHONY: handoff handoff-part handoff-top handoff-manifest handoff-check handoff-cases

handoff: handoff-part handoff-top
	$(MAKE) --no-print-directory handoff-manifest

# partition: the layout's files and the views that the top was laid out with, which the
# hand-off never writes again, then the standalone SDC and the Liberty of each mode
handoff-part:
	@test -s $(PART_RESULTS)/ire_part_slow.lib -a -s $(PART_RESULTS)/ire_part_fast.lib -a -s $(PART_RESULTS)/ire_part.lef \
	  || (echo "handoff: the partition's layout views are missing, run make part-views first"; exit 1)
	mkdir -p $(PART_HANDOFF) $(HANDOFF_WORK)/ire_part
	cp $(PART_RESULTS)/$(PART_STAGE).odb $(PART_HANDOFF)/ire_part.odb
	cp $(PART_RESULTS)/$(PART_STAGE).gds $(PART_HANDOFF)/ire_part.gds
	cp $(PART_RESULTS)/$(PART_STAGE).v $(PART_HANDOFF)/ire_part.v
	cp $(PART_RESULTS)/$(PART_STAGE).spef $(PART_HANDOFF)/ire_part.spef
	cp $(PART_RESULTS)/ire_part.lef $(PART_HANDOFF)/ire_part.lef
	cp $(PART_RESULTS)/ire_part_slow.lib $(PART_HANDOFF)/ire_part_layout_ss.lib
	cp $(PART_RESULTS)/ire_part_fast.lib $(PART_HANDOFF)/ire_part_layout_ff.lib
	$(foreach mode,$(MODES),($(PART_HANDOFF_FLOW) run RUN_SCRIPT=$(HANDOFF_DIR)/clock_reference.tcl \
	  HANDOFF_ODB=$(CURDIR)/$(PART_HANDOFF)/ire_part.odb HANDOFF_SPEF=$(CURDIR)/$(PART_HANDOFF)/ire_part.spef \
	  HANDOFF_SDC=$(CURDIR)/constraints/ire_part.$(mode).sdc HANDOFF_CLOCKS=$(CURDIR)/$(HANDOFF_WORK)/ire_part/clocks.$(mode) \
	  RUN_LOG_NAME_STEM=handoff_clocks_$(mode) > $(HANDOFF_WORK)/ire_part/clocks.$(mode).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/ire_part/clocks.$(mode).log; exit 1)) &&) true
	$(foreach mode,$(MODES),tclsh $(HANDOFF_DIR)/standalone_sdc.tcl constraints/ire_part.$(mode).sdc \
	  $(HANDOFF_WORK)/ire_part/clocks.$(mode) $(PART_HANDOFF)/ire_part.$(mode).sdc &&) true
	$(foreach mode,$(MODES),tclsh $(HANDOFF_DIR)/mode_sdc.tcl $(PART_HANDOFF)/ire_part.$(mode).sdc \
	  $(HANDOFF_WORK)/ire_part/views.$(mode).sdc &&) true
	$(call handoff_liberties,ire_part)

# top: the database, GDS, netlist and SPEF of the last stage, the abstract with the keep-out
# and corridor free, and the Liberty of each mode timed with the partition's Liberty of the
# same mode and corner
handoff-top: handoff-part
	mkdir -p $(TOP_HANDOFF) $(HANDOFF_WORK)/ire_top
	cp $(TOP_RESULTS)/$(TOP_STAGE).odb $(TOP_HANDOFF)/ire_top.odb
	cp $(TOP_RESULTS)/$(TOP_STAGE).gds $(TOP_HANDOFF)/ire_top.gds
	cp $(TOP_RESULTS)/$(TOP_STAGE).v $(TOP_HANDOFF)/ire_top.v
	cp $(TOP_RESULTS)/$(TOP_STAGE).spef $(TOP_HANDOFF)/ire_top.spef
	$(TOP_HANDOFF_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ire_top/abstract.tcl VIEW_SOURCE=$(TOP_STAGE) \
	  VIEW_LEF=$(CURDIR)/$(TOP_HANDOFF)/ire_top.lef RUN_LOG_NAME_STEM=handoff_abstract > $(HANDOFF_WORK)/ire_top/abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/ire_top/abstract.log; exit 1)
	$(foreach mode,$(MODES),($(TOP_HANDOFF_FLOW) run RUN_SCRIPT=$(HANDOFF_DIR)/clock_reference.tcl \
	  HANDOFF_ODB=$(CURDIR)/$(TOP_HANDOFF)/ire_top.odb HANDOFF_SPEF=$(CURDIR)/$(TOP_HANDOFF)/ire_top.spef \
	  HANDOFF_SDC=$(CURDIR)/constraints/ire_top.$(mode).sdc HANDOFF_CLOCKS=$(CURDIR)/$(HANDOFF_WORK)/ire_top/clocks.$(mode) \
	  RUN_LOG_NAME_STEM=handoff_clocks_$(mode) > $(HANDOFF_WORK)/ire_top/clocks.$(mode).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/ire_top/clocks.$(mode).log; exit 1)) &&) true
	$(foreach mode,$(MODES),tclsh $(HANDOFF_DIR)/standalone_sdc.tcl constraints/ire_top.$(mode).sdc \
	  $(HANDOFF_WORK)/ire_top/clocks.$(mode) $(TOP_HANDOFF)/ire_top.$(mode).sdc &&) true
	$(foreach mode,$(MODES),tclsh $(HANDOFF_DIR)/mode_sdc.tcl $(TOP_HANDOFF)/ire_top.$(mode).sdc \
	  $(HANDOFF_WORK)/ire_top/views.$(mode).sdc &&) true
	$(call handoff_liberties,ire_top)

handoff-manifest:
	python3 $(HANDOFF_DIR)/manifest.py --handoff $(HANDOFF) --part-stage $(PART_STAGE) --top-stage $(TOP_STAGE) \
	  --output $(HANDOFF)/manifest.tsv

# the check of the views: ports of each interface in each mode, each with the clock of its
# registers, and in shift every scan port, chain 16 on pclk
VIEWS_TOLERANCE ?= 2.0
VIEWS_PORTS_PART_FUNC := bcast_data[0]:clk bcast_kind[0]:clk psum_data[0]:clk part_ready:clk
VIEWS_PORTS_PART_SHIFT := $(VIEWS_PORTS_PART_FUNC) scan_en:clk \
  $(foreach chain,0 1 2 3 4 5 6 7,scan_in[$(chain)]:clk scan_out[$(chain)]:clk)
VIEWS_PORTS_TOP_FUNC := s_axis_in_tdata[0]:clk s_axis_wgt_tdata[0]:clk apb_pwdata[0]:pclk apb_prdata[0]:pclk \
  m_axis_out_tdata[0]:clk s_axis_in_tready:clk
VIEWS_PORTS_TOP_SHIFT := $(VIEWS_PORTS_TOP_FUNC) scan_en:clk scan_en:pclk \
  $(foreach chain,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,scan_in[$(chain)]:clk scan_out[$(chain)]:clk) \
  scan_in[16]:pclk scan_out[16]:pclk
VIEWS_CHECK = python3 scripts/check_views.py --handoff $(HANDOFF) --tolerance $(VIEWS_TOLERANCE) --jobs $(HANDOFF_THREADS) \
  --flow-home $(FLOW_HOME) --router $(OPENROAD_EXE) --python $(PYTHON_EXE) \
  $(foreach level,ire_part ire_top,$(foreach mode,$(MODES),--view-sdc $(level).$(mode)=$(HANDOFF_WORK)/$(level)/views.$(mode).sdc)) \
  --ports ire_part.func="$(VIEWS_PORTS_PART_FUNC)" --ports ire_part.shift="$(VIEWS_PORTS_PART_SHIFT)" \
  --ports ire_top.func="$(VIEWS_PORTS_TOP_FUNC)" --ports ire_top.shift="$(VIEWS_PORTS_TOP_SHIFT)" \
  --part-views build/top_flow/part_views

handoff-check:
	$(VIEWS_CHECK) --work build/views_check

# views with one fault each, which the check must fail on the named item
handoff-cases:
	VIEWS_CHECK='$(VIEWS_CHECK)' HANDOFF=$(HANDOFF) bash tests/check_views_cases.sh
