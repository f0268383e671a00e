# the router, as OPENROAD_EXE, reads the top's database and writes the flat timing's netlists
include tools/flow.mk

PART_RESULTS ?= build/part_flow/results/asap7/ire_part/base
TOP_RESULTS ?= build/top_flow/results/asap7/ire_top/base
TOP_STAGE ?= 7_eco
TABLES ?= build/handoff/tables
FLAT_BUILD ?= build/flat
PART_SDC := constraints/ire_part.common.sdc constraints/ire_part.func.sdc constraints/ire_part.shift.sdc
TOP_SDC := constraints/ire_top.func.sdc constraints/ire_top.shift.sdc
# the drop analysis runs at the typical corner, whose supply this Liberty gives
TYPICAL_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# the run and the layouts' commit that the document's tables name
TABLE_RUN ?=
TABLE_LAYOUTS ?=
DOC_TABLES := ports_top.csv budgets.csv pin_plan_instances.csv floorplan.csv power_feed.csv \
  scan_chains.csv clock_latency.csv flat_buses.csv

.PHONY: budgets pin-plan floorplan-table power-feed scan-table flat-report handoff-tables handoff-tables-cases doc-tables

# port budgets of both levels from their constraints, and each level's ports with budget and edge
budgets: $(TABLES)/budgets.csv $(TABLES)/budgets_top.csv

$(TABLES)/budgets.csv: $(PART_SDC) $(PART_RESULTS)/ire_part.lef scripts/port_budgets.tcl
	@mkdir -p $(TABLES)
	tclsh scripts/port_budgets.tcl -lef $(PART_RESULTS)/ire_part.lef \
	  -mode func constraints/ire_part.func.sdc -mode shift constraints/ire_part.shift.sdc -o $@

# scan_out is left free in func, where scan_en holds it at 0
$(TABLES)/budgets_top.csv: $(TOP_SDC) $(TOP_RESULTS)/$(TOP_STAGE).def scripts/port_budgets.tcl
	@mkdir -p $(TABLES)
	tclsh scripts/port_budgets.tcl -def $(TOP_RESULTS)/$(TOP_STAGE).def \
	  -mode func constraints/ire_top.func.sdc -mode shift constraints/ire_top.shift.sdc \
	  -free "scan_out*" "scan_out is 0 while scan_en is 0" -o $@

pin-plan: budgets
	python3 scripts/pin_plan.py --part-def $(PART_RESULTS)/6_final.def --top-def $(TOP_RESULTS)/$(TOP_STAGE).def --out $(TABLES)
	python3 scripts/port_table.py --budgets $(TABLES)/budgets_top.csv --pins $(TABLES)/pin_plan_top.csv -o $(TABLES)/ports_top.csv
	python3 scripts/port_table.py --budgets $(TABLES)/budgets.csv --pins $(TABLES)/pin_plan_part.csv -o $(TABLES)/ports_part.csv

floorplan-table:
	@mkdir -p $(TABLES)
	TABLE_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb TABLE_OUT=$(TABLES)/floorplan.csv \
	  $(OPENROAD_EXE) -no_splash -no_init -threads 4 -exit scripts/floorplan_table.tcl

power-feed:
	python3 scripts/power_feed.py --top-def $(TOP_RESULTS)/$(TOP_STAGE).def --figures runs/signoff.csv \
	  --liberty $(TYPICAL_LIBERTY) --config signoff/ire_top.toml --out $(TABLES)

scan-table:
	@mkdir -p $(TABLES)
	python3 scripts/scan_table.py --chains $(TOP_RESULTS)/scan_chains.txt -o $(TABLES)/scan_chains.csv

# every partition port in all eight instances, both modes and both corners; the tables are
# written even when a check fails, and the target then fails with the flat run
flat-report: $(TABLES)/budgets.csv
	FLAT_BUDGETS=$(TABLES)/budgets.csv FLAT_BUILD=$(FLAT_BUILD) TOP_STAGE=$(TOP_STAGE) THREADS=4 JOBS=2 \
	  PART_RESULTS=$(PART_RESULTS) TOP_RESULTS=$(TOP_RESULTS) bash scripts/flat_timing.sh; \
	status=$$?; \
	python3 scripts/flat_report.py --flat $(FLAT_BUILD) --budgets $(TABLES)/budgets.csv --out $(TABLES) --excerpt || exit 1; \
	exit $$status

handoff-tables: budgets pin-plan floorplan-table power-feed scan-table flat-report

handoff-tables-cases:
	TYPICAL_LIBERTY=$(TYPICAL_LIBERTY) bash tests/handoff_tables_cases.sh

doc-tables:
	python3 scripts/doc_tables.py --tables $(TABLES) --doc doc/generated --run "$(TABLE_RUN)" \
	  --layouts "$(TABLE_LAYOUTS)" $(DOC_TABLES)
