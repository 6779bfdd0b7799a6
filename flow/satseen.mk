# ECO 2: SAT_SEEN and METAL_REV on spare cells, on the beam mute's routed layout
#
# make applies eco/beam_mute.patch and then eco/sat_seen.patch to a copy under build/satseen/src and synthesizes
# the copy with the same synthesis script, into build/satseen/flow. The ECO changes wires only.

SATSEEN_DIR := $(BUILD)/satseen
SATSEEN_SRC := $(SATSEEN_DIR)/src
SATSEEN_PATCH := eco/sat_seen.patch
SATSEEN_FLOW_DIR := $(SATSEEN_DIR)/flow
SATSEEN_STAGE_DIR := $(SATSEEN_FLOW_DIR)/lanes$(LANES)

.PHONY: satseen-src satseen-synth satseen-patch satseen-eco satseen-gds

satseen-src: $(SATSEEN_SRC)/stamp

$(SATSEEN_SRC)/stamp: $(MUTE_PATCH) $(SATSEEN_PATCH) $(MUTE_BASE) FORCE
	@hash=$$(cat $(MUTE_PATCH) $(SATSEEN_PATCH) $(MUTE_BASE) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then \
	  rm -rf $(SATSEEN_SRC) && mkdir -p $(SATSEEN_SRC) && cp -r rtl model tb $(SATSEEN_SRC)/ && \
	  for patch in $(MUTE_PATCH) $(SATSEEN_PATCH); do \
	    patch -d $(SATSEEN_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || { echo "satseen: FAIL, $$patch does not apply"; rm -rf $(SATSEEN_SRC); exit 1; }; \
	  done; \
	  echo "$$hash" > $@; \
	  echo "satseen: $(MUTE_PATCH) and $(SATSEEN_PATCH) applied to a copy in $(SATSEEN_SRC)"; \
	fi

satseen-synth: satseen-src
	@$(MAKE) --no-print-directory synth FLOW_RTL_DIR=$(SATSEEN_SRC)/rtl FLOW_DIR=$(SATSEEN_FLOW_DIR)

# Patch, ECO and GDS
# The patch compares the synthesized copy with the beam mute's synthesis and layout, and maps it onto spare types.
SATSEEN_START := $(MUTE_DB)
SATSEEN_EDITS := $(SATSEEN_STAGE_DIR)/spare_edits.tcl
SATSEEN_PLACED := $(SATSEEN_STAGE_DIR)/9_1_satseen.odb
SATSEEN_DB := $(SATSEEN_STAGE_DIR)/9_satseen.odb
SATSEEN_GDS := $(SATSEEN_STAGE_DIR)/9_satseen.gds
SATSEEN_ENV := $(FLOW_ENV) SATSEEN_START=$(SATSEEN_START) SATSEEN_EDITS=$(SATSEEN_EDITS) SATSEEN_PLACED=$(SATSEEN_PLACED) \
  SATSEEN_OUT=$(SATSEEN_DB)

# The metal-only ECO's database is the block that ships
HANDOFF_DB ?= $(SATSEEN_DB)
HANDOFF_GDS ?= $(SATSEEN_GDS)
HANDOFF_STAGE ?= satseen-gds

satseen-patch: satseen-synth mute-eco
	@$(MAKE) --no-print-directory $(SATSEEN_EDITS)

satseen-eco: satseen-patch
	@$(MAKE) --no-print-directory $(SATSEEN_DB)

satseen-gds: satseen-eco
	@$(MAKE) --no-print-directory $(SATSEEN_GDS)

$(MUTE_STAGE_DIR)/8_mute.v: $(MUTE_DB)
	@test -f $@

$(eval $(call flow_stamp,satseen_patch,$(SATSEEN_STAGE_DIR)/prec_slice.v $(MUTE_STAGE_DIR)/prec_slice.v $(MUTE_STAGE_DIR)/8_mute.v flow/eco_patch.py flow/eco_spares.py))
$(SATSEEN_EDITS): $(FLOW_STAMP_DIR)/satseen_patch
	python3 flow/eco_patch.py --match-base-names --prefix eco2_ --old $(MUTE_STAGE_DIR)/prec_slice.v \
	  --new $(SATSEEN_STAGE_DIR)/prec_slice.v --layout $(MUTE_STAGE_DIR)/8_mute.v \
	  --edits $(SATSEEN_STAGE_DIR)/eco_edits.tcl --report $(SATSEEN_STAGE_DIR)/eco_patch.txt
	python3 flow/eco_spares.py --edits $(SATSEEN_STAGE_DIR)/eco_edits.tcl --out $@ --work $(SATSEEN_STAGE_DIR)/spare_map

$(eval $(call flow_stamp,satseen_eco,$(SATSEEN_EDITS) $(SATSEEN_START) flow/eco_satseen.tcl flow/corners.tcl $(FLOW_COMMON)))
$(SATSEEN_PLACED): $(FLOW_STAMP_DIR)/satseen_eco
	$(SATSEEN_ENV) /usr/bin/time -f "eco_satseen: %e s" $(OPENROAD_RUN) flow/eco_satseen.tcl > $(SATSEEN_STAGE_DIR)/eco_satseen.log 2>&1 || \
	  (grep -v STA-1212 $(SATSEEN_STAGE_DIR)/eco_satseen.log | grep -v "^\[INFO" | tail -30; exit 1)
	@grep -E "^eco_satseen:" $(SATSEEN_STAGE_DIR)/eco_satseen.log

$(eval $(call flow_stamp,satseen_route,$(SATSEEN_PLACED) flow/eco_satseen_route.tcl flow/eco_route.tcl flow/eco_judge.tcl flow/one_corner.tcl flow/libraries.tcl flow/corners.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC)))
$(SATSEEN_DB): $(FLOW_STAMP_DIR)/satseen_route
	$(SATSEEN_ENV) /usr/bin/time -f "eco_satseen_route: %e s" $(OPENROAD_RUN) flow/eco_satseen_route.tcl > $(SATSEEN_STAGE_DIR)/eco_satseen_route.log 2>&1 || \
	  (grep -v STA-1212 $(SATSEEN_STAGE_DIR)/eco_satseen_route.log | grep -v "^\[INFO" | tail -30; exit 1)
	@grep -E "^eco_satseen_route:" $(SATSEEN_STAGE_DIR)/eco_satseen_route.log

$(eval $(call flow_stamp,satseen_gds,$(SATSEEN_DB) flow/gds.py))
$(SATSEEN_GDS): $(FLOW_STAMP_DIR)/satseen_gds
	/usr/bin/time -f "gds: %e s" klayout -b -zz -r flow/gds.py -rd def_file=$(SATSEEN_STAGE_DIR)/9_satseen.def -rd gds_out=$@ \
	  -rd png_out=$(SATSEEN_STAGE_DIR)/reports/9_satseen.png -rd tech_file=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files=$(subst $(space),$(comma),$(FLOW_LEFS)) -rd gds_files=$(subst $(space),$(comma),$(FLOW_GDS)) \
	  > $(SATSEEN_STAGE_DIR)/gds.log 2>&1 || (tail -20 $(SATSEEN_STAGE_DIR)/gds.log; rm -f $@; exit 1)
	@grep -E "^gds:" $(SATSEEN_STAGE_DIR)/gds.log

# Project checks of the metal-only layout
# The spare flop keeps its place in the chain, so the chains are the beam mute's.
SATSEEN_CHECKS := satseen-clock-report satseen-scan-shift satseen-pin-order satseen-vt-mix satseen-bus-plan satseen-fourstate
.PHONY: $(SATSEEN_CHECKS)

satseen-clock-report: satseen-eco
	$(FLOW_ENV) CLOCK_DB=$(SATSEEN_DB) openroad -exit -no_init -threads $(FLOW_THREADS) scripts/clock_report.tcl

satseen-scan-shift: satseen-eco
	$(FLOW_ENV) python3 scripts/scan_shift.py --stage-dir $(SATSEEN_STAGE_DIR) --netlist $(SATSEEN_STAGE_DIR)/9_satseen.v \
	  --chains $(MUTE_STAGE_DIR)/scan_chains.txt

satseen-pin-order: satseen-eco
	$(FLOW_ENV) PIN_DB=$(SATSEEN_DB) PIN_ORDER_FILE=$(SATSEEN_STAGE_DIR)/prec_slice.pins openroad -exit -no_init scripts/pin_order.tcl

satseen-vt-mix: satseen-eco
	$(FLOW_ENV) VT_INPUT=$(SATSEEN_DB) openroad -exit -no_init scripts/vt_mix.tcl

satseen-bus-plan: satseen-eco
	$(FLOW_ENV) BUS_PLAN_DB=$(SATSEEN_DB) openroad -exit -no_init scripts/bus_plan.tcl

satseen-fourstate: satseen-src
	FOURSTATE_DESIGN=eco/prec_slice_satseen.json FOURSTATE_OUT=$(SATSEEN_DIR)/fourstate bash scripts/fourstate.sh

# Layout picture of the metal-only ECO, with the spares it took marked
.PHONY: satseen-picture
satseen-picture: satseen-eco
	awk '!/^#/ {print $$2}' $(SATSEEN_STAGE_DIR)/reports/satseen_spares.txt > $(SATSEEN_STAGE_DIR)/reports/satseen_marked.txt
	$(FLOW_ENV) PICTURE_DB=$(SATSEEN_DB) PICTURE_MARK=$(SATSEEN_STAGE_DIR)/reports/satseen_marked.txt PICTURE_PNG=runs/layout_satseen.png \
	  openroad -exit -no_init scripts/layout_picture.tcl
