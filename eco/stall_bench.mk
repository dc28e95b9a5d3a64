# RELEASE 1.5 TESTBENCH
# The bench with the release 1.3 and 1.5 patches. stall-bench runs the sign-off's runs and the MSHR stall run on the
# 1.5 RTL with the pass rule of make bench. The stall run on the 1.4 RTL, and on the 1.4 bank's final netlist, must
# fail on bit 8 of MSHR_BUSY, so those targets pass only on that failure.
STALL_BENCH_DIR = $(BUILD)/stall/tb
STALL_BENCH_SOURCE = $(STALL_SRC)/tb/bct_top_tb.sv
STALL_RUN := mshr_stall
STALL_RTL_FILES = $(patsubst rtl/%,$(STALL_SRC)/rtl/%,$(sort $(wildcard rtl/*.v)))
STALL_FLAG_ERROR := bit 8 (MSHR stall) reads 0, expected 1

# $(call stall_verilate,RTL_FILES,DIR)
define stall_verilate
	mkdir -p $(2)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 1000 \
	  -j $(BENCH_THREADS) --top-module $(BENCH_TOP) --Mdir $(2)/obj -o bench $(1) $(ECO_MODEL_FILES) \
	  $(STALL_BENCH_SOURCE) > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; false; }
endef

$(STALL_BENCH_DIR)/obj/bench: $(STALL_SRC)/patched $(ECO_MODEL_FILES)
	$(call stall_verilate,$(STALL_RTL_FILES),$(STALL_BENCH_DIR))

.PHONY: stall-bench stall-bench-build stall-bench-base

stall-bench-build: $(STALL_BENCH_DIR)/obj/bench

stall-bench: $(STALL_BENCH_DIR)/obj/bench
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS) $(STALL_RUN); do \
	  name=$$(echo $$run | tr ':' '_'); \
	  start=$$(date +%s%N); \
	  $(STALL_BENCH_DIR)/obj/bench +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(STALL_BENCH_DIR)/$$name.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(STALL_BENCH_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH ERROR' $(STALL_BENCH_DIR)/$$name.log; then \
	    passed=$$((passed + 1)); echo "pass $$run ($$milliseconds ms)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run ($$milliseconds ms), see $(STALL_BENCH_DIR)/$$name.log"; \
	  fi; \
	  grep -E '^(FIGURE|SCENARIO PASS|BENCH FAIL test=.* seed=|NOTE MSHR_BUSY)' $(STALL_BENCH_DIR)/$$name.log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The same runs in the four-state simulator, with its thread count pinned.
STALL_BENCH_SIM_DIR = $(BUILD)/stall/tb_sim
STALL_SIM_THREADS ?= 2

.PHONY: stall-bench-sim

stall-bench-sim: $(STALL_SRC)/patched
	@$(MAKE) --no-print-directory bench-sim BENCH_RTL=$(STALL_SRC)/rtl BENCH_SOURCE=$(STALL_BENCH_SOURCE) \
	  BENCH_DIR=$(STALL_BENCH_SIM_DIR) BENCH_RUNS='$(BENCH_RUNS) $(STALL_RUN)' BENCH_SIM_THREADS=$(STALL_SIM_THREADS)

# The 1.5 bench on the 1.4 RTL, which is the 1.3 patched RTL.
STALL_BASE_DIR = $(BUILD)/stall/tb_base
STALL_BASE_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.v)))

$(STALL_BASE_DIR)/obj/bench: $(STALL_SRC)/patched $(ECO_SRC)/patched $(ECO_MODEL_FILES)
	$(call stall_verilate,$(STALL_BASE_RTL_FILES),$(STALL_BASE_DIR))

# $(call stall_expect_failure,LOG,WHAT): passes only when the run's last verdict is a failure and the flag is among
# its errors.
define stall_expect_failure
	@grep -m 3 -F 'BENCH ERROR' $(1) || true
	@if grep -q -F '$(STALL_FLAG_ERROR)' $(1) && grep -q '^BENCH FAIL' $(1) && \
	   [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1)" != "BENCH PASS" ]; then \
	  echo "pass: $(2) fails the $(STALL_RUN) run on the flag, $$(grep -c -F '$(STALL_FLAG_ERROR)' $(1)) reads, see $(1)"; \
	else \
	  echo "FAIL: $(2) did not fail the $(STALL_RUN) run on the flag, see $(1)"; exit 1; \
	fi
endef

stall-bench-base: $(STALL_BASE_DIR)/obj/bench
	@$(STALL_BASE_DIR)/obj/bench +test=$(STALL_RUN) +period_ns=$(BENCH_PERIOD_NS) +max_errors=100 \
	  > $(STALL_BASE_DIR)/$(STALL_RUN).log 2>&1 || true
	$(call stall_expect_failure,$(STALL_BASE_DIR)/$(STALL_RUN).log,the 1.4 RTL)

# GATE-LEVEL RUNS
# The top's 1.5 RTL with each bank from a final netlist, the kit's cell models and the macro models, in the
# four-state simulator. The kit models only its regular threshold cells, so the low and super-low threshold cells
# that the netlists hold are modelled by copies of them under those names, made in the build folder. The kit's own
# copy of the flop models (dff.v) is left out, because the sequential cell file defines the same modules.
STALL_BANK_NETLIST ?= $(BUILD)/bct_bank_metal/6_final.v
STALL_BASE_NETLIST ?= $(BUILD)/bct_bank_spare/6_final.v
STALL_KIT_CELLS = $(filter-out %/dff.v,$(sort $(wildcard $(KIT)/verilog/stdcell/*.v)))
STALL_CELL_DIR = $(BUILD)/stall/cells
STALL_CELL_COPIES = $(foreach threshold,L SL,$(foreach file,$(STALL_KIT_CELLS),$(STALL_CELL_DIR)/$(threshold)_$(notdir $(file))))
STALL_TOP_FILES = $(filter-out $(STALL_SRC)/rtl/bct_bank% $(STALL_SRC)/rtl/bct_tag_ram.v $(STALL_SRC)/rtl/bct_waiter_ram.v,\
	$(STALL_RTL_FILES))

$(STALL_CELL_DIR)/cells.stamp: $(STALL_KIT_CELLS)
	rm -rf $(@D) && mkdir -p $(@D)
	for threshold in L SL; do \
	  for file in $(STALL_KIT_CELLS); do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$threshold'/g' $$file > $(@D)/$${threshold}_$$(basename $$file); \
	  done; \
	done
	touch $@

# $(call stall_gate_run,NETLIST,DIR): the MSHR stall run with the given bank netlist; the log is DIR/mshr_stall.log.
define stall_gate_run
	@test -f $(1) || { echo "FAIL: no bank netlist $(1)"; exit 1; }
	@mkdir -p $(2)
	@printf '%s\n' --timescale 1ns/1ps $(STALL_TOP_FILES) $(1) $(sort $(wildcard models/*.v)) $(STALL_KIT_CELLS) \
	  $(STALL_CELL_COPIES) $(STALL_BENCH_SOURCE) > $(2)/bench.f
	@echo "$(STALL_RUN) with $(1)"
	@start=$$(date +%s); \
	$(call sim_gates_run,$(2)/bench.f,$(BENCH_TOP),1,$(STALL_SIM_THREADS)) +test=$(STALL_RUN) +period_ns=$(BENCH_PERIOD_NS) +max_errors=100 \
	  > $(2)/$(STALL_RUN).log 2>&1; \
	echo "$$(( $$(date +%s) - start )) s of simulation"
endef

STALL_GATES_DIR = $(BUILD)/stall/gates
STALL_GATES_BASE_DIR = $(BUILD)/stall/gates_base

.PHONY: stall-gates stall-gates-base

stall-gates: $(STALL_SRC)/patched $(STALL_CELL_DIR)/cells.stamp
	$(call stall_gate_run,$(STALL_BANK_NETLIST),$(STALL_GATES_DIR))
	@grep -E '^(SCENARIO PASS|BENCH FAIL|BENCH ERROR|NOTE MSHR_BUSY)' $(STALL_GATES_DIR)/$(STALL_RUN).log | head -5 || true
	@if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(STALL_GATES_DIR)/$(STALL_RUN).log | tail -1)" = "BENCH PASS" ] && \
	   ! grep -q 'BENCH ERROR' $(STALL_GATES_DIR)/$(STALL_RUN).log; then \
	  echo "pass $(STALL_RUN) on $(STALL_BANK_NETLIST)"; \
	else \
	  echo "FAIL $(STALL_RUN) on $(STALL_BANK_NETLIST), see $(STALL_GATES_DIR)/$(STALL_RUN).log"; exit 1; \
	fi

stall-gates-base: $(STALL_SRC)/patched $(STALL_CELL_DIR)/cells.stamp
	$(call stall_gate_run,$(STALL_BASE_NETLIST),$(STALL_GATES_BASE_DIR))
	$(call stall_expect_failure,$(STALL_GATES_BASE_DIR)/$(STALL_RUN).log,$(STALL_BASE_NETLIST))

# COVERAGE OF THE PATCHED BANK MODULES
# Line and branch coverage of the modules that the 1.5 patch changes, over stall-bench's runs on the 1.5 RTL. Verilator
# counts a line point for each block of statements and a branch point for each arm of an if or case, the arm without
# statements included, and merges the four banks. An excluded line is given to the script as MODULE:LINE:REASON and
# printed with its reason.
STALL_COVERAGE_DIR = $(BUILD)/stall/coverage
STALL_COVERAGE_MODULES := bct_bank_credits bct_bank_config bct_bank
STALL_COVERAGE_EXCLUDE :=
STALL_COVERAGE_REPORT = python3 scripts/bench_coverage.py $(addprefix --module ,$(STALL_COVERAGE_MODULES)) \
	$(addprefix --exclude ,$(STALL_COVERAGE_EXCLUDE))

$(STALL_COVERAGE_DIR)/obj/bench: $(STALL_SRC)/patched $(ECO_MODEL_FILES)
	$(call stall_verilate,--coverage-line $(STALL_RTL_FILES),$(STALL_COVERAGE_DIR))

.PHONY: stall-coverage stall-coverage-bad

stall-coverage: $(STALL_COVERAGE_DIR)/obj/bench scripts/bench_coverage.py
	@rm -f $(STALL_COVERAGE_DIR)/*.dat
	@for run in $(BENCH_RUNS) $(STALL_RUN); do \
	  name=$$(echo $$run | tr ':' '_'); \
	  $(STALL_COVERAGE_DIR)/obj/bench +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    +verilator+coverage+file+$(STALL_COVERAGE_DIR)/$$name.dat > $(STALL_COVERAGE_DIR)/$$name.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(STALL_COVERAGE_DIR)/$$name.log | tail -1)" != "BENCH PASS" ] || \
	     [ ! -s $(STALL_COVERAGE_DIR)/$$name.dat ]; then \
	    echo "FAIL $$run, see $(STALL_COVERAGE_DIR)/$$name.log"; exit 1; \
	  fi; \
	done
	@verilator_coverage --write $(STALL_COVERAGE_DIR)/merged.dat $(STALL_COVERAGE_DIR)/*.dat
	@echo "coverage of $(words $(BENCH_RUNS) $(STALL_RUN)) runs on the 1.5 RTL:"
	@$(STALL_COVERAGE_REPORT) $(STALL_COVERAGE_DIR)/merged.dat

# The latency run alone never fills an MSHR file, so the report must fail on it.
stall-coverage-bad: $(STALL_COVERAGE_DIR)/obj/bench scripts/bench_coverage.py
	@$(STALL_COVERAGE_DIR)/obj/bench +test=latency +period_ns=$(BENCH_PERIOD_NS) \
	  +verilator+coverage+file+$(STALL_COVERAGE_DIR)/bad_latency.cov > $(STALL_COVERAGE_DIR)/bad_latency.log 2>&1
	@if $(STALL_COVERAGE_REPORT) $(STALL_COVERAGE_DIR)/bad_latency.cov; then \
	  echo "FAIL: the coverage report passes on the latency run alone"; exit 1; \
	else \
	  echo "pass: the coverage report fails on the latency run alone"; \
	fi

# FAULTS IN THE FLAG
# Each fault is put into a copy of the 1.5 RTL, and the stall run in the four-state simulator must fail on it.
STALL_FAULT_DIR = $(BUILD)/stall/faults
STALL_FAULTS := never_set set_at_one set_on_any_stall no_clear not_sticky bit_moved write_taken
STALL_FAULT_FILE_never_set := bct_bank_credits.v
STALL_FAULT_EDIT_never_set := s/end else if (mshr_count == 6'd0) begin/end else if (1'b0) begin/
STALL_FAULT_FILE_set_at_one := bct_bank_credits.v
STALL_FAULT_EDIT_set_at_one := s/end else if (mshr_count == 6'd0) begin/end else if (mshr_count <= 6'd1) begin/
STALL_FAULT_FILE_set_on_any_stall := bct_bank_credits.v
STALL_FAULT_EDIT_set_on_any_stall := s/end else if (mshr_count == 6'd0) begin/end else if (!admit_room) begin/
STALL_FAULT_FILE_no_clear := bct_bank_credits.v
STALL_FAULT_EDIT_no_clear := s/^      mshr_stall <= 1'b0;/      mshr_stall <= mshr_stall;/
STALL_FAULT_FILE_not_sticky := bct_bank_credits.v
STALL_FAULT_EDIT_not_sticky := s/^      mshr_stall <= 1'b1;/      mshr_stall <= 1'b1;\n    end else begin\n      mshr_stall <= 1'b0;/
STALL_FAULT_FILE_bit_moved := bct_bank_config.v
STALL_FAULT_EDIT_bit_moved := s/{23'd0, mshr_stall, 3'd0, mshr_busy}/{24'd0, mshr_stall, 2'd0, mshr_busy}/
STALL_FAULT_FILE_write_taken := bct_bank_config.v
STALL_FAULT_EDIT_write_taken := /MSHR_BUSY: begin/,/end/ s/error = frame_write;/error = 1'b0;/

# $(call stall_fault,NAME)
define stall_fault
	mkdir -p $(STALL_FAULT_DIR)/$(1) && rm -rf $(STALL_FAULT_DIR)/$(1)/rtl && cp -r $(STALL_SRC)/rtl $(STALL_FAULT_DIR)/$(1)/rtl; \
	sed -i "$(STALL_FAULT_EDIT_$(1))" $(STALL_FAULT_DIR)/$(1)/rtl/$(STALL_FAULT_FILE_$(1)); \
	if cmp -s $(STALL_SRC)/rtl/$(STALL_FAULT_FILE_$(1)) $(STALL_FAULT_DIR)/$(1)/rtl/$(STALL_FAULT_FILE_$(1)); then \
	  echo "FAIL $(1): the edit changed nothing in $(STALL_FAULT_FILE_$(1))"; failed=$$((failed + 1)); \
	else \
	  printf '%s\n' --timescale 1ns/1ps $(patsubst $(STALL_SRC)/%,$(STALL_FAULT_DIR)/$(1)/%,$(STALL_RTL_FILES)) \
	    $(ECO_MODEL_FILES) $(STALL_BENCH_SOURCE) > $(STALL_FAULT_DIR)/$(1)/bench.f; \
	  $(call sim_run,$(STALL_FAULT_DIR)/$(1)/bench.f,$(BENCH_TOP),1,$(STALL_SIM_THREADS)) +test=$(STALL_RUN) \
	    +period_ns=$(BENCH_PERIOD_NS) > $(STALL_FAULT_DIR)/$(1)/run.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(STALL_FAULT_DIR)/$(1)/run.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "FAIL $(1): the stall run passes, see $(STALL_FAULT_DIR)/$(1)/run.log"; failed=$$((failed + 1)); \
	  else \
	    echo "pass $(1): $$(grep -m 1 'BENCH ERROR' $(STALL_FAULT_DIR)/$(1)/run.log | sed 's/^BENCH ERROR at [0-9]* //')"; \
	  fi; \
	fi;
endef

.PHONY: stall-faults

stall-faults: $(STALL_SRC)/patched
	@failed=0; \
	$(foreach fault,$(STALL_FAULTS),$(call stall_fault,$(fault))) \
	echo "$(words $(STALL_FAULTS)) faults, $$failed not caught"; \
	[ $$failed -eq 0 ]

# The MSHR stall run on the 1.4 RTL in the four-state simulator, which needs no compile of its own; CI runs this one.
STALL_BASE_SIM_DIR = $(BUILD)/stall/tb_sim_base

.PHONY: stall-bench-sim-base

stall-bench-sim-base: $(STALL_SRC)/patched $(ECO_SRC)/patched
	-@$(MAKE) --no-print-directory bench-sim BENCH_RTL=$(ECO_SRC)/rtl BENCH_SOURCE=$(STALL_BENCH_SOURCE) \
	  BENCH_DIR=$(STALL_BASE_SIM_DIR) BENCH_RUNS=$(STALL_RUN) BENCH_SIM_THREADS=$(STALL_SIM_THREADS)
	$(call stall_expect_failure,$(STALL_BASE_SIM_DIR)/sim_$(STALL_RUN).log,the 1.4 RTL in the four-state simulator)
