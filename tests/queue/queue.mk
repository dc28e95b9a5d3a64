# INGRESS QUEUE UNIT BENCH
QUEUE_UNIT_DIR     := $(BUILD)/queue_unit
QUEUE_UNIT_TOP     := bct_ingress_queue_tb
QUEUE_UNIT_THREADS ?= 4
QUEUE_UNIT_CYCLES  ?= 200000
QUEUE_UNIT_SEED    ?= 1
QUEUE_UNIT_BENCH   := rtl/bct_clock_gate.v $(sort $(wildcard tb/cells/*.v)) tests/queue/bct_ingress_queue_tb.sv

VERILATOR ?= verilator

# $(call queue_unit_build,DIR,QUEUE_RTL)
queue_unit_build = mkdir -p $(1) && \
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(QUEUE_UNIT_THREADS) \
	  --top-module $(QUEUE_UNIT_TOP) --Mdir $(1)/obj -o queue_unit $(2) $(QUEUE_UNIT_BENCH) > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; false; }

.PHONY: queue-unit queue-unit-fault

$(QUEUE_UNIT_DIR)/obj/queue_unit: rtl/bct_ingress_queue.v $(QUEUE_UNIT_BENCH)
	$(call queue_unit_build,$(QUEUE_UNIT_DIR),rtl/bct_ingress_queue.v)

# The run passes only when its last verdict is UNIT PASS.
queue-unit: $(QUEUE_UNIT_DIR)/obj/queue_unit
	@start=$$(date +%s%N); \
	$< +cycles=$(QUEUE_UNIT_CYCLES) +seed=$(QUEUE_UNIT_SEED) > $(QUEUE_UNIT_DIR)/run.log 2>&1; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep -E '^(QUEUE|UNIT)' $(QUEUE_UNIT_DIR)/run.log; \
	echo "$$milliseconds ms, see $(QUEUE_UNIT_DIR)/run.log"; \
	[[ "$$(grep -E '^UNIT (PASS|FAIL)' $(QUEUE_UNIT_DIR)/run.log | tail -1)" == "UNIT PASS "* ]]

# FAULTS
# Each copy of the queue breaks one copy of the read position or the empty flag. The bench must fail on it twice,
# once on its internal checks and once on the reference model alone.
QUEUE_FAULT_DIR = $(QUEUE_UNIT_DIR)/faults

queue-unit-fault:
	rm -rf $(QUEUE_FAULT_DIR)
	mkdir -p $(QUEUE_FAULT_DIR)/high_select_held $(QUEUE_FAULT_DIR)/low_empty_held
	sed '/high_select <= {high_select\[DEPTH-2:0\]/d' rtl/bct_ingress_queue.v \
	  > $(QUEUE_FAULT_DIR)/high_select_held/bct_ingress_queue.v
	sed '/low_empty <= 1.b0;/d' rtl/bct_ingress_queue.v > $(QUEUE_FAULT_DIR)/low_empty_held/bct_ingress_queue.v
	@failed=0; \
	for fault in "high_select_held high_select" "low_empty_held low_empty"; do \
	  set -- $$fault; \
	  dir=$(QUEUE_FAULT_DIR)/$$1; \
	  if cmp -s $$dir/bct_ingress_queue.v rtl/bct_ingress_queue.v; then \
	    echo "FAIL fault $$1: the copy equals the original"; failed=1; continue; \
	  fi; \
	  $(call queue_unit_build,$$dir,$$dir/bct_ingress_queue.v) || { failed=1; continue; }; \
	  for invariants in 1 0; do \
	    log=$$dir/invariants_$$invariants.log; \
	    $$dir/obj/queue_unit +cycles=$(QUEUE_UNIT_CYCLES) +seed=$(QUEUE_UNIT_SEED) +invariants=$$invariants > $$log 2>&1; \
	    line=$$(grep -E '^UNIT (PASS|FAIL)' $$log | tail -1); \
	    if [ $$invariants = 1 ]; then expected=" $$2 "; else expected=": out_(data|valid) "; fi; \
	    if [[ "$$line" == "UNIT FAIL "* ]] && echo "$$line" | grep -q -E "$$expected"; then \
	      echo "PASS fault $$1, invariants $$invariants, expected: $$line"; \
	    else \
	      echo "FAIL fault $$1, invariants $$invariants: $${line:-no verdict}, see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
