# TOP TESTBENCH
BENCH_DIR       ?= $(BUILD)/tb
BENCH_TOP       := bct_top_tb
BENCH_PERIOD_NS := 1.111
BENCH_THREADS   ?= 2
BENCH_RTL       ?= rtl
BENCH_SOURCE    ?= tb/bct_top_tb.sv
BENCH_FILES     := $(sort $(wildcard $(BENCH_RTL)/*.v)) $(sort $(wildcard models/*.v)) $(sort $(wildcard tb/cells/*.v)) \
                   $(BENCH_SOURCE)

# One entry a run, as it is given to +test=: the run's scenarios in order, separated by commas, each with its seed
# after a colon where it takes one. These are the sign-off's runs in design.json.
BENCH_RUNS ?= latency workload mixed:1 mixed:2 review,flush_reset:1 full,waiter_edges,write_queue_depth,victim_window \
              backpressure,queue_full,flush_reset:2 review2,flush_reset:3 reset_core,flush_reset:4 \
              reset_ring,volume_disable,salt_change reset_both,reset_release,ring_trip ring,mshr_stall,lookups_count

VERILATOR ?= verilator

.PHONY: bench bench-sim bench-build

$(BENCH_DIR)/obj/bench: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1

bench-build: $(BENCH_DIR)/obj/bench

# Each run passes only when its last line is BENCH PASS. A run of several scenarios prints a verdict for each.
bench: $(BENCH_DIR)/obj/bench
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr ':' '_'); \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/obj/bench +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH ERROR' $(BENCH_DIR)/$$name.log; then \
	    passed=$$((passed + 1)); echo "pass $$run ($$milliseconds ms)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run ($$milliseconds ms), see $(BENCH_DIR)/$$name.log"; \
	  fi; \
	  grep -E '^(FIGURE|SCENARIO PASS|BENCH FAIL test=.* seed=)' $(BENCH_DIR)/$$name.log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The same runs in the four-state simulator. BENCH_SIM_THREADS, when set, pins its thread count.
BENCH_SIM_THREADS ?=

$(BENCH_DIR)/bench.f: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' --timescale 1ns/1ps $(BENCH_FILES) > $@

bench-sim: $(BENCH_DIR)/bench.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=sim_$$(echo $$run | tr ':' '_'); \
	  $(call sim_run,$(BENCH_DIR)/bench.f,$(BENCH_TOP),1,$(BENCH_SIM_THREADS)) +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/$$name.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH ERROR' $(BENCH_DIR)/$$name.log; then \
	    passed=$$((passed + 1)); echo "pass $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run, see $(BENCH_DIR)/$$name.log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
