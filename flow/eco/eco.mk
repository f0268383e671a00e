# ECO stage for changes in metal only, on copies of the released databases
ECO_DIGESTS ?= eco/base
ECO_ROOT := build/eco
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
	$(call eco_table,$(PART_RESULTS)/6_final.odb,$(ECO_ROOT)/base/ire_part.table)
	python3 scripts/eco_base_digest.py write $(ECO_ROOT)/base/ire_part.table --level ire_part \
	  $(eco_digest_args) --threads $(ECO_PART_THREADS) --out $(ECO_DIGESTS)/ire_part

eco-digest-top:
	@mkdir -p $(ECO_DIGESTS)
	$(call eco_table,$(TOP_RESULTS)/7_eco.odb,$(ECO_ROOT)/base/ire_top.table)
	python3 scripts/eco_base_digest.py write $(ECO_ROOT)/base/ire_top.table --level ire_top \
	  $(eco_digest_args) --threads $(ECO_TOP_THREADS) --out $(ECO_DIGESTS)/ire_top

# first step of every ECO: make rebuilds the released database, which must equal the digest
eco-base-part:
	$(MAKE) part-place part-final
	$(call eco_table,$(PART_RESULTS)/6_final.odb,$(ECO_ROOT)/base/ire_part.rebuilt.table)
	python3 scripts/eco_base_digest.py check $(ECO_ROOT)/base/ire_part.rebuilt.table --level ire_part \
	  $(eco_digest_args) --threads $(ECO_PART_THREADS) --digest $(ECO_DIGESTS)/ire_part

eco-base-top:
	$(MAKE) all
	$(call eco_table,$(TOP_RESULTS)/7_eco.odb,$(ECO_ROOT)/base/ire_top.rebuilt.table)
	python3 scripts/eco_base_digest.py check $(ECO_ROOT)/base/ire_top.rebuilt.table --level ire_top \
	  $(eco_digest_args) --threads $(ECO_TOP_THREADS) --digest $(ECO_DIGESTS)/ire_top

# the check must fail on a copy of the partition with one cell moved by one site, and name that cell
ECO_CASE := $(ECO_ROOT)/base_case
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


# A patch on a copy of a level: plan, edits, the changed nets routed alone, fill as released,
# then netlist, parasitics and GDS, each compared with the release.
ECO_NAME ?= rehearsal
ECO_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*

# $(1) released database, $(2) stage folder, $(3) patch
define eco_patch
	ECO_ODB=$(1) ECO_DUMP=$(2)/design.tsv $(ECO_RUN) flow/eco/dump.tcl > $(2)/dump.log 2>&1 || { tail -20 $(2)/dump.log; exit 1; }
	python3 flow/eco/plan.py $(3) $(2)/design.tsv --edits $(2)/edits.tsv --report $(2)/taken.rpt
	ECO_ODB=$(1) ECO_EDITS=$(2)/edits.tsv ECO_PATCHED=$(2)/patched.odb ECO_PATCHED_DEF=$(2)/patched.def \
	  ECO_CHANGED=$(2)/changed_nets.txt ECO_DONT_TOUCH=$(2)/dont_touch.txt ECO_ADDED=$(2)/added_pins.txt \
	  $(ECO_RUN) flow/eco/apply.tcl > $(2)/apply.log 2>&1 || { tail -20 $(2)/apply.log; exit 1; }
	@grep "^apply.tcl" $(2)/apply.log
endef

