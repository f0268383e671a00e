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

# functions only: the slow corner of the three threshold flavours, macros compared at their pins
EQUIV_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
EQUIV_LIBS := $(foreach vt,L R SL, \
  $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram_32x46,$(EQUIV_PLATFORM)/lib/NLDM/$(macro).lib)

# partition: the placed netlist, with chains stitched, against the RTL
EQUIV_PART_RESULTS ?= $(EQUIV_ROOT)/build/part_flow/results/asap7/ire_part/base
EQUIV_PART_RTL = $(sort $(wildcard $(EQUIV_ROOT)/rtl/common/*.sv) $(wildcard $(EQUIV_ROOT)/rtl/part/*.sv))

# run in $(1): reference, netlist of $(2) without the scan outputs, stages as hints, job, check.
# The checker takes its inputs only from a folder below the one it runs in, hence in/.
# $(3) edits the netlist before the check, for the fault case.
define equiv_part
	@test -n "$(realpath $(EQUIV_ROOT)/build)" || { echo "equiv: no build folder"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/out
	cd $(1) && $(EQUIV_REF_EXE) ref --top ire_part $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --threads $(EQUIV_THREADS) --remove-port scan_out --findings in/ref.findings -o in/ref.v \
	  $(EQUIV_PART_RTL) > out/ref.log 2>&1 || { tail -20 out/ref.log; exit 1; }
	cd $(1) && EQUIV_ODB=$(2) EQUIV_NETLIST=in/net.v EQUIV_REMOVE_PORTS=scan_out \
	  $(EQUIV_PNR_EXE) -exit -no_splash -threads $(EQUIV_THREADS) $(EQUIV_TOOLS)/equiv_netlist.tcl \
	  > out/netlist.log 2>&1 || { tail -20 out/netlist.log; exit 1; }
	$(3)
	cp -r $(dir $(2))1_2_stages $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'ire_part'" \
	  "verilog_design2_top: 'ire_part'" \
	  "liberty_files: [$(subst $() ,$(,) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "log_file: 'out/check.log'" \
	  "report_json: 'out/report.json'" > $(1)/job.yaml
	cd $(1) && { timeout $$(($(EQUIV_BUDGET_S) + 120)) $(EQUIV_CHECK_EXE) --config job.yaml > out/run.log 2>&1; \
	  echo $$? > out/exit; }; tail -2 out/run.log | cut -c1-400
endef

, := ,

.PHONY: equiv-part equiv-part-fault

# only exit 0 passes: 2 is no answer, and a real fault can end so
equiv-part:
	$(call equiv_part,$(EQUIV_BUILD)/part,$(EQUIV_PART_RESULTS)/3_place.odb,)
	test "$$(cat $(EQUIV_BUILD)/part/out/exit)" = 0
	grep -q "Verdict: EQUIVALENT (exit 0)" $(EQUIV_BUILD)/part/out/run.log

# one NAND2 of the netlist becomes a NOR2, and the check must not pass. A refused job or a
# tool that can't run (3 to 5) says nothing of the fault, so only 1 and 2 count here.
equiv-part-fault:
	$(call equiv_part,$(EQUIV_BUILD)/part_fault,$(EQUIV_PART_RESULTS)/3_place.odb,$(EQUIV_FAULT))
	grep -qx "[12]" $(EQUIV_BUILD)/part_fault/out/exit
	! grep -q "Verdict: EQUIVALENT" $(EQUIV_BUILD)/part_fault/out/run.log

EQUIV_FAULT = cd $(EQUIV_BUILD)/part_fault/in && cp net.v net_good.v && \
  sed -i '0,/^ NAND2x1_ASAP7_75t_\([A-Z]*\) /s// NOR2x1_ASAP7_75t_\1 /' net.v && \
  test "$$(diff net_good.v net.v | grep -c '^>')" = 1 && diff net_good.v net.v | tee ../out/fault.diff

.DEFAULT_GOAL := $(EQUIV_GOAL)
