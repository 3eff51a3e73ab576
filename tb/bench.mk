# ----------------------------------------------------------------------------
# bench.mk
# Verilator build and runs of the top-level testbench
# ----------------------------------------------------------------------------

BENCH_DIR     := $(BUILD)/bench
BENCH_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_MACROS  := tb/models/fakeregfile_64x64.sv $(wildcard tb/cells/*.sv)
BENCH_TOP     := tb/kamacite_tb.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_TOP) $(wildcard tb/*.sv tb/*.svh)
BENCH_RUNS    := workload order writeback core_reset fab_reset responses arbiter config credits scan model_cases collide
BENCH_SEEDS   := $(shell seq 1 16)
BENCH_SEEDED  := workload collide
BENCH_SLOW    := core_reset:core core_reset:fab fab_reset:core fab_reset:fab
BENCH_SLOW_SEEDS := 1 2 3 4
BENCH_FLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                 -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                 -Irtl -Itb --top-module kamacite_tb -j $(THREADS)

.PHONY: bench bench-depth32 bench-seeds bench-resets

# A run passes when it prints no BENCH FAIL and its last line but figures and
# the simulator's report is BENCH PASS
bench_passed = ! grep -q "BENCH FAIL" $(1) && \
  [ "$$(grep -v -e '^FIGURE ' -e '^- ' -e '^$$' $(1) | tail -n 1)" = "BENCH PASS" ]

$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o bench $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_TOP) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

# Each run must end on BENCH PASS; every run is tried before the verdict
bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/run.$$run.log; \
	  $(BENCH_DIR)/obj/bench +test=$$run +period_ns=1.111 > $$log 2>&1; \
	  if $(call bench_passed,$$log); then echo "PASS  $$run"; else echo "FAIL  $$run  ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

# The workload and collide runs over sixteen seeds; a run fails on a snoop
# bound exceeded, and the workload also on its mix
bench-seeds: $(BENCH_DIR)/obj/bench
	@mkdir -p $(BENCH_DIR)/seeds
	@failed=0; \
	for run in $(BENCH_SEEDED); do \
	  for seed in $(BENCH_SEEDS); do \
	    log=$(BENCH_DIR)/seeds/$$run.$$seed.log; \
	    $(BENCH_DIR)/obj/bench +test=$$run +seed=$$seed +period_ns=1.111 > $$log 2>&1; \
	    largest="$$(grep ' probes timed, ' $$log | sed 's/.*largest \([0-9.]*\) core.*largest \([0-9.]*\) fabric.*/\1 \2/')"; \
	    if $(call bench_passed,$$log); then echo "PASS  $$run seed $$seed  $$largest"; \
	    else echo "FAIL  $$run seed $$seed  $$largest  $$(grep -c '^BENCH ERROR' $$log) errors  ($$log)"; failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# Each reset alone with its own clock, and with the other domain's, at one
# eighth of its rate. Whether a reset meets a crossing word in flight depends
# on the phase of the traffic, so each runs with four seeds.
bench-resets: $(BENCH_DIR)/obj/bench
	@mkdir -p $(BENCH_DIR)/resets
	@failed=0; \
	for pair in $(BENCH_SLOW); do \
	  run=$${pair%%:*}; \
	  clock=$${pair##*:}; \
	  for seed in $(BENCH_SLOW_SEEDS); do \
	    log=$(BENCH_DIR)/resets/$$run.slow_$$clock.$$seed.log; \
	    $(BENCH_DIR)/obj/bench +test=$$run +slow=$$clock +seed=$$seed +period_ns=1.111 > $$log 2>&1; \
	    if $(call bench_passed,$$log); then echo "PASS  $$run, $${clock}_clk slow, seed $$seed"; \
	    else echo "FAIL  $$run, $${clock}_clk slow, seed $$seed  ($$log)"; failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# The same bench around a wrapper that sets REQ_QUEUE_DEPTH to 32, the other
# end of the accepted range
$(BENCH_DIR)/depth32/bench: $(BENCH_SOURCES) tb/kamacite_biu_depth32.sv
	mkdir -p $(BENCH_DIR)/depth32
	verilator $(BENCH_FLAGS) -DKAMACITE_DUT=kamacite_biu_depth32 --Mdir $(BENCH_DIR)/depth32 -o bench \
	  $(BENCH_RTL) $(BENCH_MACROS) tb/kamacite_biu_depth32.sv $(BENCH_TOP) \
	  > $(BENCH_DIR)/depth32/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/depth32/build.log; exit 1)

# The throughput must hold at depth 32 too, so each figure above 2.0 fails
bench-depth32: $(BENCH_DIR)/depth32/bench
	@log=$(BENCH_DIR)/depth32/run.workload.log; \
	$(BENCH_DIR)/depth32/bench +test=workload +depth=32 +period_ns=1.111 > $$log 2>&1; \
	grep '^FIGURE' $$log | sed 's/^FIGURE /FIGURE depth32 /'; \
	over="$$(awk '$$1 == "FIGURE" && $$2 ~ /^fab_clocks_per_/ && $$3 > 2.0 {print $$2}' $$log)"; \
	failed=0; \
	if ! { $(call bench_passed,$$log); }; then echo "FAIL  workload at depth 32  ($$log)"; failed=1; fi; \
	if [ -n "$$over" ]; then echo "FAIL  depth 32 above 2.0 fabric clocks:" $$over; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "PASS  workload at depth 32"; fi; \
	exit $$failed