# $(1) stage folder, $(2) flow command, $(3) global route settings, $(4) result stem, $(5) its SDC
define eco_route
	$(2) run RUN_SCRIPT=$(CURDIR)/flow/eco/route.tcl RUN_LOG_NAME_STEM=eco_route_extended ECO_ROUTE_KINDS=extended \
	  ECO_PATCHED_DEF=$(CURDIR)/$(1)/patched.def ECO_CHANGED=$(CURDIR)/$(1)/changed_nets.txt \
	  ECO_ROUTED_DEF=$(CURDIR)/$(1)/routed_extended.def ECO_ROUTE_DRC=$(CURDIR)/$(1)/route_extended_drc.rpt \
	  ECO_FASTROUTE_TCL=$(3) > $(1)/route_extended.log 2>&1 || { tail -20 $(1)/route_extended.log; exit 1; }
	@grep "^route.tcl" $(1)/route_extended.log
	python3 flow/eco/branch.py $(1)/patched.def $(1)/routed_extended.def --added $(1)/added_pins.txt --out $(1)/branched.def
	$(2) run RUN_SCRIPT=$(CURDIR)/flow/eco/route.tcl RUN_LOG_NAME_STEM=eco_route ECO_ROUTE_KINDS="new reduced" \
	  ECO_PATCHED_DEF=$(CURDIR)/$(1)/branched.def ECO_CHANGED=$(CURDIR)/$(1)/changed_nets.txt \
	  ECO_ROUTED_DEF=$(CURDIR)/$(1)/routed.def ECO_ROUTE_DRC=$(CURDIR)/$(1)/route_drc.rpt \
	  ECO_FASTROUTE_TCL=$(3) > $(1)/route.log 2>&1 || { tail -20 $(1)/route.log; exit 1; }
	@grep "^route.tcl" $(1)/route.log
	python3 flow/eco/splice.py $(1)/branched.def $(1)/routed.def --nets $(1)/changed_nets.txt --kinds new reduced --out $(1)/spliced.def
	$(2) run RUN_SCRIPT=$(CURDIR)/flow/eco/finish.tcl RUN_LOG_NAME_STEM=eco_finish ECO_STEM=$(4) \
	  ECO_SPLICED_DEF=$(CURDIR)/$(1)/spliced.def ECO_DONT_TOUCH=$(CURDIR)/$(1)/dont_touch.txt \
	  ECO_FINAL_DRC=$(CURDIR)/$(1)/final_drc.rpt ECO_ANTENNAS=$(CURDIR)/$(1)/antennas.log \
	  > $(1)/finish.log 2>&1 || { tail -20 $(1)/finish.log; exit 1; }
	@grep "^finish.tcl" $(1)/finish.log
	$(2) run RUN_SCRIPT=$(CURDIR)/flow/eco/extract.tcl RUN_LOG_NAME_STEM=eco_extract ECO_STEM=$(4) ECO_SDC=$(5) \
	  > $(1)/extract.log 2>&1 || { tail -20 $(1)/extract.log; exit 1; }
endef

# $(1) level, $(2) released DEF, $(3) ECO results, $(4) result stem, $(5) stage folder, $(6) pinned threads
define eco_compare
	python3 scripts/eco_wiring_compare.py $(2) $(3)/$(4).def --nets $(5)/changed_nets.txt --report $(5)/wiring.rpt
	$(call eco_table,$(3)/$(4).odb,$(5)/base.table)
	python3 scripts/eco_base_digest.py check $(5)/base.table --level $(1) --ignore-names \
	  $(eco_digest_args) --threads $(6) --digest $(ECO_DIGESTS)/$(1)
endef

ECO_PART_PATCH ?= eco/rehearsal_part.json
ECO_PART_SOURCE ?= $(PART_RESULTS)
ECO_PART_WORK = $(ECO_ROOT)/ire_part/$(ECO_NAME)
ECO_PART_RESULTS = $(ECO_PART_WORK)/results/asap7/ire_part/base
ECO_PART_STAGE = $(ECO_PART_WORK)/stage
ECO_PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ire_part/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_PART_WORK) NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(ECO_DONT_USE)" \
  -o $(CURDIR)/$(ECO_PART_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(ECO_PART_RESULTS)/1_2_yosys.sdc
ECO_PART_COPIES := 1_2_yosys.v 1_2_yosys.sdc 6_final.sdc ire_part_views.sdc scan_chains.txt

.PHONY: eco-part eco-top eco-rehearsal-part eco-rehearsal-top eco-cases eco-flat eco-clone-check eco-clone-check-case

