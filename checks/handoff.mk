# ----------------------------------------------------------------------------
# handoff.mk
# Checks of the hand-off views
# ----------------------------------------------------------------------------

HANDOFF_CHECK_OUT ?= $(BUILD)/handoff_check
HANDOFF_VIEWS     := --handoff $(HANDOFF_DIR) --netlist $(HANDOFF_DIR)/kamacite_biu.v \
                     --spef '$(HANDOFF_DIR)/kamacite_biu_{corner}.spef'
HANDOFF_JOBS      ?= $(THREADS)

.PHONY: handoff-check handoff-check-lef handoff-check-sdc handoff-check-lib handoff-check-faults

# Every check runs and reports; any failure fails the target at the end
handoff-check: handoff
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@failed=0; \
	for check in lef sdc lib; do \
	  $(MAKE) --no-print-directory handoff-check-$$check || failed=1; \
	done; \
	exit $$failed

handoff-check-lef:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@set -o pipefail; python3 -u checks/handoff_lef.py --lef $(HANDOFF_DIR)/kamacite_biu.lef \
	  --def $(FLOW_OUT)/8_final.def --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --log $(HANDOFF_CHECK_OUT)/lef_read.log | tee $(HANDOFF_CHECK_OUT)/lef.txt

handoff-check-sdc:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@set -o pipefail; python3 -u checks/handoff_sdc.py $(HANDOFF_VIEWS) --constraints $(SDC_DIR) \
	  --out $(HANDOFF_CHECK_OUT)/sdc --jobs $(HANDOFF_JOBS) | tee $(HANDOFF_CHECK_OUT)/sdc.txt

handoff-check-lib:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@set -o pipefail; python3 -u checks/handoff_lib.py $(HANDOFF_VIEWS) \
	  --out $(HANDOFF_CHECK_OUT)/lib --jobs $(HANDOFF_JOBS) | tee $(HANDOFF_CHECK_OUT)/lib.txt

# Each check on a faulty copy of the views, which it must fail
handoff-check-faults:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@set -o pipefail; python3 -u checks/handoff_faults.py $(HANDOFF_VIEWS) --def $(FLOW_OUT)/8_final.def \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --constraints $(SDC_DIR) \
	  --out $(HANDOFF_CHECK_OUT)/faults --jobs $(HANDOFF_JOBS) | tee $(HANDOFF_CHECK_OUT)/faults.txt

# ----------------------------------------------------------------------------
# Datasheet figures
# ----------------------------------------------------------------------------

SIGNOFF_OUT    ?= $(BUILD)/signoff/full
SIGNOFF_LOGS   ?= $(BUILD)/signoff_logs
DATASHEET_OUT  ?= $(BUILD)/datasheet_figures.txt
DATASHEET_ONLY ?=

.PHONY: datasheet-figures

# Reads what the last make signoff left and starts no stage. DATASHEET_ONLY
# names the folders to read (handoff, flow, checks, handoff_check, signoff,
# logs) where the others do not exist yet.
datasheet-figures:
	@mkdir -p $(dir $(DATASHEET_OUT))
	@set -o pipefail; python3 -u checks/datasheet_figures.py --handoff $(HANDOFF_DIR) --flow $(FLOW_OUT) \
	  --checks $(CHECK_OUT) --handoff-check $(HANDOFF_CHECK_OUT) --signoff $(SIGNOFF_OUT) --logs $(SIGNOFF_LOGS) \
	  $(if $(DATASHEET_ONLY),--only $(DATASHEET_ONLY)) | tee $(DATASHEET_OUT)
