SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test

CONFIG  := signoff/lsq.toml
THREADS ?= 8
SIGNOFF_OUT := build/signoff

.PHONY: test bench-rtl ci early check-floorplan signoff clean

# FUNCTION
# The command that CI and the README name: lock, design rules, every bench run, coverage and the mutants.
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/test

bench-rtl:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/bench

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include model/model.mk
include tests/tests.mk

# CONTINUOUS INTEGRATION
# CI takes the flow through global placement and holds that database to the floorplan rules, the
# constraints and the taps, with the test command running beside the flow. The test command runs
# in the background of the recipe rather than under make -j, because the flow's own makefile takes
# a stage's steps as several goals of one call and would start them together.
PLACED_DB ?= $(FLOW_DIR)/3_3_place_gp.odb
CI_LOGS := build/ci

ci:
	@mkdir -p $(CI_LOGS)
	status=0; \
	$(MAKE) --no-print-directory test > $(CI_LOGS)/test.log 2>&1 & test_job=$$!; \
	$(MAKE) --no-print-directory --keep-going check-floorplan early || status=1; \
	wait $$test_job || status=1; \
	cat $(CI_LOGS)/test.log; \
	exit $$status

# GLOBAL PLACEMENT
# The first three steps of the placement stage, as the full flow runs them, without the metrics
# reports and without the routability passes. Those passes only spread cells against congestion, which
# none of the checks here reads, and on the 166-step core they took 26 rounds.
$(FLOW_DIR)/3_3_place_gp.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/place.settings $(FLOW_DIR)/place.inputs
	$(FLOW_ORFS) SKIP_REPORT_METRICS=1 GPL_ROUTABILITY_DRIVEN=0 \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

early: $(abspath $(PLACED_DB))
	signoff run $(CONFIG) --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/early

# Before legalization the floorplan rules judge keep-outs by the rows and the fixed cells.
check-floorplan: $(abspath $(PLACED_DB))
	@mkdir -p $(CI_LOGS)
	FLOORPLAN_DB=$< openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  | tee $(CI_LOGS)/check_floorplan.log
	! grep -q '^FAIL' $(CI_LOGS)/check_floorplan.log

# CELL COUNT
# The RTL synthesised again with its units kept apart, and counted per unit.
.PHONY: cell-count
cell-count: build/cell_count/cell_count.rpt

build/cell_count/cell_count.rpt: $(FLOW_SOURCES) scripts/cell_count.tcl flow/config.mk flow/flow.mk
	mkdir -p $(@D)
	CELL_COUNT_DIR=$(@D) FLOW_HOME=$(FLOW_HOME) yosys -c scripts/cell_count.tcl > $(@D)/cell_count.log 2>&1 \
	  || { tail -n 20 $(@D)/cell_count.log; exit 1; }
	cat $@

# SIGN-OFF
# The whole sign-off run on the final database, then the project's own checks on the same database.
# Every part runs even after one fails, and the target fails if any did.
# The final database is the one after the threshold-voltage ECO (make swap).
signoff: $(SWAP_DIR)/6_final.gds
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory checks CHECK_DB=$(SWAP_DIR)/6_final.odb \
	  CHECK_SPEF_SLOW=$(SWAP_DIR)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(SWAP_DIR)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory mbist-netlist MBIST_DB=$(SWAP_DIR)/6_final.odb || status=1; \
	exit $$status

clean:
	rm -rf build/*
