# ECO 1: the per-beam output mute, on the released layout
#
# The frozen design (rtl, model, tb) stays as released. make applies eco/beam_mute.patch to a copy under
# build/mute/src and synthesizes the copy with the same synthesis script, into build/mute/flow.

MUTE_DIR := $(BUILD)/mute
MUTE_SRC := $(MUTE_DIR)/src
MUTE_PATCH := eco/beam_mute.patch
MUTE_FLOW_DIR := $(MUTE_DIR)/flow
MUTE_STAGE_DIR := $(MUTE_FLOW_DIR)/lanes$(LANES)
MUTE_BASE := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.svh))

.PHONY: mute-src mute-synth

mute-src: $(MUTE_SRC)/stamp

# The copy is made again only when the patch or a frozen source changes in content
$(MUTE_SRC)/stamp: $(MUTE_PATCH) $(MUTE_BASE) FORCE
	@hash=$$(cat $(MUTE_PATCH) $(MUTE_BASE) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then \
	  rm -rf $(MUTE_SRC) && mkdir -p $(MUTE_SRC) && cp -r rtl model tb $(MUTE_SRC)/ && \
	  patch -d $(MUTE_SRC) -p1 --no-backup-if-mismatch --forward -s < $(MUTE_PATCH) || { echo "mute: FAIL, $(MUTE_PATCH) does not apply"; rm -rf $(MUTE_SRC); exit 1; }; \
	  echo "$$hash" > $@; \
	  echo "mute: $(MUTE_PATCH) applied to a copy in $(MUTE_SRC)"; \
	fi

mute-synth: mute-src
	@$(MAKE) --no-print-directory synth FLOW_RTL_DIR=$(MUTE_SRC)/rtl FLOW_DIR=$(MUTE_FLOW_DIR)

# Patch, ECO and GDS
# The patch compares the synthesized copy with the synthesis of the frozen design and with the released layout.
MUTE_START := $(FLOW_STAGE_DIR)/7_eco.odb
MUTE_PLACED := $(MUTE_STAGE_DIR)/8_1_mute.odb
MUTE_DB := $(MUTE_STAGE_DIR)/8_mute.odb
MUTE_GDS := $(MUTE_STAGE_DIR)/8_mute.gds
MUTE_ENV := $(FLOW_ENV) MUTE_START=$(MUTE_START) MUTE_EDITS=$(MUTE_STAGE_DIR)/eco_edits.tcl MUTE_PLACED=$(MUTE_PLACED) MUTE_OUT=$(MUTE_DB) \
  MUTE_CHAINS_IN=$(FLOW_STAGE_DIR)/spare_chains.txt MUTE_CHAINS_OUT=$(MUTE_STAGE_DIR)/scan_chains.txt

.PHONY: mute-patch mute-eco mute-gds

# Each step runs in a make of its own, which reads the copy's netlist only once it exists
mute-patch: mute-synth
	@$(MAKE) --no-print-directory $(MUTE_STAGE_DIR)/eco_edits.tcl

mute-eco: mute-patch
	@$(MAKE) --no-print-directory $(MUTE_DB)

mute-gds: mute-eco
	@$(MAKE) --no-print-directory $(MUTE_GDS)

$(FLOW_STAGE_DIR)/7_eco.v: $(FLOW_STAGE_DIR)/7_eco.odb
	@test -f $@

$(eval $(call flow_stamp,mute_patch,$(MUTE_STAGE_DIR)/prec_slice.v $(FLOW_STAGE_DIR)/prec_slice.v $(FLOW_STAGE_DIR)/7_eco.v flow/eco_patch.py))
$(MUTE_STAGE_DIR)/eco_edits.tcl: $(FLOW_STAMP_DIR)/mute_patch
	python3 flow/eco_patch.py --old $(FLOW_STAGE_DIR)/prec_slice.v --new $(MUTE_STAGE_DIR)/prec_slice.v \
	  --layout $(FLOW_STAGE_DIR)/7_eco.v --edits $@ --report $(MUTE_STAGE_DIR)/eco_patch.txt

$(eval $(call flow_stamp,mute_eco,$(MUTE_STAGE_DIR)/eco_edits.tcl $(MUTE_START) $(FLOW_STAGE_DIR)/spare_chains.txt flow/eco_mute.tcl flow/corners.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC)))
$(MUTE_PLACED): $(FLOW_STAMP_DIR)/mute_eco
	$(MUTE_ENV) /usr/bin/time -f "eco_mute: %e s" $(OPENROAD_RUN) flow/eco_mute.tcl > $(MUTE_STAGE_DIR)/eco_mute.log 2>&1 || \
	  (grep -v STA-1212 $(MUTE_STAGE_DIR)/eco_mute.log | grep -v "^\[INFO" | tail -30; exit 1)
	@grep -E "^eco_mute:" $(MUTE_STAGE_DIR)/eco_mute.log | grep -v -E " in scan chain | leaf of "

