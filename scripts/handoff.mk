# HAND-OFF CHECKS
# Partition budgets in every position, and the drop of both levels on each rail, from the final layouts. They read
# the layouts as they stand and never rebuild them: the layout files are tested in the recipes, not named as
# prerequisites, because a prerequisite would start the flow's stages whenever a stamp has moved.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_DOC := doc/integration.rst
HANDOFF_PYTHON ?= python3

# PARTITION BUDGETS
# One session for each side, mode and corner: the bank alone against its own constraints, then the top against the
# bank's Liberty view of that corner. BUDGET_TIGHTEN_PS, when given, takes that much off every budget, to see the
# check fail, and leaves the document alone.
BUDGET_RUNS := func/SS func/FF shift/SS shift/FF
BUDGET_TIGHTEN_PS ?=
BUDGET_DIR = $(HANDOFF_DIR)/budgets
BUDGET_ENV = PLATFORM_DIR=$(KIT) PARTITION=bct_bank CLOCK=clk TOP=bct_top \
	PARTITION_NETLIST=$(BANK_VIEWS)/bct_bank.v PARTITION_MACROS='$(BANK_MACROS)' \
	TOP_NETLIST=$(TOP_BUILD)/6_final.v TOP_SPEF=$(TOP_BUILD)/6_final.spef TOP_MACROS='$(TOP_MACROS)'
BUDGET_LAYOUTS = $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.spef $(BANK_BUILD)/6_final.def \
	$(BANK_VIEWS)/bct_bank_SS.lib

BUDGET_INPUTS = $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(BANK_VIEWS)/bct_bank.v \
	$(foreach corner,SS FF,$(BANK_VIEWS)/bct_bank_$(corner).lib $(BANK_VIEWS)/bct_bank_$(corner).spef)

# $(call handoff_inputs,FILES): fails, naming each one, when a file is missing.
handoff_inputs = missing=0; for file in $(1); do \
	[ -f $$file ] || { echo "FAIL hand-off: $$file does not exist"; missing=1; }; done; [ $$missing -eq 0 ]

.PHONY: budgets
budgets:
	@$(call handoff_inputs,$(BUDGET_INPUTS) $(BUDGET_LAYOUTS))
	@mkdir -p $(BUDGET_DIR)
	@rm -f $(BUDGET_DIR)/*.txt
	@failed=0; for run in $(BUDGET_RUNS); do \
		mode=$${run%/*}; corner=$${run#*/}; \
		$(BUDGET_ENV) SIDE=partition MODE=$$mode CORNER=$$corner PARTITION_SDC=constraints/bct_bank.$$mode.sdc \
			PARTITION_SPEF=$(BANK_VIEWS)/bct_bank_$$corner.spef OUTPUT=$(BUDGET_DIR)/partition.$$mode.$$corner.txt \
			$(call pnr_run,scripts/check_budgets.tcl,$(BUDGET_DIR)/partition.$$mode.$$corner.log,$(HANDOFF_THREADS)) \
			|| failed=1; \
		$(BUDGET_ENV) SIDE=top MODE=$$mode CORNER=$$corner TOP_SDC=constraints/bct_top.$$mode.sdc \
			PARTITION_LIB=$(BANK_VIEWS)/bct_bank_$$corner.lib OUTPUT=$(BUDGET_DIR)/top.$$mode.$$corner.txt \
			$(call pnr_run,scripts/check_budgets.tcl,$(BUDGET_DIR)/top.$$mode.$$corner.log,$(HANDOFF_THREADS)) \
			|| failed=1; \
	done; \
	grep -h "^FAIL" $(BUDGET_DIR)/*.log; \
	$(HANDOFF_PYTHON) scripts/check_budgets.py $(BUDGET_DIR) --report $(BUDGET_DIR)/report.txt \
		$(if $(BUDGET_TIGHTEN_PS),--tighten $(BUDGET_TIGHTEN_PS),--doc $(HANDOFF_DOC) --layouts $(BUDGET_LAYOUTS)) || failed=1; \
	exit $$failed

# IR DROP OF BOTH LEVELS
# The bank's drop is its own sign-off run's. The top's is its sign-off run's where that run drew every bank's own
# power. Where it did not, the top's grid is analysed again on that run's layout and powers, once with each bank at
# its own run's power and once without, and check_ir_sum.py says which figure it took and how.
IR_LEVELS = $(BUILD)/signoff/bct_bank $(BUILD)/signoff/bct_top
IR_TOP_RUN = $(lastword $(IR_LEVELS))
IR_DIR = $(HANDOFF_DIR)/ir
IR_LIBERTY = $(firstword $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_TT_nldm_2*.lib*)))
IR_MACRO_POWER := signoff/bct_top.toml signoff/bct_top.limits.toml
IR_INPUTS = $(foreach level,$(IR_LEVELS),$(level)/report.json) $(IR_TOP_RUN)/layout/final.def \
	$(IR_TOP_RUN)/power/instances.tsv $(BANK_VIEWS)/bct_bank.lef $(IR_LIBERTY)
IR_ENV = PLATFORM_DIR=$(KIT) DEF=$(IR_TOP_RUN)/layout/final.def MACROS='$(TOP_MACROS)' \
	BLOCK_LEF=$(BANK_VIEWS)/bct_bank.lef LIBERTY=$(IR_LIBERTY)

.PHONY: flat-ir
flat-ir:
	@$(call handoff_inputs,$(IR_INPUTS))
	@rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	@failed=0; \
	for blocks in with without; do \
		$(HANDOFF_PYTHON) scripts/check_ir_sum.py $(IR_LEVELS) --write-power $(IR_DIR)/power_$$blocks.txt \
			--macro-power $(IR_MACRO_POWER) $$([ $$blocks = with ] || echo --without-blocks) || failed=1; \
		$(IR_ENV) POWER_FILE=$(IR_DIR)/power_$$blocks.txt OUTPUT_DIR=$(IR_DIR)/$$blocks \
			$(call pnr_run,scripts/flat_ir.tcl,$(IR_DIR)/$$blocks.log,$(HANDOFF_THREADS)) || failed=1; \
		grep -h "^FAIL\|^flat ir" $(IR_DIR)/$$blocks.log; \
	done; \
	$(HANDOFF_PYTHON) scripts/check_ir_sum.py $(IR_LEVELS) --liberty $(IR_LIBERTY) \
		--own-top $(IR_DIR)/with --own-top-bare $(IR_DIR)/without | tee $(IR_DIR)/report.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	exit $$failed
