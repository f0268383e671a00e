# ECO stage for changes in metal only, on copies of the released databases
ECO_DIGESTS ?= eco/base
ECO_BUILD := build/eco
ECO_THREADS := 4
ECO_PART_THREADS := $(shell sed -n 's/^THREADS := *//p' flow/ire_part/Makefile)
ECO_TOP_THREADS := $(shell sed -n 's/^THREADS := *//p' flow/ire_top/Makefile)
ECO_RUN = $(OPENROAD_EXE) -exit -no_splash -threads $(ECO_THREADS)

.PHONY: eco-digest-part eco-digest-top eco-base-part eco-base-top eco-base-case

# base-layer table of a database: $(1) database, $(2) table
define eco_table
	@test -n "$(ECO_ROUTER_VERSION)" && test -n "$(ECO_SYNTH_VERSION)" || { echo "eco: FAIL no version from the router or synthesis"; exit 1; }
	@mkdir -p $(dir $(2))
	ECO_BASE_ODB=$(1) ECO_BASE_TABLE=$(2) $(ECO_RUN) flow/eco/base_layers.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

eco_digest_args = --router "$(ECO_ROUTER_VERSION)" --synthesis "$(ECO_SYNTH_VERSION)"

# digests of the released layouts, committed in eco/base at each release
eco-digest-part:
	@mkdir -p $(ECO_DIGESTS)
	$(call eco_table,$(PART_RESULTS)/6_final.odb,$(ECO_BUILD)/base/ire_part.table)
	python3 scripts/eco_base_digest.py write $(ECO_BUILD)/base/ire_part.table --level ire_part \
	  $(eco_digest_args) --threads $(ECO_PART_THREADS) --out $(ECO_DIGESTS)/ire_part

eco-digest-top:
	@mkdir -p $(ECO_DIGESTS)
	$(call eco_table,$(TOP_RESULTS)/7_eco.odb,$(ECO_BUILD)/base/ire_top.table)
	python3 scripts/eco_base_digest.py write $(ECO_BUILD)/base/ire_top.table --level ire_top \
	  $(eco_digest_args) --threads $(ECO_TOP_THREADS) --out $(ECO_DIGESTS)/ire_top

# first step of every ECO: make rebuilds the released database, which must equal the digest
eco-base-part:
	$(MAKE) part-place part-final
	$(call eco_table,$(PART_RESULTS)/6_final.odb,$(ECO_BUILD)/base/ire_part.rebuilt.table)
	python3 scripts/eco_base_digest.py check $(ECO_BUILD)/base/ire_part.rebuilt.table --level ire_part \
	  $(eco_digest_args) --threads $(ECO_PART_THREADS) --digest $(ECO_DIGESTS)/ire_part

eco-base-top:
	$(MAKE) all
	$(call eco_table,$(TOP_RESULTS)/7_eco.odb,$(ECO_BUILD)/base/ire_top.rebuilt.table)
	python3 scripts/eco_base_digest.py check $(ECO_BUILD)/base/ire_top.rebuilt.table --level ire_top \
	  $(eco_digest_args) --threads $(ECO_TOP_THREADS) --digest $(ECO_DIGESTS)/ire_top

# the check must fail on a copy of the partition with one cell moved by one site, and name that cell
ECO_CASE := $(ECO_BUILD)/base_case
eco-base-case:
	@mkdir -p $(ECO_CASE)
	$(call eco_table,$(PART_RESULTS)/6_final.odb,$(ECO_CASE)/start.table)
	python3 scripts/eco_base_digest.py write $(ECO_CASE)/start.table --level ire_part \
	  $(eco_digest_args) --threads $(ECO_PART_THREADS) --out $(ECO_CASE)/ire_part
	python3 scripts/eco_base_digest.py check $(ECO_CASE)/start.table --level ire_part \
	  $(eco_digest_args) --threads $(ECO_PART_THREADS) --digest $(ECO_CASE)/ire_part
	ECO_BASE_ODB=$(PART_RESULTS)/6_final.odb ECO_CASE_ODB=$(ECO_CASE)/moved.odb $(ECO_RUN) tests/eco_base_case.tcl \
	  > $(ECO_CASE)/moved.log 2>&1 || { tail -20 $(ECO_CASE)/moved.log; exit 1; }
	@grep "^eco_base_case.tcl" $(ECO_CASE)/moved.log
	$(call eco_table,$(ECO_CASE)/moved.odb,$(ECO_CASE)/moved.table)
	@moved=$$(sed -n 's/^eco_base_case.tcl: moved \([^ ]*\) .*/\1/p' $(ECO_CASE)/moved.log); \
	python3 scripts/eco_base_digest.py check $(ECO_CASE)/moved.table --level ire_part \
	  $(eco_digest_args) --threads $(ECO_PART_THREADS) --digest $(ECO_CASE)/ire_part > $(ECO_CASE)/check.log 2>&1; \
	status=$$?; cat $(ECO_CASE)/check.log; \
	if [ $$status -eq 1 ] && grep -q "^eco_base_digest: FAIL ire_part: 1 instances differ" $(ECO_CASE)/check.log \
	  && grep -q "^  differs: $$moved," $(ECO_CASE)/check.log; then \
	  echo "PASS the digest check fails on $$moved moved by one site"; \
	else echo "FAIL the digest check missed the moved cell $$moved"; exit 1; fi

