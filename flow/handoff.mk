# prec_slice hand-off views

HANDOFF_DB ?= $(FLOW_STAGE_DIR)/7_eco.odb
HANDOFF_GDS ?= $(FLOW_STAGE_DIR)/7_eco.gds
# The phony stage target that builds HANDOFF_DB and HANDOFF_GDS from a clean checkout
HANDOFF_STAGE ?= gds
HANDOFF_DIR ?= build/handoff
HANDOFF_VIEWS_DIR ?= views
HANDOFF_JOBS ?= 2

HANDOFF_CORNERS := SS TT FF
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/prec_slice_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/prec_slice_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/prec_slice_$(mode)_$(corner).sdc))
HANDOFF_COMMITTED := $(HANDOFF_DIR)/prec_slice.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/prec_slice.pins
HANDOFF_FILES := $(HANDOFF_DIR)/prec_slice.gds $(HANDOFF_DIR)/prec_slice.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_COMMITTED)
HANDOFF_LIBERTY := $(FLOW_SEQ_LIBS)
HANDOFF_COMMON := flow/settings.tcl flow/handoff_libs.tcl $(HANDOFF_DB)
HANDOFF_ENV := HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LIBERTY_DIR=$(FLOW_LIBERTY_DIR)
HANDOFF_RUN := openroad -exit -no_init -threads 1
HANDOFF_QUIET := grep -v -E "STA-1212|Warning 1212"

.PHONY: handoff handoff-files handoff-views handoff-clean

# Build the source database, then every view into HANDOFF_DIR, two sessions at a time
handoff: $(HANDOFF_STAGE)
	@echo "handoff: views of $(HANDOFF_DB) into $(HANDOFF_DIR)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HANDOFF_JOBS) handoff-files || exit 1; \
	echo "handoff: done in $$(( $$(date +%s) - start )) s"
	@ls -l $(HANDOFF_FILES) | awk '{printf "handoff: %12d %s\n", $$5, $$9}'

handoff-files: $(HANDOFF_FILES)

# Copy the committed views into HANDOFF_VIEWS_DIR, from a complete and checked build
handoff-views: handoff
	@mkdir -p $(HANDOFF_VIEWS_DIR)
	cp $(HANDOFF_COMMITTED) $(HANDOFF_VIEWS_DIR)/
	@echo "handoff: $(words $(HANDOFF_COMMITTED)) views copied into $(HANDOFF_VIEWS_DIR), to be committed with their source database"

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# Layout
$(HANDOFF_DIR)/prec_slice.gds: $(HANDOFF_GDS) $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_LOGS)
	@if [ $(HANDOFF_GDS) -ot $(HANDOFF_DB) ]; then echo "handoff: FAIL, $(HANDOFF_GDS) is older than $(HANDOFF_DB)"; exit 1; fi
	cp $(HANDOFF_GDS) $@

# Abstract, checked against the database
$(HANDOFF_DIR)/prec_slice.lef: flow/handoff_lef.tcl flow/handoff_check_lef.tcl $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF_LOGS)
	@$(HANDOFF_ENV) HANDOFF_LEF=$@ $(HANDOFF_RUN) flow/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 && \
	$(HANDOFF_ENV) HANDOFF_LEF=$@ $(HANDOFF_RUN) flow/handoff_check_lef.tcl >> $(HANDOFF_LOGS)/lef.log 2>&1 || \
	  (tail -20 $(HANDOFF_LOGS)/lef.log; rm -f $@; exit 1)
	@grep -E "^handoff_(lef|check_lef):" $(HANDOFF_LOGS)/lef.log

# Netlist without fill and taps
$(HANDOFF_DIR)/prec_slice.v: flow/handoff_netlist.tcl $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF_LOGS)
	@$(HANDOFF_ENV) HANDOFF_NETLIST=$@ $(HANDOFF_RUN) flow/handoff_netlist.tcl > $(HANDOFF_LOGS)/netlist.log 2>&1 || \
	  (tail -20 $(HANDOFF_LOGS)/netlist.log; rm -f $@; exit 1)
	@grep -E "^handoff_netlist:" $(HANDOFF_LOGS)/netlist.log

# Parasitics, one extraction linked under each corner's name
$(HANDOFF_DIR)/prec_slice.spef: flow/handoff_spef.tcl $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF_LOGS)
	@$(HANDOFF_ENV) HANDOFF_SPEF=$@ $(HANDOFF_RUN) flow/handoff_spef.tcl > $(HANDOFF_LOGS)/spef.log 2>&1 || \
	  (tail -20 $(HANDOFF_LOGS)/spef.log; rm -f $@; exit 1)
	@grep -E "^handoff_spef:" $(HANDOFF_LOGS)/spef.log

