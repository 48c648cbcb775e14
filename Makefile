SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test

CONFIG  := signoff/lsq.toml
THREADS ?= 8
SIGNOFF_OUT := build/signoff

.PHONY: test bench-rtl ci global-place early check-floorplan clean

# FUNCTION
# The command that CI and the README name: lock, design rules, every bench run and the mutants.
test:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/test

bench-rtl:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/bench

include flow/flow.mk
include model/model.mk

# CONTINUOUS INTEGRATION
# CI takes the flow through global placement and holds that database to the constraints, taps and
# floorplan rules.
ci: test global-place early check-floorplan

global-place: $(FLOW_DIR)/3_3_place_gp.odb

$(FLOW_DIR)/3_3_place_gp.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/place.settings \
    flow/scripts/scan_stitch.tcl flow/scripts/pins.tcl
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

early: $(FLOW_DIR)/3_3_place_gp.odb
	signoff run $(CONFIG) --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/early

check-floorplan: $(FLOW_DIR)/3_3_place_gp.odb
	FLOORPLAN_DB=$< openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  | tee $(FLOW_DIR)/logs/check_floorplan.log
	! grep -q '^FAIL' $(FLOW_DIR)/logs/check_floorplan.log

clean:
	rm -rf build/*