# the partition: its views again, each corner in a session of its own, within 1 ps of the release
eco-part:
	rm -rf $(ECO_PART_WORK)
	mkdir -p $(ECO_PART_RESULTS) $(ECO_PART_STAGE)
	cd $(ECO_PART_SOURCE) && cp -p $(ECO_PART_COPIES) $(CURDIR)/$(ECO_PART_RESULTS)/
	$(call eco_patch,$(ECO_PART_SOURCE)/6_final.odb,$(ECO_PART_STAGE),$(ECO_PART_PATCH))
	$(call eco_route,$(ECO_PART_STAGE),$(ECO_PART_ORFS),$(FLOW_HOME)/platforms/asap7/fastroute.tcl,6_final,6_final.sdc)
	$(call eco_compare,ire_part,$(ECO_PART_SOURCE)/6_final.def,$(ECO_PART_RESULTS),6_final,$(ECO_PART_STAGE),$(ECO_PART_THREADS))
	$(ECO_PART_ORFS) do-gds > $(ECO_PART_STAGE)/gds.log 2>&1 || { tail -20 $(ECO_PART_STAGE)/gds.log; exit 1; }
	@ls -l $(ECO_PART_RESULTS)/6_final.gds
	$(MAKE) -C flow/ire_part views WORK=$(CURDIR)/$(ECO_PART_WORK) THREADS=$(ECO_THREADS) > $(ECO_PART_STAGE)/views.log 2>&1 \
	  || { tail -20 $(ECO_PART_STAGE)/views.log; exit 1; }
	python3 scripts/eco_views_compare.py --lef $(ECO_PART_SOURCE)/ire_part.lef $(ECO_PART_RESULTS)/ire_part.lef \
	  $(foreach corner,slow fast typical,--corner $(ECO_PART_SOURCE)/ire_part_$(corner).lib $(ECO_PART_RESULTS)/ire_part_$(corner).lib) \
	  > $(ECO_PART_STAGE)/views.rpt; status=$$?; cat $(ECO_PART_STAGE)/views.rpt; exit $$status
	$(MAKE) -C flow/ire_part report_final WORK=$(CURDIR)/$(ECO_PART_WORK) THREADS=$(ECO_THREADS) > $(ECO_PART_STAGE)/timing.log 2>&1 \
	  || { tail -20 $(ECO_PART_STAGE)/timing.log; exit 1; }
	@grep "^final " $(ECO_PART_STAGE)/timing.log

# The top: a copy of its released database takes the changed partition's GDS, netlist and views,
# a patch of its own if ECO_TOP_PATCH names one, and its GDS merged again.
ECO_TOP_PATCH ?=
ECO_TOP_SOURCE ?= $(TOP_RESULTS)
ECO_TOP_PART ?= $(ECO_PART_RESULTS)
ECO_TOP_WORK = $(ECO_ROOT)/ire_top/$(ECO_NAME)
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/ire_top/base
ECO_TOP_STAGE = $(ECO_TOP_WORK)/stage
ECO_TOP_VIEWS = $(ECO_TOP_WORK)/part_views
ECO_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ire_top/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_TOP_WORK) NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(ECO_DONT_USE)" \
  PART_VIEWS=$(CURDIR)/$(ECO_TOP_VIEWS) PART_LEF=$(CURDIR)/$(ECO_TOP_VIEWS)/ire_part.lef \
  PART_SLOW_LIB=$(CURDIR)/$(ECO_TOP_VIEWS)/ire_part_slow.lib PART_FAST_LIB=$(CURDIR)/$(ECO_TOP_VIEWS)/ire_part_fast.lib \
  -o $(CURDIR)/$(ECO_TOP_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(ECO_TOP_RESULTS)/1_2_yosys.sdc
ECO_TOP_COPIES := 1_2_yosys.v 1_2_yosys.sdc 6_final.sdc scan_chains.txt

