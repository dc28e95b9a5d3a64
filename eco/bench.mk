# RELEASE 1.3 TESTBENCH
# The sign-off's twelve runs on the patched RTL and bench, with the pass rule of make bench.
ECO_BENCH_DIR := $(BUILD)/eco/tb
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.v)))
ECO_MODEL_FILES := $(sort $(wildcard models/*.v)) $(sort $(wildcard tb/cells/*.v))

$(ECO_BENCH_DIR)/obj/bench: $(ECO_SRC)/patched $(ECO_MODEL_FILES)
	mkdir -p $(ECO_BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 1000 -j $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) --Mdir $(ECO_BENCH_DIR)/obj -o bench $(ECO_RTL_FILES) $(ECO_MODEL_FILES) \
	  $(ECO_SRC)/tb/bct_top_tb.sv > $(ECO_BENCH_DIR)/build.log 2>&1

.PHONY: eco-bench eco-bench-build eco-bench-sim eco-third-reset-base

eco-bench-build: $(ECO_BENCH_DIR)/obj/bench

eco-bench: $(ECO_BENCH_DIR)/obj/bench
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr ':' '_'); \
	  start=$$(date +%s%N); \
	  $(ECO_BENCH_DIR)/obj/bench +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(ECO_BENCH_DIR)/$$name.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BENCH_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH ERROR' $(ECO_BENCH_DIR)/$$name.log; then \
	    passed=$$((passed + 1)); echo "pass $$run ($$milliseconds ms)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run ($$milliseconds ms), see $(ECO_BENCH_DIR)/$$name.log"; \
	  fi; \
	  grep -E '^(FIGURE|SCENARIO PASS|BENCH FAIL test=.* seed=)' $(ECO_BENCH_DIR)/$$name.log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The same runs in the four-state simulator, on the patched RTL and bench. BENCH_RUNS may name a share of them.
ECO_BENCH_SIM_DIR ?= $(BUILD)/eco/tb_sim

eco-bench-sim: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory bench-sim BENCH_RTL=$(ECO_SRC)/rtl BENCH_SOURCE=$(ECO_SRC)/tb/bct_top_tb.sv \
	  BENCH_DIR=$(ECO_BENCH_SIM_DIR) BENCH_RUNS='$(BENCH_RUNS)'

# A copy of the patched RTL whose flush tag is never cleared must fail there, with be_data unknown in a FLUSH.
ECO_BENCH_SIM_BAD = $(BUILD)/eco/tb_sim_bad

.PHONY: eco-bench-sim-bad

eco-bench-sim-bad: $(ECO_SRC)/patched
	@rm -rf $(ECO_BENCH_SIM_BAD) && mkdir -p $(ECO_BENCH_SIM_BAD)
	@cp -r $(ECO_SRC)/rtl $(ECO_BENCH_SIM_BAD)/rtl
	@sed -i 's/^\( *assign tag_reset_n = \).*;/\11'"'"'b1;/' $(ECO_BENCH_SIM_BAD)/rtl/bct_top.v
	@! cmp -s $(ECO_SRC)/rtl/bct_top.v $(ECO_BENCH_SIM_BAD)/rtl/bct_top.v || \
		{ echo "FAIL: tag_reset_n not found in $(ECO_SRC)/rtl/bct_top.v"; exit 1; }
	@if $(MAKE) --no-print-directory bench-sim BENCH_RTL=$(ECO_BENCH_SIM_BAD)/rtl \
	    BENCH_SOURCE=$(ECO_SRC)/tb/bct_top_tb.sv BENCH_DIR=$(ECO_BENCH_SIM_BAD) BENCH_RUNS=latency; then \
	  echo "FAIL: the four-state run passed with a flush tag that no reset clears"; exit 1; \
	elif grep -q 'be_data is unknown while be_valid is high' $(ECO_BENCH_SIM_BAD)/sim_latency.log; then \
	  echo "pass: the four-state run fails with be_data unknown while be_valid is high"; \
	else \
	  echo "FAIL: the four-state run failed for another reason, see $(ECO_BENCH_SIM_BAD)/sim_latency.log"; exit 1; \
	fi

# THIRD RESET ON THE RELEASE 1.2 BLOCK
# The patched bench with the 1.2 RTL runs the third_reset case of flush_reset, whose backend keeps every rule but
# the withdrawn one. The 1.2 block takes the held FLUSH_DONE for the third FLUSH, so the target passes only when the
# run fails on an old completion accepted as a fill. ECO_BASE_RTL and ECO_BASE_PLUSARGS can point it elsewhere.
ECO_BASE_RTL ?= rtl
ECO_BASE_PLUSARGS ?= +flush_tag=none
ECO_BASE_DIR = $(BUILD)/eco/base_$(subst /,_,$(ECO_BASE_RTL))

$(ECO_BASE_DIR)/obj/bench: $(ECO_SRC)/patched $(ECO_MODEL_FILES) $(sort $(wildcard $(ECO_BASE_RTL)/*.v))
	mkdir -p $(ECO_BASE_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 1000 -j $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) --Mdir $(ECO_BASE_DIR)/obj -o bench $(sort $(wildcard $(ECO_BASE_RTL)/*.v)) \
	  $(ECO_MODEL_FILES) $(ECO_SRC)/tb/bct_top_tb.sv > $(ECO_BASE_DIR)/build.log 2>&1

eco-third-reset-base: $(ECO_BASE_DIR)/obj/bench
	@log=$(ECO_BASE_DIR)/third_reset.log; \
	$(ECO_BASE_DIR)/obj/bench +test=flush_reset:1 +flush_case=third_reset $(ECO_BASE_PLUSARGS) +max_errors=200 \
	  +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	grep -E '^BENCH ERROR .*old fill accepted' $$log | head -3; \
	if grep -q '^BENCH ERROR .*old fill accepted' $$log && \
	   [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ]; then \
	  echo "pass: $(ECO_BASE_RTL) accepts $$(grep -c '^BENCH ERROR .*old fill accepted' $$log) old completions as fills, see $$log"; \
	else \
	  echo "FAIL: no old completion was accepted as a fill with $(ECO_BASE_RTL), see $$log"; exit 1; \
	fi
