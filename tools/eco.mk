# proof of a patched netlist against the changed design, and the patch mapped onto spares;
# scripts/eco_patch.py sets every ECO_* variable
ECO_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_CHECK_EXE ?= /usr/local/bin/eqcheck
ECO_SYNTH_EXE ?= /usr/local/bin/gatesyn
ECO_THREADS ?= 4
ECO_BUDGET_S ?= 900

, := ,
eco_list = [$(subst $() ,$(,) ,$(foreach item,$(1),'$(item)'))]

.PHONY: eco-prove eco-spares

# Registers are paired one to one (no mode named), so each register and port of the new
# netlist is proven against its own in the patched one. Two clocks need the control rule
# off, which leaves glitches and crossings unchecked, as in the top's own proof.
# The checker takes its inputs only from in/ below the folder it runs in.
eco-prove:
	test -f $(ECO_PROOF_DIR)/in/new.v && test -f $(ECO_PROOF_DIR)/in/patched.v
	mkdir -p $(ECO_PROOF_DIR)/out
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/new.v']" \
	  "  - ['in/patched.v']" \
	  "verilog_design1_top: '$(ECO_PROOF_TOP)'" \
	  "verilog_design2_top: '$(ECO_PROOF_TOP)'" \
	  "liberty_files: $(call eco_list,$(ECO_PROOF_LIBS))" \
	  "clock: $(call eco_list,$(ECO_PROOF_CLOCKS))" \
	  $(if $(word 2,$(ECO_PROOF_CLOCKS)),"control_rule: off") \
	  "max_reported_differences: 100000" \
	  "threads: $(ECO_THREADS)" \
	  "budget_wall_s: $(ECO_BUDGET_S)" \
	  "log_file: 'out/check.log'" \
	  "report_json: 'out/report.json'" > $(ECO_PROOF_DIR)/job.yaml
	cd $(ECO_PROOF_DIR) && { timeout $$(($(ECO_BUDGET_S) + 120)) $(ECO_CHECK_EXE) --config job.yaml > out/run.log 2>&1; \
	  echo $$? > out/exit; }
	tail -1 $(ECO_PROOF_DIR)/out/run.log | cut -c1-400
	# only exit 0 with its verdict passes: 2 is no answer, and a real fault can end so
	if test "$$(cat $(ECO_PROOF_DIR)/out/exit)" = 0 && grep -q "Verdict: EQUIVALENT (exit 0)" $(ECO_PROOF_DIR)/out/run.log; then \
	  echo EQUIVALENT > $(ECO_PROOF_DIR)/out/verdict; \
	else \
	  grep -o "Verdict: [A-Z-]*" $(ECO_PROOF_DIR)/out/run.log | tail -1 | cut -d' ' -f2 > $(ECO_PROOF_DIR)/out/verdict; \
	  test -s $(ECO_PROOF_DIR)/out/verdict || echo "NO-VERDICT (exit $$(cat $(ECO_PROOF_DIR)/out/exit))" > $(ECO_PROOF_DIR)/out/verdict; \
	  exit 1; \
	fi

# the patch alone, synthesized from its functions with only the spare cells free
ECO_SPARE_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
ECO_SPARE_LIBS := $(ECO_SPARE_PLATFORM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(ECO_SPARE_PLATFORM)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $(ECO_SPARE_PLATFORM)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $(ECO_SPARE_PLATFORM)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz

eco-spares:
	ECO_SPARE_LIBS="$(ECO_SPARE_LIBS)" ECO_SPARE_CELLS="$(ECO_SPARE_CELLS)" ECO_SPARE_IN=$(ECO_SPARE_IN) \
	  ECO_SPARE_OUT=$(ECO_SPARE_OUT) ECO_THREADS=$(ECO_THREADS) $(ECO_SYNTH_EXE) $(ECO_TOOLS)/eco_spares.tcl
