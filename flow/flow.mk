# prec_slice physical flow

LANES ?= 1
FLOW_DIR ?= build/flow
FLOW_RTL_DIR ?= rtl
FLOW_SDC ?= constraints/func.sdc
FLOW_THREADS ?= 4

FLOW_STAGE_DIR := $(FLOW_DIR)/lanes$(LANES)
FLOW_RTL := $(sort $(wildcard $(FLOW_RTL_DIR)/*.sv))
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/netlist.tcl
FLOW_ENV := LANES=$(LANES) STAGE_DIR=$(FLOW_STAGE_DIR) FUNC_SDC=$(FLOW_SDC) RTL_FILES="$(FLOW_RTL)"
OPENROAD_RUN := openroad -exit -no_init -threads $(FLOW_THREADS)

.PHONY: synth floorplan scan place flow-check flow-clean

synth: $(FLOW_STAGE_DIR)/prec_slice.v
floorplan: $(FLOW_STAGE_DIR)/2_floorplan.odb
scan: $(FLOW_STAGE_DIR)/3_scan.odb
place: $(FLOW_STAGE_DIR)/4_place.odb

$(FLOW_STAGE_DIR)/prec_slice.v: $(FLOW_RTL) flow/synth.tcl flow/settings.tcl
	@mkdir -p $(FLOW_STAGE_DIR)
	@echo "synth: LANES=$(LANES) from $(FLOW_RTL_DIR)"
	$(FLOW_ENV) /usr/bin/time -f "synth: %e s" yosys -c flow/synth.tcl > $(FLOW_STAGE_DIR)/synth.log 2>&1 || (tail -20 $(FLOW_STAGE_DIR)/synth.log; exit 1)
	@grep -E "^synth:" $(FLOW_STAGE_DIR)/synth.log
	@sed -n '/=== prec_slice ===/,/Chip area/p' $(FLOW_STAGE_DIR)/synth_stat.txt | grep -E " cells$$|Chip area"

$(FLOW_STAGE_DIR)/2_floorplan.odb: $(FLOW_STAGE_DIR)/prec_slice.v flow/floorplan.tcl $(FLOW_COMMON)
	$(FLOW_ENV) /usr/bin/time -f "floorplan: %e s" $(OPENROAD_RUN) flow/floorplan.tcl > $(FLOW_STAGE_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_STAGE_DIR)/floorplan.log; exit 1)
	@grep -E "^floorplan: (cells|die|rtn|[0-9])" $(FLOW_STAGE_DIR)/floorplan.log

$(FLOW_STAGE_DIR)/3_scan.odb: $(FLOW_STAGE_DIR)/2_floorplan.odb flow/scan.tcl $(FLOW_COMMON)
	$(FLOW_ENV) /usr/bin/time -f "scan: %e s" $(OPENROAD_RUN) flow/scan.tcl > $(FLOW_STAGE_DIR)/scan.log 2>&1 || (tail -20 $(FLOW_STAGE_DIR)/scan.log; exit 1)
	@grep -E "^scan:" $(FLOW_STAGE_DIR)/scan.log

$(FLOW_STAGE_DIR)/4_place.odb: $(FLOW_STAGE_DIR)/3_scan.odb flow/place.tcl flow/image.tcl $(FLOW_COMMON) $(FLOW_SDC)
	$(FLOW_ENV) /usr/bin/time -f "place: %e s" $(OPENROAD_RUN) flow/place.tcl > $(FLOW_STAGE_DIR)/place.log 2>&1 || (grep -v STA-1212 $(FLOW_STAGE_DIR)/place.log | tail -20; exit 1)
	@grep -E "^place:|^worst slack|^tns|^Design area" $(FLOW_STAGE_DIR)/place.log
	$(FLOW_ENV) openroad -exit -no_init flow/image.tcl > $(FLOW_STAGE_DIR)/image.log 2>&1 || (tail -20 $(FLOW_STAGE_DIR)/image.log; exit 1)
	@grep -E "^image:" $(FLOW_STAGE_DIR)/image.log

flow-check:
	$(FLOW_ENV) openroad -exit -no_init scripts/check_floorplan.tcl
	$(FLOW_ENV) openroad -exit -no_init scripts/vt_mix.tcl

flow-clean:
	rm -rf $(FLOW_STAGE_DIR)