eco-top:
	rm -rf $(ECO_TOP_WORK)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_STAGE) $(ECO_TOP_VIEWS)
	cd $(ECO_TOP_SOURCE) && cp -p $(ECO_TOP_COPIES) $(CURDIR)/$(ECO_TOP_RESULTS)/
	cp -p $(ECO_TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/7_eco.sdc
	$(MAKE) -f flow/ire_top/Makefile part-views PART_SOURCE=$(CURDIR)/$(ECO_TOP_PART) PART_VIEWS=$(CURDIR)/$(ECO_TOP_VIEWS)
	cp -p $(ECO_TOP_PART)/ire_part_typical.lib $(ECO_TOP_PART)/6_final.spef $(ECO_TOP_VIEWS)/
ifneq ($(ECO_TOP_PATCH),)
	$(call eco_patch,$(ECO_TOP_SOURCE)/7_eco.odb,$(ECO_TOP_STAGE),$(ECO_TOP_PATCH))
	$(call eco_route,$(ECO_TOP_STAGE),$(ECO_TOP_ORFS),$(CURDIR)/flow/ire_top/fastroute.tcl,7_eco,7_eco.sdc)
	$(call eco_compare,ire_top,$(ECO_TOP_SOURCE)/7_eco.def,$(ECO_TOP_RESULTS),7_eco,$(ECO_TOP_STAGE),$(ECO_TOP_THREADS))
else
	cd $(ECO_TOP_SOURCE) && cp -p 7_eco.odb 7_eco.def 7_eco.v 7_eco.spef $(CURDIR)/$(ECO_TOP_RESULTS)/
endif
	$(ECO_TOP_ORFS) do-klayout_tech do-klayout > $(ECO_TOP_STAGE)/gds_tech.log 2>&1 || { tail -20 $(ECO_TOP_STAGE)/gds_tech.log; exit 1; }
	$(ECO_TOP_ORFS) -f $(CURDIR)/flow/ire_top/eco.mk eco-gds
	@ls -l $(ECO_TOP_RESULTS)/7_eco.gds
	$(MAKE) -f flow/ire_top/Makefile report-7_eco-func report-7_eco-shift WORK=$(CURDIR)/$(ECO_TOP_WORK) \
	  PART_VIEWS=$(CURDIR)/$(ECO_TOP_VIEWS) THREADS=$(ECO_THREADS) > $(ECO_TOP_STAGE)/timing.log 2>&1 \
	  || { tail -20 $(ECO_TOP_STAGE)/timing.log; exit 1; }
	@grep "^report 7_eco" $(ECO_TOP_STAGE)/timing.log

# the rehearsal at both levels, on copies; the partition's is carried through the top
eco-rehearsal-part: eco-base-part
	$(MAKE) eco-part ECO_NAME=rehearsal ECO_PART_PATCH=eco/rehearsal_part.json

eco-rehearsal-top: eco-rehearsal-part eco-base-top
	$(MAKE) eco-top ECO_NAME=rehearsal ECO_TOP_PATCH=eco/rehearsal_top.json

# the stage's checks must fail on a moved wire, a slower arc and a spare edited under dont_touch
eco-cases:
	bash tests/eco_cases.sh $(ECO_PART_WORK) $(ECO_PART_SOURCE) $(OPENROAD_EXE)

# flat timing of the changed top with the changed partition in all eight instances, every
# partition port against its budget, as for the release
eco-flat:
	$(MAKE) flat-report PART_RESULTS=$(ECO_PART_RESULTS) TOP_RESULTS=$(ECO_TOP_RESULTS) \
	  FLAT_BUILD=$(ECO_ROOT)/flat/$(ECO_NAME) TABLES=$(ECO_ROOT)/tables/$(ECO_NAME)

# The sign-off's rtl check starts a cloned flip-flop apart from its register, so the rehearsal's
# clone stands on this check: it shares its register's data and clock nets, its scan pins tied.
# The case names another register as the clone's and must fail.
eco-clone-check:
	python3 scripts/eco_clone_check.py eco/rehearsal_part.json $(ECO_PART_RESULTS)/6_final.def
	python3 scripts/eco_clone_check.py eco/rehearsal_top.json $(ECO_TOP_RESULTS)/7_eco.def

eco-clone-check-case:
	@mkdir -p $(ECO_ROOT)/cases
	sed 's/"clock_like": "u_back.u_project.work_bitmap\[0\]/"clock_like": "u_back.u_project.work_bitmap[1]/' eco/rehearsal_part.json > $(ECO_ROOT)/cases/clone_other_register.json
	grep -q 'work_bitmap\[1\]' $(ECO_ROOT)/cases/clone_other_register.json
	! python3 scripts/eco_clone_check.py $(ECO_ROOT)/cases/clone_other_register.json $(ECO_PART_RESULTS)/6_final.def
