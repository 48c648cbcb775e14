SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test

CONFIG  := signoff/lsq.toml
THREADS ?= 8
SIGNOFF_OUT := build/signoff

.PHONY: test bench-rtl ci early check-floorplan signoff clean

# FUNCTION
# The command that CI and the README name: lock, design rules, every bench run and the mutants.
test:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/test

bench-rtl:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/bench

include flow/flow.mk
include model/model.mk

clean:
	rm -rf build/*
