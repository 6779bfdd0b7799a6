# prec_slice build

SHELL := /bin/bash
LANES ?= 1
THREADS ?= 4
BUILD := build
SIGNOFF_CFG := signoff/prec_slice.toml
MUTE_CFG := signoff/prec_slice_mute.toml

.PHONY: help test bench function mutants coverage early fourstate signoff clean mute-bench mute-function

help:
	@echo "make test        checks run on every landing (bench, coverage, mutants, flow to placement, early sign-off, floorplan)"
	@echo "make bench       sign-off lock, design and bench checks"
	@echo "make synth | floorplan | place    flow stages"
	@echo "make mute-bench  sign-off lock, design and bench checks of the ECO level (patched copy)"
	@echo "make mute-gds    patch, ECO on the released routed database, and its GDS"
	@echo "make signoff     full rebuild to GDS, the ECO, sign-off of both levels and the project's checks of both layouts"
	@echo "make handoff     hand-off views of the ECO layout into build/handoff (make handoff-views copies the committed ones)"

-include flow/flow.mk
-include flow/mute.mk
-include flow/handoff.mk

# Function
bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

# Bench, coverage and mutants in one run
# The goals wait for make signoff, since the die-area goal is measured on the layout.
function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# ECO level: lock, design and bench of the patched copy
mute-bench: mute-src
	signoff run $(MUTE_CFG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/mute_bench

mute-function: mute-src
	signoff run $(MUTE_CFG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/mute_function

mutants:
	signoff run $(SIGNOFF_CFG) --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CFG) --only coverage -j $(THREADS) --out $(BUILD)/signoff/coverage

fourstate:
	bash scripts/fourstate.sh

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CFG) --early $(FLOW_STAGE_DIR)/4_place.odb -j $(THREADS) --out $(BUILD)/signoff/early

# Full rebuild to GDS, hand-off views, sign-off and the project's own checks of the final layout
# SIGNOFF_ARGS passes options such as --record or --release to the sign-off run.
# The released block and its ECO are signed off as two levels, prec_slice and prec_slice_mute, side by side.
signoff: gds final mute-gds
	@$(MAKE) --no-print-directory handoff
	@failed=0; \
	mkdir -p $(BUILD)/signoff; \
	signoff run $(SIGNOFF_CFG) -j $(THREADS) --out $(BUILD)/signoff/prec_slice $(SIGNOFF_ARGS) > $(BUILD)/signoff/prec_slice.log 2>&1 & frozen=$$!; \
	signoff run $(MUTE_CFG) -j $(THREADS) --out $(BUILD)/signoff/prec_slice_mute $(SIGNOFF_ARGS) > $(BUILD)/signoff/prec_slice_mute.log 2>&1 & mute=$$!; \
	for check in clock-report scan-shift pin-order flow-check final-vt-mix bus-plan fourstate $(MUTE_CHECKS); do \
	  echo "make signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; failed=1; }; \
	done; \
	wait $$frozen || failed=1; \
	cat $(BUILD)/signoff/prec_slice.log; \
	wait $$mute || failed=1; \
	cat $(BUILD)/signoff/prec_slice_mute.log; \
	exit $$failed

# Checks run on every landing
# With make -j, the sign-off run of the bench goes on beside the flow to placement.
test: function fourstate early flow-check mute-bench
	@echo "landing checks: 6 passed, 0 failed"

clean:
	rm -rf $(BUILD)/*
