# ----------------------------------------------------------------------------
# flow.mk
# Implementation stages from RTL to a placed database
# ----------------------------------------------------------------------------

FLOW_OUT     ?= $(BUILD)/flow
FLOW_STUB    ?=
SDC_DIR      ?= constraints
MODES        := func capture shift
ABC_DELAY_PS ?= 1000

FLOW_HOME    ?= /opt/orfs/flow
OPENROAD     := openroad -no_init -no_splash -exit -threads $(THREADS)
STAGE        := flow/stage.sh

RTL_FILES    := $(wildcard $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
STUB_FILES   := $(if $(FLOW_STUB),$(wildcard $(FLOW_STUB)/*.sv))
SDC_FILES    := $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc)

FLOW_VALUES  := FLOW_OUT=$(FLOW_OUT) FLOW_STUB=$(FLOW_STUB) FLOW_HOME=$(FLOW_HOME) \
                THREADS=$(THREADS) ABC_DELAY_PS=$(ABC_DELAY_PS) SDC_DIR=$(SDC_DIR) \
                MODES="$(MODES)" TMPDIR=/tmp

.PHONY: synth floorplan pdn scan place flow-image flow-ir flow-check flow-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth:
	@$(STAGE) synth $(FLOW_OUT) \
	  -i design.json $(RTL_FILES) $(STUB_FILES) flow/synth.tcl flow/settings.tcl \
	  -o $(FLOW_OUT)/1_synth.v \
	  -v $(FLOW_VALUES) \
	  -- yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(FLOW_OUT) \
	  -i $(FLOW_OUT)/stamps/synth.sha flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	     flow/settings.tcl flow/common.tcl \
	  -o $(FLOW_OUT)/2_floorplan.odb \
	  -v $(FLOW_VALUES) \
	  -- $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn $(FLOW_OUT) \
	  -i $(FLOW_OUT)/stamps/floorplan.sha flow/pdn.tcl flow/settings.tcl flow/common.tcl \
	  -o $(FLOW_OUT)/3_pdn.odb \
	  -v $(FLOW_VALUES) \
	  -- $(OPENROAD) flow/pdn.tcl

scan: pdn
	@$(STAGE) scan $(FLOW_OUT) \
	  -i $(FLOW_OUT)/stamps/pdn.sha flow/scan.tcl flow/settings.tcl flow/common.tcl \
	  -o $(FLOW_OUT)/4_scan.odb \
	  -v $(FLOW_VALUES) \
	  -- $(OPENROAD) flow/scan.tcl

place: scan
	@$(STAGE) place $(FLOW_OUT) \
	  -i $(FLOW_OUT)/stamps/scan.sha flow/place.tcl flow/stitch.tcl flow/settings.tcl \
	     flow/common.tcl $(SDC_FILES) \
	  -o $(FLOW_OUT)/5_place.odb $(FLOW_OUT)/5_place.def \
	  -v $(FLOW_VALUES) \
	  -- $(OPENROAD) flow/place.tcl
	@$(foreach mode,$(MODES),$(STAGE) timing_$(mode) $(FLOW_OUT) \
	  -i $(FLOW_OUT)/stamps/place.sha flow/timing.tcl flow/settings.tcl flow/common.tcl \
	     $(SDC_DIR)/$(mode).sdc \
	  -o $(FLOW_OUT)/reports/timing_$(mode).txt \
	  -v $(FLOW_VALUES) MODE=$(mode) \
	  -- $(OPENROAD) flow/timing.tcl &&) true

flow-image: place
	@$(STAGE) image $(FLOW_OUT) \
	  -i $(FLOW_OUT)/stamps/place.sha flow/image.py flow/settings.tcl \
	  -o $(FLOW_OUT)/5_place.png \
	  -v $(FLOW_VALUES) \
	  -- klayout -zz -r flow/image.py -rd def_file=$(FLOW_OUT)/5_place.def -rd png_file=$(FLOW_OUT)/5_place.png

flow-ir: place
	@$(STAGE) ir $(FLOW_OUT) \
	  -i $(FLOW_OUT)/stamps/place.sha flow/ir.tcl flow/settings.tcl flow/common.tcl $(SDC_DIR)/func.sdc \
	  -o $(FLOW_OUT)/reports/ir_drop.txt \
	  -v $(FLOW_VALUES) \
	  -- $(OPENROAD) flow/ir.tcl

flow-check: place
	@for stage in start placed; do \
	  env $(FLOW_VALUES) DUMP_STAGE=$$stage $(OPENROAD) flow/dump_floorplan.tcl > $(FLOW_OUT)/logs/dump_$$stage.log 2>&1 \
	    || { tail -n 20 $(FLOW_OUT)/logs/dump_$$stage.log; exit 1; }; \
	done
	set -o pipefail; python3 flow/check_floorplan.py $(FLOW_OUT)/reports/floorplan_dump.json | tee $(FLOW_OUT)/reports/check_floorplan.txt

flow-clean:
	rm -rf $(FLOW_OUT)

# ----------------------------------------------------------------------------
# Clock trees (not yet part of all or test)
# ----------------------------------------------------------------------------

CORNERS := slow fast

.PHONY: cts

cts: place
	@$(STAGE) cts $(FLOW_OUT) \
	  -i $(FLOW_OUT)/stamps/place.sha flow/cts.tcl flow/corners.tcl flow/settings.tcl \
	     flow/common.tcl $(SDC_DIR)/func.sdc $(SDC_DIR)/common.sdc $(SDC_DIR)/at_speed.sdc \
	  -o $(FLOW_OUT)/6_1_cts.odb \
	  -v $(FLOW_VALUES) \
	  -- $(OPENROAD) flow/cts.tcl
	@$(STAGE) cts_shift_hold $(FLOW_OUT) \
	  -i $(FLOW_OUT)/stamps/cts.sha flow/cts_shift_hold.tcl flow/corners.tcl flow/settings.tcl \
	     flow/common.tcl $(SDC_DIR)/shift.sdc $(SDC_DIR)/common.sdc \
	  -o $(FLOW_OUT)/6_cts.odb \
	  -v $(FLOW_VALUES) \
	  -- $(OPENROAD) flow/cts_shift_hold.tcl
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(STAGE) cts_$(mode)_$(corner) $(FLOW_OUT) \
	  -i $(FLOW_OUT)/stamps/cts_shift_hold.sha flow/cts_report.tcl flow/corners.tcl flow/settings.tcl \
	     flow/common.tcl $(SDC_DIR)/$(mode).sdc $(SDC_DIR)/common.sdc \
	  -o $(FLOW_OUT)/reports/cts_$(mode)_$(corner).txt \
	  -v $(FLOW_VALUES) MODE=$(mode) CORNER=$(corner) \
	  -- $(OPENROAD) flow/cts_report.tcl &&)) true
