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

