# prec_slice build

SHELL := /bin/bash
LANES ?= 1
THREADS ?= 4
BUILD := build
SIGNOFF_CFG := signoff/prec_slice.toml

.PHONY: help test bench mutants coverage early fourstate signoff clean

help:
	@echo "make test        checks run on every landing (bench, flow to placement, early sign-off, floorplan)"
	@echo "make bench       sign-off lock, design and bench checks"
	@echo "make synth | floorplan | place    flow stages"
	@echo "make signoff     full rebuild and sign-off"

-include flow/flow.mk

# Function
bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CFG) --only coverage -j $(THREADS) --out $(BUILD)/signoff/coverage

fourstate:
	bash scripts/fourstate.sh

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CFG) --early $(FLOW_STAGE_DIR)/4_place.odb -j $(THREADS) --out $(BUILD)/signoff/early

# Checks run on every landing
test: bench fourstate place flow-check early
	@echo "make test: all landing checks passed"

clean:
	rm -rf $(BUILD)/*