# A patch on a copy of the partition: plan, edits, the changed nets routed alone, fill as
# released, then netlist, parasitics, GDS and timing views, each compared with the release.
ECO_NAME ?= rehearsal
ECO_PART_PATCH ?= eco/rehearsal_part.json
ECO_PART_SOURCE ?= $(PART_RESULTS)
ECO_PART_WORK = $(ECO_BUILD)/ire_part/$(ECO_NAME)
ECO_PART_RESULTS = $(ECO_PART_WORK)/results/asap7/ire_part/base
ECO_PART_STAGE = $(ECO_PART_WORK)/stage
ECO_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*
ECO_PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ire_part/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_PART_WORK) NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(ECO_DONT_USE)" \
  -o $(CURDIR)/$(ECO_PART_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(ECO_PART_RESULTS)/1_2_yosys.sdc
ECO_PART_COPIES := 1_2_yosys.v 1_2_yosys.sdc 6_final.sdc ire_part_views.sdc scan_chains.txt

.PHONY: eco-part eco-part-route

eco-part:
	rm -rf $(ECO_PART_WORK)
	mkdir -p $(ECO_PART_RESULTS) $(ECO_PART_STAGE)
	cd $(ECO_PART_SOURCE) && cp -p $(ECO_PART_COPIES) $(CURDIR)/$(ECO_PART_RESULTS)/
	ECO_ODB=$(ECO_PART_SOURCE)/6_final.odb ECO_DUMP=$(ECO_PART_STAGE)/design.tsv $(ECO_RUN) flow/eco/dump.tcl \
	  > $(ECO_PART_STAGE)/dump.log 2>&1 || { tail -20 $(ECO_PART_STAGE)/dump.log; exit 1; }
	python3 flow/eco/plan.py $(ECO_PART_PATCH) $(ECO_PART_STAGE)/design.tsv \
	  --edits $(ECO_PART_STAGE)/edits.tsv --report $(ECO_PART_STAGE)/taken.rpt
	ECO_ODB=$(ECO_PART_SOURCE)/6_final.odb ECO_EDITS=$(ECO_PART_STAGE)/edits.tsv ECO_PATCHED=$(ECO_PART_STAGE)/patched.odb \
	  ECO_PATCHED_DEF=$(ECO_PART_STAGE)/patched.def ECO_CHANGED=$(ECO_PART_STAGE)/changed_nets.txt \
	  ECO_DONT_TOUCH=$(ECO_PART_STAGE)/dont_touch.txt ECO_ADDED=$(ECO_PART_STAGE)/added_pins.txt \
	  $(ECO_RUN) flow/eco/apply.tcl > $(ECO_PART_STAGE)/apply.log 2>&1 || { tail -20 $(ECO_PART_STAGE)/apply.log; exit 1; }
	@grep "^apply.tcl" $(ECO_PART_STAGE)/apply.log
	$(MAKE) eco-part-route