$(HANDOFF_DIR)/prec_slice_%.spef: $(HANDOFF_DIR)/prec_slice.spef
	ln -f $< $@

# Constraints of each mode at each corner, read back in a fresh timer
define handoff_sdc_recipe
@mkdir -p $(HANDOFF_LOGS)
@$(HANDOFF_ENV) HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@ HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_DIR)/prec_slice.spef \
  $(HANDOFF_RUN) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(@F:.sdc=.log) 2>&1 && \
$(HANDOFF_ENV) HANDOFF_SDC=$@ HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_DIR)/prec_slice.spef HANDOFF_NETLIST=$(HANDOFF_DIR)/prec_slice.v \
  sta -exit -no_init -threads 1 flow/handoff_check_sdc.tcl >> $(HANDOFF_LOGS)/$(@F:.sdc=.log) 2>&1 || \
  ($(HANDOFF_QUIET) $(HANDOFF_LOGS)/$(@F:.sdc=.log) | tail -20; rm -f $@; exit 1)
@grep -E "^handoff_(sdc|check_sdc):" $(HANDOFF_LOGS)/$(@F:.sdc=.log)
endef

HANDOFF_SDC_INPUTS := flow/handoff_sdc.tcl flow/handoff_check_sdc.tcl $(HANDOFF_DIR)/prec_slice.spef $(HANDOFF_DIR)/prec_slice.v $(HANDOFF_LIBERTY) $(HANDOFF_COMMON)

$(HANDOFF_DIR)/prec_slice_func_%.sdc: $(FLOW_SDC) $(HANDOFF_SDC_INPUTS)
	$(handoff_sdc_recipe)

$(HANDOFF_DIR)/prec_slice_shift_%.sdc: $(FLOW_SHIFT_SDC) $(HANDOFF_SDC_INPUTS)
	$(handoff_sdc_recipe)

# Timing models, one session a corner
$(HANDOFF_DIR)/prec_slice_%.lib: $(HANDOFF_DIR)/prec_slice_func_%.sdc flow/handoff_model.tcl $(HANDOFF_DIR)/prec_slice.spef $(HANDOFF_LIBERTY) $(HANDOFF_COMMON)
	@mkdir -p $(HANDOFF_LOGS)
	@$(HANDOFF_ENV) HANDOFF_MODEL=$@ HANDOFF_CORNER=$* HANDOFF_FUNC_SDC=$< HANDOFF_SPEF=$(HANDOFF_DIR)/prec_slice.spef \
	  $(HANDOFF_RUN) flow/handoff_model.tcl > $(HANDOFF_LOGS)/model_$*.log 2>&1 || \
	  ($(HANDOFF_QUIET) $(HANDOFF_LOGS)/model_$*.log | tail -20; rm -f $@; exit 1)
	@grep -E "^handoff_model:" $(HANDOFF_LOGS)/model_$*.log

# Pin order, with the return-link check
$(HANDOFF_DIR)/prec_slice.pins: scripts/pin_order.tcl $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_LOGS)
	@$(FLOW_ENV) PIN_DB=$(HANDOFF_DB) PIN_ORDER_FILE=$@ $(HANDOFF_RUN) scripts/pin_order.tcl > $(HANDOFF_LOGS)/pins.log 2>&1 || \
	  (tail -20 $(HANDOFF_LOGS)/pins.log; rm -f $@; exit 1)
	@grep -E "^pin_order: (return|.* pins in)" $(HANDOFF_LOGS)/pins.log

# Hash each stage's result and each view, to compare two builds of one commit
FLOW_RESULTS := prec_slice.v 2_floorplan.odb 3_scan.odb 4_place.odb 4_spare.odb 5_1_cts.odb 5_cts.odb 5_groute.odb 5_route.odb \
  6_final.odb 6_final.def 7_1_eco.odb 7_1_eco.def 7_eco.odb 7_eco.def 7_eco.v 7_eco.gds

.PHONY: stage-hashes
stage-hashes:
	@cd $(FLOW_STAGE_DIR) && sha256sum $(FLOW_RESULTS)
	@cd $(MUTE_STAGE_DIR) && sha256sum prec_slice.v eco_edits.tcl 8_1_mute.odb 8_mute.odb 8_mute.def 8_mute.v 8_mute.gds
	@cd $(SATSEEN_STAGE_DIR) && sha256sum prec_slice.v eco_edits.tcl spare_edits.tcl 9_1_satseen.odb 9_satseen.odb 9_satseen.def 9_satseen.v 9_satseen.gds
	@cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES))
