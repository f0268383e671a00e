# the root Makefile includes this file first, so its targets must not become the default goal
EQUIV_GOAL := $(.DEFAULT_GOAL)

EQUIV_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
EQUIV_ROOT := $(abspath $(EQUIV_TOOLS)/..)
EQUIV_CHECK_EXE ?= /usr/local/bin/eqcheck
EQUIV_REF_EXE ?= /usr/local/bin/gatesyn
EQUIV_PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 1200

# the checker refuses a path through a symbolic link, and build/ is one
EQUIV_BUILD = $(realpath $(EQUIV_ROOT)/build)/equiv

# functions only: the slow corner of the three threshold flavours
EQUIV_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
EQUIV_CELL_LIBS := $(foreach vt,L R SL, \
  $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)

# partition: SRAMs compared at their pins
EQUIV_PART_RESULTS ?= $(EQUIV_ROOT)/build/part_flow/results/asap7/ire_part/base
equiv-part equiv-part-fault: EQUIV_TOP := ire_part
equiv-part equiv-part-fault: EQUIV_RTL = $(sort $(wildcard $(EQUIV_ROOT)/rtl/common/*.sv) $(wildcard $(EQUIV_ROOT)/rtl/part/*.sv))
equiv-part equiv-part-fault: EQUIV_LIBS = $(EQUIV_CELL_LIBS) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram_32x46,$(EQUIV_PLATFORM)/lib/NLDM/$(macro).lib)
equiv-part equiv-part-fault: EQUIV_ODB = $(EQUIV_PART_RESULTS)/3_place.odb
equiv-part equiv-part-fault: EQUIV_CLOCKS := clk
equiv-part equiv-part-fault: EQUIV_JOB :=

# top: the partitions compared at their pins, by their Liberty view. With two clocks the
# checker needs control_rule off, so glitches on clocks and resets and the crossings
# between clk and pclk are not checked here.
EQUIV_TOP_RESULTS ?= $(EQUIV_ROOT)/build/top_flow/results/asap7/ire_top/base
equiv-top: EQUIV_TOP := ire_top
equiv-top: EQUIV_RTL = $(sort $(wildcard $(EQUIV_ROOT)/rtl/common/*.sv) $(wildcard $(EQUIV_ROOT)/rtl/top/*.sv))
equiv-top: EQUIV_LIBS = $(EQUIV_CELL_LIBS) $(EQUIV_PART_RESULTS)/ire_part_slow.lib
equiv-top: EQUIV_ODB = $(EQUIV_TOP_RESULTS)/3_place.odb
equiv-top: EQUIV_CLOCKS := clk pclk
equiv-top: EQUIV_JOB := "control_rule: off"
# the chains feed the partitions' scan inputs, which the RTL ties low; the
# partition's own proof shows them unread with scan_en at 0
equiv-top: EQUIV_TIE_LOW := u_part*/scan_in*

, := ,
equiv_list = [$(subst $() ,$(,) ,$(foreach item,$(1),'$(item)'))]

# run in $(1): reference, netlist without the scan outputs, stages as hints, job, check.
# The checker takes its inputs only from a folder below the one it runs in, hence in/.
# $(2) edits the netlist before the check, for the fault case.
define equiv_run
	@test -n "$(realpath $(EQUIV_ROOT)/build)" || { echo "equiv: no build folder"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/out
	cd $(1) && $(EQUIV_REF_EXE) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --threads $(EQUIV_THREADS) --remove-port scan_out --findings in/ref.findings -o in/ref.v \
	  $(EQUIV_RTL) > out/ref.log 2>&1 || { tail -20 out/ref.log; exit 1; }
	cd $(1) && EQUIV_ODB=$(EQUIV_ODB) EQUIV_NETLIST=in/net.v EQUIV_REMOVE_PORTS=scan_out \
	  EQUIV_TIE_LOW="$(EQUIV_TIE_LOW)" $(EQUIV_PNR_EXE) -exit -no_splash -threads $(EQUIV_THREADS) $(EQUIV_TOOLS)/equiv_netlist.tcl \
	  > out/netlist.log 2>&1 || { tail -20 out/netlist.log; exit 1; }
	$(2)
	cp -r $(dir $(EQUIV_ODB))1_2_stages $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(EQUIV_TOP)'" \
	  "verilog_design2_top: '$(EQUIV_TOP)'" \
	  "liberty_files: $(call equiv_list,$(EQUIV_LIBS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call equiv_list,$(EQUIV_CLOCKS))" \
	  "constants: {scan_en: 0}" \
	  $(EQUIV_JOB) \
	  "hints: ['in/stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "log_file: 'out/check.log'" \
	  "report_json: 'out/report.json'" > $(1)/job.yaml
	cd $(1) && { timeout $$(($(EQUIV_BUDGET_S) + 120)) $(EQUIV_CHECK_EXE) --config job.yaml > out/run.log 2>&1; \
	  echo $$? > out/exit; }; tail -2 out/run.log | cut -c1-400
endef

# only exit 0 passes: 2 is no answer, and a real fault can end so
define equiv_pass
	test "$$(cat $(1)/out/exit)" = 0
	grep -q "Verdict: EQUIVALENT (exit 0)" $(1)/out/run.log
endef

.PHONY: equiv-part equiv-top equiv-part-fault

equiv-part:
	$(call equiv_run,$(EQUIV_BUILD)/part,)
	$(call equiv_pass,$(EQUIV_BUILD)/part)

equiv-top:
	$(call equiv_run,$(EQUIV_BUILD)/top,)
	$(call equiv_pass,$(EQUIV_BUILD)/top)

# one NAND2 of the netlist becomes a NOR2, and the check must not pass. A refused job or a
# tool that can't run (3 to 5) says nothing of the fault, so only 1 and 2 count here.
equiv-part-fault:
	$(call equiv_run,$(EQUIV_BUILD)/part_fault,$(EQUIV_FAULT))
	grep -qx "[12]" $(EQUIV_BUILD)/part_fault/out/exit
	! grep -q "Verdict: EQUIVALENT" $(EQUIV_BUILD)/part_fault/out/run.log

EQUIV_FAULT = cd $(EQUIV_BUILD)/part_fault/in && cp net.v net_good.v && \
  sed -i '0,/^ NAND2x1_ASAP7_75t_\([A-Z]*\) /s// NOR2x1_ASAP7_75t_\1 /' net.v && \
  test "$$(diff net_good.v net.v | grep -c '^>')" = 1 && diff net_good.v net.v | tee ../out/fault.diff

.DEFAULT_GOAL := $(EQUIV_GOAL)
