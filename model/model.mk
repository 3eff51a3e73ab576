# ----------------------------------------------------------------------------
# model.mk
# Protocol models, reference model and unit benches
# ----------------------------------------------------------------------------

MODEL_BUILD   := $(BUILD)/model
OCC_BUILD     := $(BUILD)/occ
MURPHI_MODELS := messages pipeline
RUMUR_FLAGS   ?= --deadlock-detection stuck --threads $(THREADS)
MODEL_CFLAGS  := -O2 -mcx16 -std=gnu11
MODEL_TIMEOUT ?= 300

.PHONY: model model-table model-test occ-test reset-test snoop-data-test

# ----------------------------------------------------------------------------
# Murphi models
# ----------------------------------------------------------------------------

model: $(foreach name,$(MURPHI_MODELS),$(MODEL_BUILD)/$(name).log)

# Rumur fixes the thread count in the C it writes, so a change of flags
# regenerates it
$(MODEL_BUILD)/rumur.flags: model-force
	@mkdir -p $(MODEL_BUILD)
	@echo '$(RUMUR_FLAGS)' | cmp -s - $@ || echo '$(RUMUR_FLAGS)' > $@

$(MODEL_BUILD)/%.c: model/murphi/%.m $(MODEL_BUILD)/rumur.flags
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
.PHONY: model-force
model-force:

# The verifier prints its own verdict; a run without one fails
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier model-force
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp || { tail -n 60 $@.tmp; exit 1; }
	@echo "$*: $$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $@.tmp)"
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-table:
	python3 model/kamacite_model.py --table tests/cases/snoop_outcomes.hex

model-test:
	python3 -m pytest -q tests/test_model.py

# ----------------------------------------------------------------------------
# OCC bench
# ----------------------------------------------------------------------------

OCC_SRC    ?= rtl/occ.sv
OCC_RTL     = $(OCC_SRC) rtl/clock_gate.sv rtl/clock_mux.sv rtl/sync_2ff.sv
CELL_MODEL  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OCC_LVT     = $(OCC_BUILD)/cells_lvt.v
OCC_CELLS   = $(OCC_LVT) $(CELL_MODEL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# The kit's models are RVT only. The clock gate and the muxes are LVT cells,
# so a run-time copy of the sequential and AND-OR models takes their names.
occ-test:
	@mkdir -p $(OCC_BUILD)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODEL)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(CELL_MODEL)/asap7sc7p5t_AO_RVT_TT_201020.v > $(OCC_LVT)
	iverilog -g2012 -o $(OCC_BUILD)/occ_tb.vvp -s occ_tb tb/occ_tb.sv $(OCC_RTL) $(OCC_CELLS)
	timeout 300 vvp -n $(OCC_BUILD)/occ_tb.vvp > $(OCC_BUILD)/occ_tb.log 2>&1 || { cat $(OCC_BUILD)/occ_tb.log; exit 1; }
	@grep -E "ERROR|occ_tb" $(OCC_BUILD)/occ_tb.log | tail -n 40
	@grep -q "^occ_tb PASS" $(OCC_BUILD)/occ_tb.log

# ----------------------------------------------------------------------------
# Crossing reset bench
# ----------------------------------------------------------------------------

RESET_BUILD := $(BUILD)/crossing_reset
RESET_RTL   := rtl/crossing_reset.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/async_fifo.sv

reset-test:
	@mkdir -p $(RESET_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --top-module crossing_reset_tb -j $(THREADS) --Mdir $(RESET_BUILD)/obj -o crossing_reset_tb \
	  tb/crossing_reset_tb.sv $(RESET_RTL) > $(RESET_BUILD)/build.log 2>&1 || { tail -n 30 $(RESET_BUILD)/build.log; exit 1; }
	timeout 300 $(RESET_BUILD)/obj/crossing_reset_tb > $(RESET_BUILD)/run.log 2>&1 || { tail -n 40 $(RESET_BUILD)/run.log; exit 1; }
	@grep -E "ERROR|crossing_reset_tb" $(RESET_BUILD)/run.log | tail -n 40
	@grep -q "^crossing_reset_tb PASS" $(RESET_BUILD)/run.log

# ----------------------------------------------------------------------------
# Snoop data bench
# ----------------------------------------------------------------------------

SNOOP_DATA_BUILD := $(BUILD)/snoop_data
SNOOP_DATA_RTL   := rtl/kamacite_pkg.sv rtl/snoop_result.sv rtl/fab_data_out.sv rtl/ecc_encode.sv

snoop-data-test:
	@mkdir -p $(SNOOP_DATA_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --top-module snoop_data_tb -j $(THREADS) --Mdir $(SNOOP_DATA_BUILD)/obj -o snoop_data_tb \
	  $(SNOOP_DATA_RTL) tests/cases/snoop_data_tb.sv > $(SNOOP_DATA_BUILD)/build.log 2>&1 || { tail -n 30 $(SNOOP_DATA_BUILD)/build.log; exit 1; }
	timeout 300 $(SNOOP_DATA_BUILD)/obj/snoop_data_tb > $(SNOOP_DATA_BUILD)/run.log 2>&1 || { tail -n 40 $(SNOOP_DATA_BUILD)/run.log; exit 1; }
	@grep -E "ERROR|snoop_data_tb" $(SNOOP_DATA_BUILD)/run.log | tail -n 40
	@grep -q "^snoop_data_tb PASS" $(SNOOP_DATA_BUILD)/run.log
