# CONTINUOUS INTEGRATION
# Included at the end of the Makefile, after the flow, whose variables the rules below read.
CI_DIR = $(BUILD)/ci
CI_THREADS ?= 8
BENCH_SIM_THREADS := 4
CI_STEP_TIMEOUT ?= 5400

# Coverage is in from the RTL freeze on.
CI_SIGNOFF_GROUPS ?= lock,design,bench,coverage,mutants

include tools/equiv.mk

.PHONY: ci signoff-light signoff-bank signoff-top early early-bank early-top check-placed check-placed-fault \
	bank-check-fault

# SIGN-OFF GROUPS
signoff-light: signoff-bank signoff-top

signoff-bank:
	$(SIGNOFF) run signoff/bct_bank.toml -j $(CI_THREADS) --only $(CI_SIGNOFF_GROUPS) --out $(BUILD)/signoff/ci_bct_bank

signoff-top:
	$(SIGNOFF) run signoff/bct_top.toml -j $(CI_THREADS) --only $(CI_SIGNOFF_GROUPS) --out $(BUILD)/signoff/ci_bct_top

# FOUR-STATE RUNS
# The bench's runs in the four-state simulator (bench-sim), and a copy of the RTL whose flush tag no reset clears,
# which must fail there with be_data unknown in a FLUSH.
BENCH_SIM_BAD = $(CI_DIR)/bench_sim_bad

.PHONY: bench-sim-bad
bench-sim-bad:
	@rm -rf $(BENCH_SIM_BAD) && mkdir -p $(BENCH_SIM_BAD)
	@cp -r rtl $(BENCH_SIM_BAD)/rtl
	@sed -i 's/^\( *assign tag_reset_n = \).*;/\11'"'"'b1;/' $(BENCH_SIM_BAD)/rtl/bct_top.v
	@! cmp -s rtl/bct_top.v $(BENCH_SIM_BAD)/rtl/bct_top.v || { echo "FAIL: tag_reset_n not found in rtl/bct_top.v"; exit 1; }
	@if $(MAKE) --no-print-directory bench-sim BENCH_RTL=$(BENCH_SIM_BAD)/rtl BENCH_DIR=$(BENCH_SIM_BAD) \
	    BENCH_RUNS=latency; then \
	  echo "FAIL: the four-state run passed with a flush tag that no reset clears"; exit 1; \
	elif grep -q 'be_data is unknown while be_valid is high' $(BENCH_SIM_BAD)/sim_latency.log; then \
	  echo "pass: the four-state run fails with be_data unknown while be_valid is high"; \
	else \
	  echo "FAIL: the four-state run failed for another reason, see $(BENCH_SIM_BAD)/sim_latency.log"; exit 1; \
	fi

# EARLY SIGN-OFF
# The top is judged on its placed design once its flow exists, and on its synthesized netlist until then. The
# placed top needs the bank's abstract, which the top's sign-off configuration takes from the bank's views.
CI_TOP_EARLY = $(if $(TOP_FLOW),$(TOP_BUILD)/3_place.def $(BANK_VIEW_FILES),$(BUILD)/bct_top/synth.v)

early: early-bank early-top

early-bank: $(BANK_BUILD)/3_place.def
	$(SIGNOFF) run signoff/bct_bank.toml -j $(CI_THREADS) --early $< --out $(BUILD)/signoff/early_bct_bank

early-top: $(CI_TOP_EARLY)
	$(SIGNOFF) run signoff/bct_top.toml -j $(CI_THREADS) --early $< --out $(BUILD)/signoff/early_bct_top

# PLACED DESIGN CHECK
# Constraints of every mode, macros and supply connections of the placed bank, in an OpenROAD session a mode.
BANK_MODE_SDC := constraints/bct_bank.func.sdc constraints/bct_bank.shift.sdc
CHECK_PLACED = PLATFORM_DIR=$(KIT) MACROS='$(BANK_MACROS)' openroad -exit -no_init -no_splash -threads $(CI_THREADS) \
	scripts/check_placed.tcl

check-placed: $(BANK_BUILD)/3_place.def
	@set -o pipefail; failed=0; \
	for sdc in $(BANK_MODE_SDC); do \
		echo "placed check of $< with $$sdc"; \
		case $$sdc in *shift*) endpoints=0;; *) endpoints=1;; esac; \
		DEF=$< SDC=$$sdc CHECK_ENDPOINTS=$$endpoints $(CHECK_PLACED) | grep -v '^\[INFO ODB' || failed=1; \
	done; \
	exit $$failed

# Each copy below holds one fault, and the check must fail on it with that fault's line.
CHECK_FAULTS = $(CI_DIR)/check_faults