$(eval $(call flow_stamp,mute_route,$(MUTE_PLACED) flow/eco_mute_route.tcl flow/eco_route.tcl flow/eco_judge.tcl flow/eco_speed.tcl flow/one_corner.tcl flow/libraries.tcl flow/corners.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC)))
$(MUTE_DB): $(FLOW_STAMP_DIR)/mute_route
	$(MUTE_ENV) /usr/bin/time -f "eco_mute_route: %e s" $(OPENROAD_RUN) flow/eco_mute_route.tcl > $(MUTE_STAGE_DIR)/eco_mute_route.log 2>&1 || \
	  (grep -v STA-1212 $(MUTE_STAGE_DIR)/eco_mute_route.log | grep -v "^\[INFO" | tail -30; exit 1)
	@grep -E "^eco_mute_route:" $(MUTE_STAGE_DIR)/eco_mute_route.log

$(eval $(call flow_stamp,mute_gds,$(MUTE_DB) flow/gds.py))
$(MUTE_GDS): $(FLOW_STAMP_DIR)/mute_gds
	/usr/bin/time -f "gds: %e s" klayout -b -zz -r flow/gds.py -rd def_file=$(MUTE_STAGE_DIR)/8_mute.def -rd gds_out=$@ \
	  -rd png_out=$(MUTE_STAGE_DIR)/reports/8_mute.png -rd tech_file=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files=$(subst $(space),$(comma),$(FLOW_LEFS)) -rd gds_files=$(subst $(space),$(comma),$(FLOW_GDS)) \
	  > $(MUTE_STAGE_DIR)/gds.log 2>&1 || (tail -20 $(MUTE_STAGE_DIR)/gds.log; rm -f $@; exit 1)
	@grep -E "^gds:" $(MUTE_STAGE_DIR)/gds.log

# Project checks of the ECO layout
MUTE_CHECKS := mute-clock-report mute-scan-shift mute-pin-order mute-vt-mix mute-bus-plan mute-fourstate
.PHONY: $(MUTE_CHECKS)

mute-clock-report: mute-eco
	$(FLOW_ENV) CLOCK_DB=$(MUTE_DB) openroad -exit -no_init -threads $(FLOW_THREADS) scripts/clock_report.tcl

mute-scan-shift: mute-eco
	$(FLOW_ENV) python3 scripts/scan_shift.py --stage-dir $(MUTE_STAGE_DIR) --netlist $(MUTE_STAGE_DIR)/8_mute.v

mute-pin-order: mute-eco
	$(FLOW_ENV) PIN_DB=$(MUTE_DB) PIN_ORDER_FILE=$(MUTE_STAGE_DIR)/prec_slice.pins openroad -exit -no_init scripts/pin_order.tcl

mute-vt-mix: mute-eco
	$(FLOW_ENV) VT_INPUT=$(MUTE_DB) openroad -exit -no_init scripts/vt_mix.tcl

mute-bus-plan: mute-eco
	$(FLOW_ENV) BUS_PLAN_DB=$(MUTE_DB) openroad -exit -no_init scripts/bus_plan.tcl

mute-fourstate: mute-src
	FOURSTATE_DESIGN=eco/prec_slice_mute.json FOURSTATE_OUT=$(MUTE_DIR)/fourstate bash scripts/fourstate.sh

# Frozen-layout table for sign-off, written again from the ECO's removed cells and committed
.PHONY: mute-frozen
mute-frozen: mute-eco
	python3 scripts/frozen_table.py --start $(MUTE_START) --removed $(MUTE_STAGE_DIR)/reports/mute_removed.txt \
	  --out signoff/prec_slice_mute.frozen.toml

# Layout picture of the ECO database, with the cells that the ECO added marked
.PHONY: mute-picture
mute-picture: mute-eco
	python3 scripts/changed_cells.py --start $(FLOW_STAGE_DIR)/7_eco.v --final $(MUTE_STAGE_DIR)/8_mute.v \
	  --added $(MUTE_STAGE_DIR)/reports/mute_added.txt
	$(FLOW_ENV) PICTURE_DB=$(MUTE_DB) PICTURE_MARK=$(MUTE_STAGE_DIR)/reports/mute_added.txt PICTURE_PNG=runs/layout_mute.png \
	  openroad -exit -no_init scripts/layout_picture.tcl
