# ----------------------------------------------------------------------------
# bench.mk
# Verilator build and runs of the top-level testbench
# ----------------------------------------------------------------------------

BENCH_DIR     := $(BUILD)/bench
BENCH_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_MACROS  := tb/models/fakeregfile_64x64.sv $(wildcard tb/cells/*.sv)
BENCH_TOP     := tb/kamacite_tb.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_TOP) $(wildcard tb/*.sv tb/*.svh)
BENCH_RUNS    := workload order writeback core_reset fab_reset responses arbiter config credits scan model_cases
BENCH_FLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                 -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                 -Irtl -Itb --top-module kamacite_tb -j $(THREADS)

.PHONY: bench bench-depth24

$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o bench $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_TOP) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

# Each run must end on BENCH PASS; every run is tried before the verdict
bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/obj/bench +test=$$run +period_ns=1.111 > $(BENCH_DIR)/run.$$run.log 2>&1; \
	  if grep -q "BENCH FAIL" $(BENCH_DIR)/run.$$run.log || \
	     [ "$$(grep -v -e '^FIGURE ' -e '^- ' -e '^$$' $(BENCH_DIR)/run.$$run.log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "FAIL  $$run  ($(BENCH_DIR)/run.$$run.log)"; failed=1; \
	  else \
	    echo "PASS  $$run"; \
	  fi; \
	done; \
	exit $$failed

# The same bench around a wrapper that sets REQ_QUEUE_DEPTH to 24
$(BENCH_DIR)/depth24/bench: $(BENCH_SOURCES) tb/kamacite_biu_depth24.sv
	mkdir -p $(BENCH_DIR)/depth24
	verilator $(BENCH_FLAGS) -DKAMACITE_DUT=kamacite_biu_depth24 --Mdir $(BENCH_DIR)/depth24 -o bench \
	  $(BENCH_RTL) $(BENCH_MACROS) tb/kamacite_biu_depth24.sv $(BENCH_TOP) \
	  > $(BENCH_DIR)/depth24/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/depth24/build.log; exit 1)

bench-depth24: $(BENCH_DIR)/depth24/bench
	$(BENCH_DIR)/depth24/bench +test=workload +depth=24 +period_ns=1.111 > $(BENCH_DIR)/depth24/run.workload.log 2>&1; \
	  tail -n 12 $(BENCH_DIR)/depth24/run.workload.log; \
	  ! grep -q "BENCH FAIL" $(BENCH_DIR)/depth24/run.workload.log && \
	  [ "$$(grep -v -e '^FIGURE ' -e '^- ' -e '^$$' $(BENCH_DIR)/depth24/run.workload.log | tail -n 1)" = "BENCH PASS" ]