check-placed-fault: $(BANK_BUILD)/3_place.def
	rm -rf $(CHECK_FAULTS)
	mkdir -p $(CHECK_FAULTS)
	cp $(BANK_SDC) $(CHECK_FAULTS)/missing_port.sdc
	echo 'set_input_delay 0 -clock clk [get_ports lk_spare]' >> $(CHECK_FAULTS)/missing_port.sdc
	sed '/set_output_delay.*hit_valid/d' $(BANK_SDC) > $(CHECK_FAULTS)/unconstrained.sdc
	position=$$(grep -o -E 'g_way\\\[0\\\]\.u_ram\.u_macro fakeram_256x64 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)' $< | grep -o -E '[0-9]+ [0-9]+'); \
	sed -E '/g_way\\\[1\\\]\.u_ram\.u_macro fakeram/s/\( [0-9]+ [0-9]+ \)/( '"$$position"' )/' $< > $(CHECK_FAULTS)/overlap.def
	sed 's/( PIN VDD ) ( \* VDD )/( PIN VDD )/' $< > $(CHECK_FAULTS)/no_supply.def
	@failed=0; \
	for fault in "$< $(CHECK_FAULTS)/missing_port.sdc constraints" "$< $(CHECK_FAULTS)/unconstrained.sdc constrained" \
			"$(CHECK_FAULTS)/overlap.def $(BANK_SDC) macro_overlap" "$(CHECK_FAULTS)/no_supply.def $(BANK_SDC) supply_pins"; do \
		set -- $$fault; \
		def=$$1; sdc=$$2; check=$$3; \
		log=$(CHECK_FAULTS)/$$check.log; \
		if cmp -s $$def $< && cmp -s $$sdc $(BANK_SDC); then \
			echo "FAIL fault $$check: the copy equals the original"; failed=1; continue; \
		fi; \
		DEF=$$def SDC=$$sdc $(CHECK_PLACED) > $$log 2>&1; status=$$?; \
		if [ $$status -eq 1 ] && grep -q "^FAIL $$check:" $$log && grep -q '^PLACED CHECK FAILED' $$log; then \
			echo "PASS fault $$check, expected: $$(grep "^FAIL $$check:" $$log | cut -c 1-160)"; \
		else \
			echo "FAIL fault $$check: exit $$status, no FAIL $$check line; see $$log"; failed=1; \
		fi; \
	done; \
	exit $$failed

# FLOORPLAN CHECK FAULT
# One tag macro of a facing pair is turned back to R0 on a copy of the placed design, so its pins face away.
FLOORPLAN_FAULT = $(CI_DIR)/floorplan_fault

bank-check-fault: $(BANK_BUILD)/3_place.def
	rm -rf $(FLOORPLAN_FAULT)
	mkdir -p $(FLOORPLAN_FAULT)
	sed -E '/g_way\\\[0\\\]\.u_ram\.u_macro fakeram_256x64 /s/\) FN ;/) N ;/' $< > $(FLOORPLAN_FAULT)/turned.def
	! cmp -s $< $(FLOORPLAN_FAULT)/turned.def
	LEVEL=bct_bank DEF=$(FLOORPLAN_FAULT)/turned.def PLATFORM_DIR=$(KIT) \
	EXTRA_LEF='$(foreach macro,$(BANK_MACROS),$(KIT_LEF)/$(macro).lef)' SETUP=$(BANK_FLOW)/setup.tcl \
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FLOORPLAN_FAULT)/turned.log 2>&1; \
	status=$$?; grep -E '^(FAIL|FLOORPLAN)' $(FLOORPLAN_FAULT)/turned.log | sed 's/^/expected: /'; \
	test $$status -eq 1 && grep -q '^FAIL macro_pairs:' $(FLOORPLAN_FAULT)/turned.log

# ALL STEPS
# Every step runs, also after a failure, each under a time limit, and the last line counts them. A step that the
# flow does not have yet is skipped and listed.
CI_STEPS := bench queue-unit queue-unit-fault signoff-bank signoff-top bench-sim bench-sim-bad \
	bank-place check-placed check-placed-fault \
	bank-equiv bank-equiv-fault early-bank early-top bank-check bank-check-fault top-check fp2-bank-check

ci:
	@mkdir -p $(CI_DIR)/logs
	@set -o pipefail; passed=0; failed=0; skipped=0; summary=""; \
	for step in $(CI_STEPS); do \
		if [ $$step = top-check ] && [[ "$$($(MAKE) -q $$step 2>&1)" == *"No rule to make target '$$step'"* ]]; then \
			echo "=== skip $$step: the top flow has no floorplan check yet"; \
			skipped=$$((skipped + 1)); summary="$$summary\n  skip $$step"; continue; \
		fi; \
		echo "=== $$step"; \
		start=$$(date +%s); \
		timeout $(CI_STEP_TIMEOUT) $(MAKE) --no-print-directory $$step 2>&1 | tee $(CI_DIR)/logs/$$step.log; \
		status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		if [ $$status -eq 0 ]; then \
			passed=$$((passed + 1)); result="pass"; \
		elif [ $$status -eq 124 ]; then \
			failed=$$((failed + 1)); result="FAIL (time-out)"; \
		else \
			failed=$$((failed + 1)); result="FAIL (exit $$status)"; \
		fi; \
		echo "=== $$step: $$result, $$seconds s"; \
		summary="$$summary\n  $$result $$step ($$seconds s)"; \
	done; \
	echo -e "=== summary$$summary"; \
	if [ $$skipped -gt 0 ]; then \
		echo "$$passed passed, $$failed failed, $$skipped skipped"; \
	else \
		echo "$$passed passed, $$failed failed"; \
	fi; \
	test $$failed -eq 0

# TOP FLOORPLAN AND SCAN CHECK
top-check: $(TOP_BUILD)/3_place.def
	LEVEL=bct_top STAGE=placed DEF=$< PLATFORM_DIR=$(KIT) SETUP=flow/bct_top/setup.tcl \
	EXTRA_LEF='$(foreach macro,$(TOP_MACROS),$(KIT_LEF)/$(macro).lef) $(TOP_VIEWS)/bct_bank.lef' \
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