eco-part-route:
	$(ECO_PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/route.tcl RUN_LOG_NAME_STEM=eco_route_extended ECO_ROUTE_KINDS=extended \
	  ECO_PATCHED_DEF=$(CURDIR)/$(ECO_PART_STAGE)/patched.def ECO_CHANGED=$(CURDIR)/$(ECO_PART_STAGE)/changed_nets.txt \
	  ECO_ROUTED_DEF=$(CURDIR)/$(ECO_PART_STAGE)/routed_extended.def ECO_ROUTE_DRC=$(CURDIR)/$(ECO_PART_STAGE)/route_extended_drc.rpt \
	  ECO_FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl > $(ECO_PART_STAGE)/route_extended.log 2>&1 \
	  || { tail -20 $(ECO_PART_STAGE)/route_extended.log; exit 1; }
	@grep "^route.tcl" $(ECO_PART_STAGE)/route_extended.log
	python3 flow/eco/branch.py $(ECO_PART_STAGE)/patched.def $(ECO_PART_STAGE)/routed_extended.def \
	  --added $(ECO_PART_STAGE)/added_pins.txt --out $(ECO_PART_STAGE)/branched.def
	$(ECO_PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/route.tcl RUN_LOG_NAME_STEM=eco_route ECO_ROUTE_KINDS="new reduced" \
	  ECO_PATCHED_DEF=$(CURDIR)/$(ECO_PART_STAGE)/branched.def ECO_CHANGED=$(CURDIR)/$(ECO_PART_STAGE)/changed_nets.txt \
	  ECO_ROUTED_DEF=$(CURDIR)/$(ECO_PART_STAGE)/routed.def ECO_ROUTE_DRC=$(CURDIR)/$(ECO_PART_STAGE)/route_drc.rpt \
	  ECO_FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl > $(ECO_PART_STAGE)/route.log 2>&1 \
	  || { tail -20 $(ECO_PART_STAGE)/route.log; exit 1; }
	@grep "^route.tcl" $(ECO_PART_STAGE)/route.log
	python3 flow/eco/splice.py $(ECO_PART_STAGE)/branched.def $(ECO_PART_STAGE)/routed.def \
	  --nets $(ECO_PART_STAGE)/changed_nets.txt --kinds new reduced --out $(ECO_PART_STAGE)/spliced.def
	$(ECO_PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/finish.tcl RUN_LOG_NAME_STEM=eco_finish ECO_STEM=6_final \
	  ECO_SPLICED_DEF=$(CURDIR)/$(ECO_PART_STAGE)/spliced.def ECO_DONT_TOUCH=$(CURDIR)/$(ECO_PART_STAGE)/dont_touch.txt \
	  ECO_FINAL_DRC=$(CURDIR)/$(ECO_PART_STAGE)/final_drc.rpt ECO_ANTENNAS=$(CURDIR)/$(ECO_PART_STAGE)/antennas.log \
	  > $(ECO_PART_STAGE)/finish.log 2>&1 || { tail -20 $(ECO_PART_STAGE)/finish.log; exit 1; }
	@grep "^finish.tcl" $(ECO_PART_STAGE)/finish.log
	$(ECO_PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/extract.tcl RUN_LOG_NAME_STEM=eco_extract ECO_STEM=6_final \
	  > $(ECO_PART_STAGE)/extract.log 2>&1 || { tail -20 $(ECO_PART_STAGE)/extract.log; exit 1; }
	python3 scripts/eco_wiring_compare.py $(ECO_PART_SOURCE)/6_final.def $(ECO_PART_RESULTS)/6_final.def \
	  --nets $(ECO_PART_STAGE)/changed_nets.txt --report $(ECO_PART_STAGE)/wiring.rpt
	$(call eco_table,$(ECO_PART_RESULTS)/6_final.odb,$(ECO_PART_STAGE)/base.table)
	python3 scripts/eco_base_digest.py check $(ECO_PART_STAGE)/base.table --level ire_part --ignore-names \
	  $(eco_digest_args) --threads $(ECO_PART_THREADS) --digest $(ECO_DIGESTS)/ire_part
	$(ECO_PART_ORFS) do-gds > $(ECO_PART_STAGE)/gds.log 2>&1 || { tail -20 $(ECO_PART_STAGE)/gds.log; exit 1; }
	@ls -l $(ECO_PART_RESULTS)/6_final.gds
	$(MAKE) -C flow/ire_part views WORK=$(CURDIR)/$(ECO_PART_WORK) THREADS=$(ECO_THREADS) > $(ECO_PART_STAGE)/views.log 2>&1 \
	  || { tail -20 $(ECO_PART_STAGE)/views.log; exit 1; }
	python3 scripts/eco_views_compare.py $(foreach corner,slow fast typical,\
	  --corner $(ECO_PART_SOURCE)/ire_part_$(corner).lib $(ECO_PART_RESULTS)/ire_part_$(corner).lib) | tee $(ECO_PART_STAGE)/views.rpt
