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
# CI takes the flow through detailed placement and holds that database to the constraints, taps and
# floorplan rules. The floorplan rules judge keep-outs on legal positions, so they need the detailed
# placement, not the global one.
ci: test place early check-floorplan

early: $(FLOW_DIR)/3_place.odb
	signoff run $(CONFIG) --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/early

check-floorplan: $(FLOW_DIR)/3_place.odb
	FLOORPLAN_DB=$< openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  | tee $(FLOW_DIR)/logs/check_floorplan.log
	! grep -q '^FAIL' $(FLOW_DIR)/logs/check_floorplan.log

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
