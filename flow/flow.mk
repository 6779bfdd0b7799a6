# prec_slice physical flow

LANES ?= 1
FLOW_DIR ?= build/flow
FLOW_RTL_DIR ?= rtl
FLOW_SDC ?= constraints/func.sdc
FLOW_SHIFT_SDC ?= constraints/shift.sdc
FLOW_THREADS ?= 4

FLOW_STAGE_DIR := $(FLOW_DIR)/lanes$(LANES)
FLOW_LIBERTY_DIR := $(FLOW_DIR)/liberty
FLOW_SEQ_LIBS := $(foreach corner,SS TT FF,$(foreach flavour,RVT LVT SLVT,$(FLOW_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
FLOW_RTL := $(sort $(wildcard $(FLOW_RTL_DIR)/*.sv))
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/netlist.tcl $(FLOW_SEQ_LIBS)
FLOW_ENV := LANES=$(LANES) STAGE_DIR=$(FLOW_STAGE_DIR) LIBERTY_DIR=$(FLOW_LIBERTY_DIR) FUNC_SDC=$(FLOW_SDC) SHIFT_SDC=$(FLOW_SHIFT_SDC) RTL_FILES="$(FLOW_RTL)"
OPENROAD_RUN := openroad -exit -no_init -threads $(FLOW_THREADS)

# Stage stamps
# Each stamp holds a hash of its stage's inputs (scripts, settings, constraints, RTL, the previous stage's
# result and the make variables) and is rewritten only when that hash changes. A stage then reruns when the
# content of its inputs changes, not their dates, so a build folder restored beside a fresh checkout is kept.
FLOW_STAMP_DIR := $(FLOW_STAGE_DIR)/stamps

define flow_stamp
$(FLOW_STAMP_DIR)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@hash=$$$$( { echo '$$(FLOW_ENV)'; cat $(2); } | sha256sum | cut -d' ' -f1); \
	  if [ "$$$$(cat $$@ 2>/dev/null)" != "$$$$hash" ]; then echo "$$$$hash" > $$@; echo "stamp: $(1) inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Clock gates that pass the clock with SE held high
# The kit's ICG arcs carry a when condition, and OpenSTA then passes no clock edge once SE is held at 1, as in
# shift, which leaves every gated register untimed. The run-time copies drop the condition, as sign-off does.

$(FLOW_LIBERTY_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@if [ $$(wc -l < $@) -ge $$(wc -l < $<) ]; then echo "flow: FAIL, no clock-gate condition found in $<"; rm -f $@; exit 1; fi

.PHONY: synth floorplan scan place spares cts groute route eco gds final clock-report scan-shift pin-order bus-plan flow-check final-vt-mix picture spare-picture flow-clean

synth: $(FLOW_STAGE_DIR)/prec_slice.v
floorplan: $(FLOW_STAGE_DIR)/2_floorplan.odb
scan: $(FLOW_STAGE_DIR)/3_scan.odb
place: $(FLOW_STAGE_DIR)/4_place.odb
spares: $(FLOW_STAGE_DIR)/4_spare.odb
cts: $(FLOW_STAGE_DIR)/5_cts.odb
groute: $(FLOW_STAGE_DIR)/5_groute.odb
route: $(FLOW_STAGE_DIR)/6_final.odb
eco: $(FLOW_STAGE_DIR)/7_eco.odb
gds: $(FLOW_STAGE_DIR)/7_eco.gds
final: $(FLOW_STAGE_DIR)/reports/final_summary.txt

$(eval $(call flow_stamp,synth,$(FLOW_RTL) flow/synth.tcl flow/settings.tcl $(FLOW_SEQ_LIBS)))
$(FLOW_STAGE_DIR)/prec_slice.v: $(FLOW_STAMP_DIR)/synth
	@mkdir -p $(FLOW_STAGE_DIR)
	@echo "synth: LANES=$(LANES) from $(FLOW_RTL_DIR)"
	$(FLOW_ENV) /usr/bin/time -f "synth: %e s" yosys -c flow/synth.tcl > $(FLOW_STAGE_DIR)/synth.log 2>&1 || (tail -20 $(FLOW_STAGE_DIR)/synth.log; exit 1)
	@grep -E "^synth:" $(FLOW_STAGE_DIR)/synth.log
	@sed -n '/=== prec_slice ===/,/Chip area/p' $(FLOW_STAGE_DIR)/synth_stat.txt | grep -E " cells$$|Chip area"

$(eval $(call flow_stamp,floorplan,$(FLOW_STAGE_DIR)/prec_slice.v flow/floorplan.tcl flow/pdn.tcl scripts/bumps.tcl $(FLOW_COMMON)))
$(FLOW_STAGE_DIR)/2_floorplan.odb: $(FLOW_STAMP_DIR)/floorplan
	$(FLOW_ENV) /usr/bin/time -f "floorplan: %e s" $(OPENROAD_RUN) flow/floorplan.tcl > $(FLOW_STAGE_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_STAGE_DIR)/floorplan.log; exit 1)
	@grep -E "^floorplan: (cells|die|rtn|[0-9])" $(FLOW_STAGE_DIR)/floorplan.log
	$(FLOW_ENV) DB=$@ OUT=signoff/prec_slice.power.toml openroad -exit -no_init scripts/bumps.tcl > $(FLOW_STAGE_DIR)/bumps.log 2>&1 || (tail -20 $(FLOW_STAGE_DIR)/bumps.log; exit 1)
	@grep -E "^bumps:" $(FLOW_STAGE_DIR)/bumps.log

$(eval $(call flow_stamp,scan,$(FLOW_STAGE_DIR)/2_floorplan.odb flow/scan.tcl $(FLOW_COMMON)))
$(FLOW_STAGE_DIR)/3_scan.odb: $(FLOW_STAMP_DIR)/scan
	$(FLOW_ENV) /usr/bin/time -f "scan: %e s" $(OPENROAD_RUN) flow/scan.tcl > $(FLOW_STAGE_DIR)/scan.log 2>&1 || (tail -20 $(FLOW_STAGE_DIR)/scan.log; exit 1)
	@grep -E "^scan:" $(FLOW_STAGE_DIR)/scan.log

$(eval $(call flow_stamp,place,$(FLOW_STAGE_DIR)/3_scan.odb flow/place.tcl flow/stitch.tcl flow/sdc_check.tcl flow/image.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC)))
$(FLOW_STAGE_DIR)/4_place.odb: $(FLOW_STAMP_DIR)/place
	$(FLOW_ENV) /usr/bin/time -f "place: %e s" $(OPENROAD_RUN) flow/place.tcl > $(FLOW_STAGE_DIR)/place.log 2>&1 || (grep -v STA-1212 $(FLOW_STAGE_DIR)/place.log | tail -20; exit 1)
	@grep -E "^place:|^stitch:|^worst slack|^tns|^Design area" $(FLOW_STAGE_DIR)/place.log
	$(FLOW_ENV) MODE_SDC=$(FLOW_SHIFT_SDC) openroad -exit -no_init flow/sdc_check.tcl > $(FLOW_STAGE_DIR)/sdc_check.log 2>&1 || (tail -20 $(FLOW_STAGE_DIR)/sdc_check.log; exit 1)
	@grep -E "^sdc_check:" $(FLOW_STAGE_DIR)/sdc_check.log
	$(FLOW_ENV) openroad -exit -no_init flow/image.tcl > $(FLOW_STAGE_DIR)/image.log 2>&1 || (tail -20 $(FLOW_STAGE_DIR)/image.log; exit 1)
	@grep -E "^image:" $(FLOW_STAGE_DIR)/image.log

FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach tag,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(FLOW_PLATFORM)/lef/$(macro).lef)
FLOW_GDS := $(foreach tag,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
comma := ,
empty :=
space := $(empty) $(empty)

$(FLOW_STAGE_DIR)/scan_chains.txt: $(FLOW_STAGE_DIR)/4_place.odb
	@test -f $@

$(eval $(call flow_stamp,spares,$(FLOW_STAGE_DIR)/4_place.odb $(FLOW_STAGE_DIR)/scan_chains.txt flow/spares.tcl $(FLOW_COMMON)))
$(FLOW_STAGE_DIR)/4_spare.odb $(FLOW_STAGE_DIR)/spare_chains.txt &: $(FLOW_STAMP_DIR)/spares
	$(FLOW_ENV) /usr/bin/time -f "spares: %e s" $(OPENROAD_RUN) flow/spares.tcl > $(FLOW_STAGE_DIR)/spares.log 2>&1 || (grep -v STA-1212 $(FLOW_STAGE_DIR)/spares.log | tail -20; exit 1)
	@grep -E "^spares:" $(FLOW_STAGE_DIR)/spares.log

$(eval $(call flow_stamp,cts,$(FLOW_STAGE_DIR)/4_spare.odb flow/cts.tcl flow/scan_enable.tcl flow/corners.tcl $(FLOW_COMMON) $(FLOW_SDC)))
$(FLOW_STAGE_DIR)/5_1_cts.odb: $(FLOW_STAMP_DIR)/cts
	$(FLOW_ENV) /usr/bin/time -f "cts: %e s" $(OPENROAD_RUN) flow/cts.tcl > $(FLOW_STAGE_DIR)/cts.log 2>&1 || (grep -v STA-1212 $(FLOW_STAGE_DIR)/cts.log | tail -20; exit 1)
	@grep -E "^(cts|scan_enable)" $(FLOW_STAGE_DIR)/cts.log | grep -v " um away$$"

$(eval $(call flow_stamp,cts_repair,$(FLOW_STAGE_DIR)/5_1_cts.odb flow/cts_repair.tcl flow/cts_hold_shift.tcl flow/corners.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC)))
$(FLOW_STAGE_DIR)/5_cts.odb: $(FLOW_STAMP_DIR)/cts_repair
	$(FLOW_ENV) /usr/bin/time -f "cts_repair: %e s" $(OPENROAD_RUN) flow/cts_repair.tcl > $(FLOW_STAGE_DIR)/cts_repair.log 2>&1 || (grep -v STA-1212 $(FLOW_STAGE_DIR)/cts_repair.log | tail -20; exit 1)
	@grep -E "^cts" $(FLOW_STAGE_DIR)/cts_repair.log
	$(FLOW_ENV) /usr/bin/time -f "cts_shift: %e s" $(OPENROAD_RUN) flow/cts_hold_shift.tcl > $(FLOW_STAGE_DIR)/cts_shift.log 2>&1 || (grep -v STA-1212 $(FLOW_STAGE_DIR)/cts_shift.log | tail -20; exit 1)
	@grep -E "^cts_shift" $(FLOW_STAGE_DIR)/cts_shift.log

$(eval $(call flow_stamp,groute,$(FLOW_STAGE_DIR)/5_cts.odb flow/groute.tcl flow/corners.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC)))
$(FLOW_STAGE_DIR)/5_groute.odb: $(FLOW_STAMP_DIR)/groute
	$(FLOW_ENV) /usr/bin/time -f "groute: %e s" $(OPENROAD_RUN) flow/groute.tcl > $(FLOW_STAGE_DIR)/groute.log 2>&1 || (grep -v STA-1212 $(FLOW_STAGE_DIR)/groute.log | tail -20; exit 1)
	@grep -E "^groute:" $(FLOW_STAGE_DIR)/groute.log

$(eval $(call flow_stamp,droute,$(FLOW_STAGE_DIR)/5_groute.odb flow/droute.tcl flow/corners.tcl $(FLOW_COMMON) $(FLOW_SDC)))
$(FLOW_STAGE_DIR)/6_final.odb: $(FLOW_STAMP_DIR)/droute
	$(FLOW_ENV) /usr/bin/time -f "droute: %e s" $(OPENROAD_RUN) flow/droute.tcl > $(FLOW_STAGE_DIR)/droute.log 2>&1 || (grep -v STA-1212 $(FLOW_STAGE_DIR)/droute.log | tail -20; exit 1)
	@grep -E "^droute:" $(FLOW_STAGE_DIR)/droute.log

$(eval $(call flow_stamp,eco,$(FLOW_STAGE_DIR)/6_final.odb flow/eco.tcl flow/extract.tcl flow/corners.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC)))
$(FLOW_STAGE_DIR)/7_eco.odb: $(FLOW_STAMP_DIR)/eco
	$(FLOW_ENV) EXTRACT_IN=$(FLOW_STAGE_DIR)/6_final.odb EXTRACT_OUT=$(FLOW_STAGE_DIR)/6_final.spef \
	  $(OPENROAD_RUN) flow/extract.tcl > $(FLOW_STAGE_DIR)/extract_6.log 2>&1 || (tail -20 $(FLOW_STAGE_DIR)/extract_6.log; exit 1)
	$(FLOW_ENV) ECO_NAME=7_1_eco ECO_HOLD=repair ECO_SPEF=$(FLOW_STAGE_DIR)/6_final.spef ECO_IN=$(FLOW_STAGE_DIR)/6_final.odb ECO_OUT=$(FLOW_STAGE_DIR)/7_1_eco.odb ECO_SDC=$(FLOW_SDC) \
	  /usr/bin/time -f "eco func: %e s" $(OPENROAD_RUN) flow/eco.tcl > $(FLOW_STAGE_DIR)/eco_func.log 2>&1 || (grep -v STA-1212 $(FLOW_STAGE_DIR)/eco_func.log | tail -20; exit 1)
	@grep -E "^7_1_eco|^eco" $(FLOW_STAGE_DIR)/eco_func.log
	$(FLOW_ENV) ECO_NAME=7_eco ECO_HOLD=endpoint ECO_SPEF=$(FLOW_STAGE_DIR)/7_1_eco.spef ECO_IN=$(FLOW_STAGE_DIR)/7_1_eco.odb ECO_OUT=$(FLOW_STAGE_DIR)/7_eco.odb ECO_SDC=$(FLOW_SHIFT_SDC) \
	  /usr/bin/time -f "eco shift: %e s" $(OPENROAD_RUN) flow/eco.tcl > $(FLOW_STAGE_DIR)/eco_shift.log 2>&1 || (grep -v STA-1212 $(FLOW_STAGE_DIR)/eco_shift.log | tail -20; exit 1)
	@grep -E "^7_eco|^eco" $(FLOW_STAGE_DIR)/eco_shift.log

$(eval $(call flow_stamp,gds,$(FLOW_STAGE_DIR)/7_eco.odb flow/gds.py))
$(FLOW_STAGE_DIR)/7_eco.gds: $(FLOW_STAMP_DIR)/gds
	/usr/bin/time -f "gds: %e s" klayout -b -zz -r flow/gds.py -rd def_file=$(FLOW_STAGE_DIR)/7_eco.def -rd gds_out=$@ \
	  -rd png_out=$(FLOW_STAGE_DIR)/reports/7_eco.png -rd tech_file=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files=$(subst $(space),$(comma),$(FLOW_LEFS)) -rd gds_files=$(subst $(space),$(comma),$(FLOW_GDS)) \
	  > $(FLOW_STAGE_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_STAGE_DIR)/gds.log; rm -f $@; exit 1)
	@grep -E "^gds:" $(FLOW_STAGE_DIR)/gds.log

$(eval $(call flow_stamp,final,$(FLOW_STAGE_DIR)/7_eco.odb flow/final.tcl flow/corners.tcl $(FLOW_COMMON) $(FLOW_SDC)))
$(FLOW_STAGE_DIR)/reports/final_summary.txt: $(FLOW_STAMP_DIR)/final
	$(FLOW_ENV) /usr/bin/time -f "final: %e s" $(OPENROAD_RUN) flow/final.tcl > $(FLOW_STAGE_DIR)/final.log 2>&1 || (grep -v STA-1212 $(FLOW_STAGE_DIR)/final.log | tail -20; exit 1)
	@grep -E "^final:" $(FLOW_STAGE_DIR)/final.log

clock-report: $(FLOW_STAGE_DIR)/reports/final_summary.txt
	$(FLOW_ENV) CLOCK_DB=$(FLOW_STAGE_DIR)/7_eco.odb openroad -exit -no_init -threads $(FLOW_THREADS) scripts/clock_report.tcl

scan-shift: $(FLOW_STAGE_DIR)/7_eco.odb
	$(FLOW_ENV) python3 scripts/scan_shift.py --netlist $(FLOW_STAGE_DIR)/7_eco.v --chains $(FLOW_STAGE_DIR)/spare_chains.txt

pin-order: $(FLOW_STAGE_DIR)/7_eco.odb
	$(FLOW_ENV) PIN_DB=$(FLOW_STAGE_DIR)/7_eco.odb openroad -exit -no_init scripts/pin_order.tcl

flow-check: place
	$(FLOW_ENV) openroad -exit -no_init scripts/check_floorplan.tcl
	$(FLOW_ENV) openroad -exit -no_init scripts/vt_mix.tcl

# Layout picture of the final database for the README
picture: $(FLOW_STAGE_DIR)/7_eco.odb
	$(FLOW_ENV) PICTURE_DB=$< PICTURE_PNG=runs/layout.png openroad -exit -no_init scripts/layout_picture.tcl

# Layout picture with the spare cell islands marked
spare-picture: $(FLOW_STAGE_DIR)/7_eco.odb
	awk '!/^#/ {print $$3}' $(FLOW_STAGE_DIR)/reports/spare_cells.txt > $(FLOW_STAGE_DIR)/reports/spare_marked.txt
	$(FLOW_ENV) PICTURE_DB=$< PICTURE_MARK=$(FLOW_STAGE_DIR)/reports/spare_marked.txt PICTURE_PNG=runs/layout_spares.png \
	  openroad -exit -no_init scripts/layout_picture.tcl

final-vt-mix: $(FLOW_STAGE_DIR)/7_eco.odb
	$(FLOW_ENV) VT_INPUT=$< openroad -exit -no_init scripts/vt_mix.tcl

flow-clean:
	rm -rf $(FLOW_STAGE_DIR)

bus-plan: $(FLOW_STAGE_DIR)/7_eco.odb
	$(FLOW_ENV) BUS_PLAN_DB=$(FLOW_STAGE_DIR)/7_eco.odb openroad -exit -no_init scripts/bus_plan.tcl
