# Dereham-IRE: RTL checks, both levels' flows, own checks and the sign-off command
include tools/flow.mk
include tools/sim.mk
-include tools/equiv.mk
include tools/eco_versions.mk

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_PART := $(sort $(wildcard rtl/part/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
RTL := $(RTL_COMMON) $(RTL_PART) $(RTL_TOP)
MODELS := $(sort $(wildcard models/*.sv))
UNIT_BENCHES := $(sort $(wildcard tests/unit/*_tb.sv))
PART_RESULTS := build/part_flow/results/asap7/ire_part/base
TOP_RESULTS := build/top_flow/results/asap7/ire_top/base
include flow/handoff/handoff.mk

.PHONY: all ci lint unit fourstate model-test vt-share part-place part-final part-views top-place top-final part-hygiene scan-shift-part scan-shift-top scan-shift-cases own-checks reset-crossings reset-crossings-cases \
        floorplan-check floorplan-cases spares spares-part spares-top spares-cases views views-check views-cases power-duty power-eight early signoff-bench lockstep formal-mutants signoff macro-pin-vias macro-pin-vias-part macro-pin-vias-case clean

all: part-place part-final part-views top-place top-final

ci:
	bash scripts/ci.sh

# RTL
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module ire_top $(RTL) $(MODELS) 2>&1 | tee build/lint.log | grep -E "^%(Error|Warning)" | head -50; \
	! grep -q "^%Error" build/lint.log

# these benches take synchronizer models with skewed wires and metastable first stages
SKEW_BENCHES := top_apb_reset_skew_tb
SKEW_RTL := $(filter-out rtl/common/ire_sync.sv rtl/common/ire_reset_sync.sv,$(RTL)) tests/unit/sync_skew_models.sv

unit:
	@mkdir -p build/unit
	@fail=0; for bench in $(UNIT_BENCHES); do \
	  name=$$(basename $$bench .sv); rtl="$(RTL)"; \
	  case " $(SKEW_BENCHES) " in *" $$name "*) rtl="$(SKEW_RTL)";; esac; \
	  if $(SIM_RUN) $$rtl $(MODELS) $$bench $(SIM_TOP) $$name > build/unit/$$name.log 2>&1 && ! grep -q "FAIL" build/unit/$$name.log; then \
	    echo "PASS $$name"; else echo "FAIL $$name (build/unit/$$name.log)"; fail=1; fi; \
	done; exit $$fail

fourstate:
	@mkdir -p build/fourstate
	$(SIM_RUN) $(RTL) $(MODELS) tests/fourstate/ire_part_fourstate_tb.sv $(SIM_TOP) ire_part_fourstate_tb > build/fourstate/part.log 2>&1; tail -1 build/fourstate/part.log | grep -qx "BENCH PASS" && ! grep -q "ERROR\|BENCH FAIL" build/fourstate/part.log
	$(SIM_RUN) $(RTL) $(MODELS) tests/fourstate/ire_top_fourstate_tb.sv $(SIM_TOP) ire_top_fourstate_tb > build/fourstate/top.log 2>&1; tail -1 build/fourstate/top.log | grep -qx "BENCH PASS" && ! grep -q "ERROR\|BENCH FAIL" build/fourstate/top.log
	@echo "four-state: no control output unknown after reset, at both levels"

model-test:
	python3 -m pytest -q tests/test_model.py

# layout: the partition to GDS and its views, then the top, which copies the
# partition's views, chain list, netlist and GDS into its own folder
part-place:
	$(MAKE) -C flow/ire_part place

part-final:
	$(MAKE) -C flow/ire_part route final

part-views:
	$(MAKE) -C flow/ire_part views

top-place:
	$(MAKE) -f flow/ire_top/Makefile part-views place

top-final:
	$(MAKE) -f flow/ire_top/Makefile cts grt route final eco

# flow hygiene of the placed partition: constrained endpoints, legal cells and
# macros, supplies in one piece
PART_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ire_part/config.mk \
  WORK_HOME=$(CURDIR)/build/part_flow NUM_CORES=4 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*" \
  -o $(CURDIR)/$(PART_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(PART_RESULTS)/1_2_yosys.sdc
CHECK_SDC ?= $(CURDIR)/constraints/ire_part.func.sdc

part-hygiene:
	$(PART_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl CHECK_STAGE=3_place CHECK_SDC=$(CHECK_SDC) RUN_LOG_NAME_STEM=3_check

# scan shift through every chain of the partition, from a stage's database, and one
# capture through the closed clock gates
SCAN_STAGE ?= 3_place
scan-shift-part:
	python3 scripts/scan_shift.py --odb $(PART_RESULTS)/$(SCAN_STAGE).odb \
	  --chains $(PART_RESULTS)/scan_chains.txt --build build/scan/part_$(SCAN_STAGE) --threads 4 --capture

# the same at the top, through the partitions' netlist, with both clocks pulsed together
TOP_SCAN_STAGE ?= 7_eco
scan-shift-top:
	python3 scripts/scan_shift.py --netlist $(TOP_RESULTS)/$(TOP_SCAN_STAGE).v --netlist build/top_flow/part_views/6_final.v \
	  --chains $(TOP_RESULTS)/scan_chains.txt --top ire_top --build build/scan/top_$(TOP_SCAN_STAGE) \
	  --clock clk --clock pclk --hold presetn=1 --threads 4 --capture

scan-shift-cases:
	bash scripts/scan_shift_cases.sh

# spare cells of both levels on the final databases: mix, ties, chains, dont_touch and the
# distance rule; the cases edit scratch copies of the partition's and must fail
spares: spares-part spares-top

spares-part:
	bash scripts/check_spares.sh part $(PART_RESULTS)/6_final.odb flow/ire_part/config.mk \
	  $(PART_RESULTS)/scan_chains.txt $(PART_RESULTS)/spare_groups.txt build/spares/part.rpt

spares-top:
	bash scripts/check_spares.sh top $(TOP_RESULTS)/7_eco.odb flow/ire_top/config.mk \
	  $(TOP_RESULTS)/scan_chains.txt $(TOP_RESULTS)/spare_groups.txt build/spares/top.rpt

spares-cases:
	bash tests/spares_cases.sh part

vt-share:
	python3 scripts/vt_share.py $(PART_RESULTS)/3_place.def
	python3 scripts/vt_share.py $(TOP_RESULTS)/3_place.def

floorplan-check:
	bash scripts/check_floorplan.sh part --def $(PART_RESULTS)/3_place.def --config flow/ire_part/config.mk --stage place --require-scan
	bash scripts/check_floorplan.sh top --def $(TOP_RESULTS)/3_place.def --config flow/ire_top/config.mk --part-lef $(PART_RESULTS)/ire_part.lef --stage place

floorplan-cases:
	bash tests/check_floorplan_cases.sh

# hand-off views of both levels, their check, and the cases it must fail on
views: handoff

views-check: handoff-check

views-cases: handoff-cases

# The bench runs again with a probe bound into every partition, because the sign-off's bench may not
# reach inside the design. The probe feeds the bench's check that all eight psum_valid agree, and the
# last run delays partition 7's copy and must fail.
BENCH_RUNS := workload:1 independent:2 stall:3 stall:11 shapes:4 shapes:10 weights:5 apb:6 reset_core:7 reset_apb:8 reset_both:9 limits:12
lockstep:
	@mkdir -p build/lockstep
	verilator --binary --timing -Wno-fatal -j 4 --top ire_tb --Mdir build/lockstep/obj -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
	  $(RTL) $(MODELS) tb/ire_tb_pkg.sv tb/ire_psum_probe.sv tb/ire_tb.sv > build/lockstep/build.log 2>&1
	@fail=0; for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=build/lockstep/$$test-$$seed.log; \
	  build/lockstep/obj/Vire_tb +test=$$test +seed=$$seed +period_ns=0.941 > $$log 2>&1; \
	  if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log && grep -q "^lockstep: [1-9]" $$log; then \
	    echo "PASS $$test seed $$seed: $$(grep '^lockstep:' $$log)"; else echo "FAIL $$test seed $$seed ($$log)"; fail=1; fi; \
	done; \
	build/lockstep/obj/Vire_tb +test=workload +seed=1 +period_ns=0.941 +lockstep_fault > build/lockstep/fault.log 2>&1; \
	if grep -q "psum_valid differs between partitions" build/lockstep/fault.log && grep -q "BENCH FAIL" build/lockstep/fault.log; then \
	  echo "PASS the delayed psum_valid of partition 7 fails the check"; else echo "FAIL the delayed psum_valid went unseen"; fail=1; fi; \
	exit $$fail

# Two survivors of the partition's mutant check and one of the top's change no output. Each proof runs
# the module beside a copy with the mutant, and must pass; the fault task uses a copy with a mutant that
# does change the output, and must fail. The prefetch's own assertion uses an implication that the
# proof's reader lacks, so its copies leave it out and the proof assumes it instead. The proof of the
# prefetch's values keeps the survivor in its fault task and takes the right-edge mask out of the
# depthwise array. The store's copies leave out their assertions, because the mutant breaks
# bypass_from_state. The proof states that one for the unchanged copy, takes finish and reserve from
# the projection and lets drain run free.
FORMAL_WINDOW_EDIT = s/module ire_front_window \(/module ire_front_window_mutant (/; \
  s/end else if \(advance\) begin\n(\s+)for \(int position = 0; position < 9; position\+\+\) begin\n(\s+)pointer\[position\] <=/end else begin\n$$1for (int position = 0; position < 9; position++) begin\n$$2if ((position == POSITION) ? !advance : advance) pointer[position] <=/
FORMAL_PREFETCH_EDIT = s/module ire_front_prefetch (/module ire_front_prefetch_mutant (/; /assert property/d
FORMAL_STORE_EDIT = /: assert property (/,/^  );/d; s/module ire_psum_store /module ire_psum_store_mutant /
formal-mutants:
	@mkdir -p build/formal/proof build/formal/fault
	@rm -f build/formal/*.status
	perl -0pe '$(subst POSITION,3,$(FORMAL_WINDOW_EDIT))' rtl/part/ire_front_window.sv > build/formal/proof/ire_front_window_mutant.sv
	perl -0pe '$(subst POSITION,5,$(FORMAL_WINDOW_EDIT))' rtl/part/ire_front_window.sv > build/formal/fault/ire_front_window_mutant.sv
	sed '/assert property/d' rtl/part/ire_front_prefetch.sv > build/formal/ire_front_prefetch.sv
	sed '$(FORMAL_PREFETCH_EDIT); s/issue    = active && issued < total/issue    = 1'"'"'b1 \&\& issued < total/' rtl/part/ire_front_prefetch.sv > build/formal/proof/ire_front_prefetch_mutant.sv
	sed '$(FORMAL_PREFETCH_EDIT); s/issue    = active && issued < total/issue    = 1'"'"'b1 \&\& issued <= total/' rtl/part/ire_front_prefetch.sv > build/formal/fault/ire_front_prefetch_mutant.sv
	sed 's/(position % 3 == 2 \&\& edge_right)/(position % 3 == 2 \&\& 1'"'"'b0)/' rtl/part/ire_front_depthwise.sv > build/formal/fault/ire_front_depthwise.sv
	sed '/: assert property (/,/^  );/d' rtl/part/ire_psum_store.sv > build/formal/ire_psum_store.sv
	sed '$(FORMAL_STORE_EDIT); s/words_requested <= words_requested + 1'"'"'b1;/words_requested <= words_requested + 1'"'"'b0;/' rtl/part/ire_psum_store.sv > build/formal/proof/ire_psum_store_mutant.sv
	sed '$(FORMAL_STORE_EDIT); s/(words_requested_next == '"'"'0)/(words_requested_next == 3'"'"'d1)/' rtl/part/ire_psum_store.sv > build/formal/fault/ire_psum_store_mutant.sv
	@for edited in build/formal/proof/*.sv build/formal/fault/*.sv; do \
	  if [ $$(grep -c "position == [35]) ? !advance\|1'b1 && issued\|position % 3 == 2 && 1'b0\|words_requested + 1'b0\|words_requested_next == 3'd1" $$edited) -ne 1 ]; then echo "FAIL the mutant edit missed $$edited"; exit 1; fi; \
	done
	@for proof in prefetch_active prefetch_values psum_store_words window_pointer; do \
	  for task in proof fault; do \
	    ( sby -f -d build/formal/$$proof-$$task tests/formal/$$proof.sby $$task > build/formal/$$proof-$$task.log 2>&1; \
	      echo $$? > build/formal/$$proof-$$task.status ) & \
	  done; \
	done; wait; \
	fail=0; for proof in prefetch_active prefetch_values psum_store_words window_pointer; do \
	  for task in proof fault; do \
	    if [ "$$(cat build/formal/$$proof-$$task.status 2>/dev/null)" = 0 ]; then \
	      echo "PASS $$proof $$task, whose proof ends in $$(grep -o 'DONE ([A-Z]*' build/formal/$$proof-$$task.log | tail -1 | cut -d'(' -f2)"; \
	    else echo "FAIL $$proof $$task (build/formal/$$proof-$$task.log)"; fail=1; fi; \
	  done; \
	done; exit $$fail

# enable duty of every register group and SRAM of both levels on the workload run
power-duty:
	SIM_RUN="$(SIM_RUN)" bash scripts/power_duty.sh

# the sign-off's power check on each of the eight partitions, after make part-final
power-eight:
	bash scripts/power_eight.sh

# sign-off command
early:
	signoff run signoff/ire_part.toml --early $(PART_RESULTS)/3_place.def
	signoff run signoff/ire_top.toml --early $(TOP_RESULTS)/3_place.def

signoff-bench:
	signoff run signoff/ire_part.toml --only lock,design,bench
	signoff run signoff/ire_top.toml --only lock,design,bench

# the whole build from a clean checkout, the sign-off command at both levels and
# the project's own checks on the final layouts; every step must pass
SIGNOFF_FLAGS ?=
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff_all.sh

# grid vias on macro supply pins: each enclosure on the pin's layer legal on its own (both levels)
macro-pin-vias: macro-pin-vias-part
	ODB=$(TOP_RESULTS)/7_eco.odb $(OPENROAD_EXE) -exit scripts/macro_pin_vias.tcl

macro-pin-vias-part:
	ODB=$(PART_RESULTS)/6_final.odb $(OPENROAD_EXE) -exit scripts/macro_pin_vias.tcl

# the check must fail with one via on an SRAM pin drawn as high as the pin, and on that via alone
macro-pin-vias-case:
	@mkdir -p build/macro_pin_vias
	ODB=$(PART_RESULTS)/6_final.odb $(OPENROAD_EXE) -exit tests/macro_pin_vias_case.tcl > build/macro_pin_vias/case.log 2>&1; \
	  status=$$?; cat build/macro_pin_vias/case.log; \
	  test $$status -eq 1 && grep -q "^macro-pin vias: FAIL, 1 vias" build/macro_pin_vias/case.log

own-checks: fourstate
	$(MAKE) scan-shift-part SCAN_STAGE=6_final
	$(MAKE) scan-shift-top
	bash scripts/check_floorplan.sh part --def $(PART_RESULTS)/6_final.def --config flow/ire_part/config.mk --stage final --require-scan
	# the final DEF is written without the routing blockages, so the top's check reads the database
	bash scripts/check_floorplan.sh top --odb $(TOP_RESULTS)/7_eco.odb --config flow/ire_top/config.mk --part-lef $(PART_RESULTS)/ire_part.lef --stage final
	python3 scripts/vt_share.py $(PART_RESULTS)/6_final.def
	python3 scripts/vt_share.py $(TOP_RESULTS)/7_eco.def
	$(MAKE) macro-pin-vias
	# spare groups of both levels: ties, open outputs, no clock or chain, the distance rule
	$(MAKE) spares
	# flat timing of both levels, with every partition port against its budget
	$(MAKE) flat-report

# registers of one domain fed by a synchronizer that the other domain's reset clears,
# on the RTL in functional mode, and on two small cases: the foreign one must fail on
# its state register alone, the clean one must pass
RESET_CROSSINGS_BUILD ?= build/reset_crossings
RESET_CROSSINGS = python3 scripts/check_reset_crossings.py
reset-crossings:
	@mkdir -p $(RESET_CROSSINGS_BUILD)
	@$(RESET_CROSSINGS) --top ire_top --build $(RESET_CROSSINGS_BUILD) $(RTL) $(MODELS) > $(RESET_CROSSINGS_BUILD)/report.txt 2>&1; \
	  status=$$?; cat $(RESET_CROSSINGS_BUILD)/report.txt; exit $$status

reset-crossings-cases:
	@mkdir -p $(RESET_CROSSINGS_BUILD)/cases
	@fail=0; for case in foreign clean; do \
	  $(RESET_CROSSINGS) --top reset_crossing_$$case --tie test_mode --build $(RESET_CROSSINGS_BUILD)/cases/$$case \
	    tests/cases/reset_crossing_$$case.sv > $(RESET_CROSSINGS_BUILD)/cases/$$case.txt 2>&1; \
	  echo "$$case: exit $$?, $$(tail -1 $(RESET_CROSSINGS_BUILD)/cases/$$case.txt)"; \
	done; \
	foreign=$(RESET_CROSSINGS_BUILD)/cases/foreign.txt; clean=$(RESET_CROSSINGS_BUILD)/cases/clean.txt; \
	if [ $$(grep -c "^    FAIL " $$foreign) = 1 ] && grep -q "^    FAIL running, cleared by rst_n (sync), not by presetn" $$foreign \
	  && grep -q "^reset-crossings: FAIL (1 of 2 registers .*, from u_request_sync)$$" $$foreign; then \
	  echo "PASS the foreign case fails on running alone"; else echo "FAIL the foreign case ($$foreign)"; fail=1; fi; \
	if grep -q "^reset-crossings: PASS (2 synchronizers cleared by a foreign reset, 1 registers reached" $$clean; then \
	  echo "PASS the clean case passes"; else echo "FAIL the clean case ($$clean)"; fail=1; fi; \
	exit $$fail

clean:
	rm -rf build/part_flow build/top_flow build/unit build/fourstate build/signoff

# hand-off tables from the final layouts: budgets, pin-plan, power-feed, flat-report, doc-tables
include scripts/handoff_tables.mk

# metal-only ECO stage: base-layer digests, patches from spares and the held-wiring route
include flow/eco/eco.mk

# sample fixes worked through as minimal patches against the released netlists of both
# levels (ECO_RELEASED: a build folder that holds them), and the table of their counts
ECO_RELEASED ?= $(CURDIR)/build
ECO_BUILD := $(CURDIR)/build/eco
ECO_SAMPLES := part_hold part_saturate part_clamp top_drain top_status top_width
.PHONY: eco-samples eco-samples-cases
eco-samples:
	@mkdir -p $(ECO_BUILD)
	@fail=0; for sample in $(ECO_SAMPLES); do \
	  python3 scripts/eco_patch.py --level $${sample%%_*} --patch eco/samples/$$sample.patch --name $$sample \
	    --build $(ECO_BUILD) --released $(ECO_RELEASED) --threads 4 > $(ECO_BUILD)/$$sample.log 2>&1 || fail=1; \
	  tail -1 $(ECO_BUILD)/$$sample.log; \
	done; \
	python3 scripts/eco_table.py $(ECO_BUILD) $(ECO_SAMPLES) | tee $(ECO_BUILD)/samples.rst; \
	test $$fail = 0

# the tool must refuse a patch that changes no function, and a proof must fail once a
# matched net of a real patch is swapped for a wrong one
eco-samples-cases:
	@mkdir -p $(ECO_BUILD)/cases
	@fail=0; \
	python3 scripts/eco_patch.py --level part --patch eco/cases/no_change.patch --name no_change \
	  --build $(ECO_BUILD)/cases --released $(ECO_RELEASED) --threads 4 > $(ECO_BUILD)/cases/no_change.log 2>&1; status=$$?; \
	if [ $$status = 1 ] && grep -q "changes no function: the new netlist is proven equal" $(ECO_BUILD)/cases/no_change.log; then \
	  echo "PASS a patch that changes nothing is refused"; else echo "FAIL the patch that changes nothing (exit $$status)"; fail=1; fi; \
	python3 scripts/eco_patch.py --level part --patch eco/samples/part_saturate.patch --name corrupt --corrupt-match \
	  --build $(ECO_BUILD)/cases --released $(ECO_RELEASED) --threads 4 > $(ECO_BUILD)/cases/corrupt.log 2>&1; status=$$?; \
	if [ $$status = 1 ] && grep -q "proof 1: .* NOT-EQUIVALENT" $(ECO_BUILD)/cases/corrupt.log; then \
	  echo "PASS a corrupted match fails the proof"; else echo "FAIL the corrupted match (exit $$status)"; fail=1; fi; \
	test $$fail = 0
