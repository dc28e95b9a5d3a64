# HAND-OFF CHECKS
# Partition budgets in every position, and the drop of both levels on each rail, from the final layouts. They read
# the layouts as they stand and never rebuild them: the layout files are tested in the recipes, not named as
# prerequisites, because a prerequisite would start the flow's stages whenever a stamp has moved.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_DOC := doc/integration.rst
BUDGET_DOC ?= $(HANDOFF_DOC)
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
	TOP_NETLIST=$(TOP_FINAL)/6_final.v TOP_SPEF=$(TOP_FINAL)/6_final.spef TOP_MACROS='$(TOP_MACROS)'
BUDGET_LAYOUTS = $(TOP_FINAL)/6_final.def $(TOP_FINAL)/6_final.spef $(BANK_BUILD)/6_final.def \
	$(BANK_VIEWS)/bct_bank_SS.lib

BUDGET_INPUTS = $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(BANK_VIEWS)/bct_bank.v \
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
		$(BUDGET_ENV) SIDE=top MODE=$$mode CORNER=$$corner TOP_SDC=$(TOP_FINAL_CONSTRAINTS)/bct_top.$$mode.sdc \
			PARTITION_LIB=$(BANK_VIEWS)/bct_bank_$$corner.lib OUTPUT=$(BUDGET_DIR)/top.$$mode.$$corner.txt \
			$(call pnr_run,scripts/check_budgets.tcl,$(BUDGET_DIR)/top.$$mode.$$corner.log,$(HANDOFF_THREADS)) \
			|| failed=1; \
	done; \
	grep -h "^FAIL" $(BUDGET_DIR)/*.log; \
	$(HANDOFF_PYTHON) scripts/check_budgets.py $(BUDGET_DIR) --report $(BUDGET_DIR)/report.txt \
		$(if $(BUDGET_TIGHTEN_PS),--tighten $(BUDGET_TIGHTEN_PS),$(if $(BUDGET_DOC),--doc $(BUDGET_DOC)) --layouts $(BUDGET_LAYOUTS)) || failed=1; \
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

# BOUNDARY REPORT
# The top's side of every bank crossing, from the final layout, for comparing layouts: the worst path of each port
# group, the farthest register, the clock branch and its derate cost, and the skew from the bank's launch registers.
# One session of the bank alone and one of the top for each corner, then the tables. It fails on any bank, group, pin
# or path that it does not find, and judges no figure.
BOUNDARY_DIR = $(HANDOFF_DIR)/boundary
BOUNDARY_BANKS := u_bank0 u_bank1 u_bank2 u_bank3
BOUNDARY_CORNERS := SS FF
BOUNDARY_INPUTS = $(TOP_FINAL)/6_final.def $(TOP_FINAL)/6_final.spef $(BANK_VIEWS)/bct_bank.lef \
	$(BANK_VIEWS)/bct_bank.v $(foreach corner,$(BOUNDARY_CORNERS),$(BANK_VIEWS)/bct_bank_$(corner).lib \
	$(BANK_VIEWS)/bct_bank_$(corner).spef)
BOUNDARY_ENV = PLATFORM_DIR=$(KIT) PARTITION=bct_bank CLOCK=clk TOP=bct_top \
	PARTITION_NETLIST=$(BANK_VIEWS)/bct_bank.v PARTITION_SDC=constraints/bct_bank.func.sdc \
	PARTITION_MACROS='$(BANK_MACROS)' PARTITION_LEF=$(BANK_VIEWS)/bct_bank.lef \
	TOP_DEF=$(TOP_FINAL)/6_final.def TOP_SPEF=$(TOP_FINAL)/6_final.spef TOP_SDC=$(TOP_FINAL_SDC) \
	TOP_MACROS='$(TOP_MACROS)' PORT_GROUPS=$(BOUNDARY_DIR)/groups.txt

# $(call boundary_session,SIDE,CORNER,FOLDER,BANKS)
boundary_session = $(BOUNDARY_ENV) SIDE=$(1) CORNER=$(2) BANKS='$(4)' \
	PARTITION_SPEF=$(BANK_VIEWS)/bct_bank_$(2).spef PARTITION_LIB=$(BANK_VIEWS)/bct_bank_$(2).lib \
	OUTPUT=$(3)/$(1).$(2).txt $(call pnr_run,scripts/boundary_report.tcl,$(3)/$(1).$(2).log,$(HANDOFF_THREADS))

boundary_tables = $(HANDOFF_PYTHON) scripts/boundary_report.py report $(1) --banks $(BOUNDARY_BANKS) \
	--views $(foreach corner,$(BOUNDARY_CORNERS),$(BANK_VIEWS)/bct_bank_$(corner).lib) \
	--inputs $(BOUNDARY_INPUTS) --output $(1)/report.txt

.PHONY: boundary-report boundary-report-bad
boundary-report:
	@$(call handoff_inputs,$(BOUNDARY_INPUTS))
	@rm -rf $(BOUNDARY_DIR) && mkdir -p $(BOUNDARY_DIR)
	@$(HANDOFF_PYTHON) scripts/boundary_report.py groups > $(BOUNDARY_DIR)/groups.txt
	@failed=0; for corner in $(BOUNDARY_CORNERS); do \
		for side in bank top; do \
			$(call boundary_session,$$side,$$corner,$(BOUNDARY_DIR),$(BOUNDARY_BANKS)) || failed=1; \
		done; \
	done; \
	grep -h "^FAIL" $(BOUNDARY_DIR)/*.log; \
	[ $$failed -eq 0 ] && $(call boundary_tables,$(BOUNDARY_DIR))

# BAD INPUTS OF THE BOUNDARY REPORT
# Run after boundary-report. The top is timed once expecting a fifth bank, and the tables are written once from the
# records with one worst path taken out. Both must fail with a FAIL line.
BOUNDARY_BAD = $(BOUNDARY_DIR)/bad

boundary-report-bad:
	@$(call handoff_inputs,$(BOUNDARY_INPUTS) $(foreach corner,$(BOUNDARY_CORNERS),\
		$(BOUNDARY_DIR)/top.$(corner).txt $(BOUNDARY_DIR)/bank.$(corner).txt))
	@rm -rf $(BOUNDARY_BAD) && mkdir -p $(BOUNDARY_BAD)/bank $(BOUNDARY_BAD)/path
	@cp $(BOUNDARY_DIR)/top.*.txt $(BOUNDARY_DIR)/bank.*.txt $(BOUNDARY_BAD)/path/
	@sed -i '/^path u_bank2 lookup in setup /d' $(BOUNDARY_BAD)/path/top.SS.txt
	@failed=0; \
	for case in bank path; do \
		if [ $$case = bank ]; then \
			( $(call boundary_session,top,SS,$(BOUNDARY_BAD)/bank,$(BOUNDARY_BANKS) u_bank4) ) \
				> $(BOUNDARY_BAD)/bank.out 2>&1; \
		else \
			( $(call boundary_tables,$(BOUNDARY_BAD)/path) ) > $(BOUNDARY_BAD)/path.out 2>&1; \
		fi; \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -q '^FAIL boundary' $(BOUNDARY_BAD)/$$case.out; then \
			echo "caught $$case: $$(grep '^FAIL boundary' $(BOUNDARY_BAD)/$$case.out | head -n 1)"; \
		else \
			echo "MISSED $$case: exit $$status, see $(BOUNDARY_BAD)/$$case.out"; failed=1; \
		fi; \
	done; \
	exit $$failed

# TIMING MODEL AGAINST FLAT TIMING
# The top's Liberty view of each mode and corner against flat timing of both levels in that mode and corner, arc by
# arc, with the port groups of the functional SDC. Flat figures are taken at each point of slew (ps) and load (fF)
# below and the model's tables are read at the same point. An arc looser than flat timing is a miss, and the target
# fails on a miss over the tolerance, on a flat path with no arc and on a group with no arc matched. The tolerance
# covers the reading of the tables between their points and the bank's own view, which the model uses in place of
# the bank's netlist. The shift mode reads the kit as its view session does.
MODEL_FLAT_DIR = $(HANDOFF_DIR)/model_vs_flat
MODEL_FLAT_RUNS := func/SS func/TT func/FF shift/SS shift/TT shift/FF
MODEL_FLAT_POINTS := 20:4 80:20
MODEL_FLAT_TOLERANCE_PS := 5
model_flat_view = $(VIEWS)/bct_top_$(if $(filter func,$(1)),,$(1)_)$(2).lib
MODEL_FLAT_MODELS = $(foreach run,$(MODEL_FLAT_RUNS),$(call model_flat_view,$(patsubst %/,%,$(dir $(run))),$(notdir $(run))))
MODEL_FLAT_TABLES = $(foreach run,$(MODEL_FLAT_RUNS),$(MODEL_FLAT_DIR)/flat.$(subst /,.,$(run)).tsv)
MODEL_FLAT_MODES = $(foreach run,$(MODEL_FLAT_RUNS),$(patsubst %/,%,$(dir $(run))))
MODEL_FLAT_LAYOUTS = $(TOP_FINAL)/6_final.def $(BANK_BUILD)/6_final.def
MODEL_FLAT_INPUTS = $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(BANK_VIEWS)/bct_bank.v \
	$(BANK_VIEWS)/bct_bank_SS.spef $(VIEWS)/bct_top.v $(MODEL_FLAT_MODELS) $(VIEW_KIT)/kit.stamp

# $(call model_flat_compare,MODELS,REPORT)
model_flat_compare = $(HANDOFF_PYTHON) scripts/model_vs_flat.py --cell bct_top --sdc $(TOP_FINAL_SDC) \
	--flat $(MODEL_FLAT_TABLES) --model $(1) --modes $(MODEL_FLAT_MODES) \
	--tolerance $(MODEL_FLAT_TOLERANCE_PS) --report $(2) --layouts $(MODEL_FLAT_LAYOUTS)

.PHONY: model-vs-flat model-vs-flat-fault
model-vs-flat:
	@$(call handoff_inputs,$(MODEL_FLAT_INPUTS) $(MODEL_FLAT_LAYOUTS))
	@cmp -s $(VIEWS)/bct_top.v $(TOP_FINAL)/6_final.v || \
		{ echo "FAIL model vs flat: $(VIEWS) holds the views of another top layout"; exit 1; }
	@mkdir -p $(MODEL_FLAT_DIR)
	@rm -f $(MODEL_FLAT_DIR)/flat.*.tsv
	@failed=0; for run in $(MODEL_FLAT_RUNS); do \
		mode=$${run%/*}; corner=$${run#*/}; \
		kit=$$([ $$mode = func ] && echo $(KIT) || echo $(VIEW_KIT)); \
		$(TOP_FLAT_ENV) PLATFORM_DIR=$$kit CORNER=$$corner SDC=$(TOP_FINAL_CONSTRAINTS)/bct_top.$$mode.sdc \
			POINTS='$(MODEL_FLAT_POINTS)' OUTPUT=$(MODEL_FLAT_DIR)/flat.$$mode.$$corner.tsv \
			$(call pnr_run,scripts/model_vs_flat.tcl,$(MODEL_FLAT_DIR)/flat.$$mode.$$corner.log,$(HANDOFF_THREADS)) \
			|| failed=1; \
		grep -h "^PASS\|^FAIL" $(MODEL_FLAT_DIR)/flat.$$mode.$$corner.log || failed=1; \
	done; \
	[ $$failed -eq 0 ] || exit 1; \
	$(call model_flat_compare,$(MODEL_FLAT_MODELS),$(MODEL_FLAT_DIR)/report.txt)

# One setup table of lk_data[5] in a copy of the slow functional model is set to -500 ps, far looser than flat
# timing. The comparison of the last run's flat figures must fail and name that arc.
MODEL_FLAT_FAULT = $(MODEL_FLAT_DIR)/fault

model-vs-flat-fault:
	@$(call handoff_inputs,$(MODEL_FLAT_MODELS) $(MODEL_FLAT_TABLES))
	@rm -rf $(MODEL_FLAT_FAULT) && mkdir -p $(MODEL_FLAT_FAULT)
	@sed '/pin("lk_data\[5\]")/,/^    }/{/timing_type : setup_rising/,/}/{/^ \(values(\)\{0,1\}"/s/-\{0,1\}[0-9][0-9.]*/-500/g}}' \
		$(VIEWS)/bct_top_SS.lib > $(MODEL_FLAT_FAULT)/bct_top_SS.lib
	@! cmp -s $(VIEWS)/bct_top_SS.lib $(MODEL_FLAT_FAULT)/bct_top_SS.lib || \
		{ echo "FAIL fault: the copy equals the model"; exit 1; }
	@$(call model_flat_compare,$(patsubst $(VIEWS)/bct_top_SS.lib,$(MODEL_FLAT_FAULT)/bct_top_SS.lib,$(MODEL_FLAT_MODELS)),\
		$(MODEL_FLAT_FAULT)/report.txt) > $(MODEL_FLAT_FAULT)/compare.log; status=$$?; \
	grep "^MISS func SS .* setup: lk_data\[5\] rise" $(MODEL_FLAT_FAULT)/compare.log | sed 's/^/expected: /'; \
	if [ $$status -eq 1 ] && grep -q "^MISS func SS .* setup: lk_data\[5\] rise .* looser by [0-9]\{3\}" \
			$(MODEL_FLAT_FAULT)/compare.log && grep -q "^FAIL model vs flat" $(MODEL_FLAT_FAULT)/compare.log; then \
		echo "PASS fault: the edited arc of lk_data[5] is a miss"; \
	else \
		echo "FAIL fault: exit $$status, no miss at the edited arc; see $(MODEL_FLAT_FAULT)/compare.log"; exit 1; \
	fi

# ESTIMATES IN THE BANK'S VIEWS
# Each view names in its library comment the pins with an arc whose worst path passes through an SRAM. The view is
# written again in a session of its own, and once more with the SRAMs made less critical. The pins whose arcs change
# must be exactly the marked ones.
ESTIMATE_DIR = $(HANDOFF_DIR)/estimates
ESTIMATE_ENV = PLATFORM_DIR=$(KIT) CELL=bct_bank MACROS='$(BANK_MACROS)' INPUT_DB=$(BANK_BUILD)/6_final.odb
ESTIMATE_INPUTS = $(BANK_BUILD)/6_final.odb $(foreach corner,$(BANK_VIEW_CORNERS),\
	$(foreach suffix,lib sdc spef,$(BANK_VIEWS)/bct_bank_$(corner).$(suffix)))

# $(call estimate_models,PERTURBED,CORNER,FOLDER)
estimate_models = $(ESTIMATE_ENV) PERTURBED='$(1)' CORNER=$(2) VIEW_SDC=$(BANK_VIEWS)/bct_bank_$(2).sdc \
	SPEF=$(BANK_VIEWS)/bct_bank_$(2).spef OUTPUT_DIR=$(3) \
	$(call pnr_run,scripts/check_estimates.tcl,$(3)/$(2).log,$(HANDOFF_THREADS))

# $(call estimate_check,VIEW,CORNER,FOLDER)
estimate_check = $(HANDOFF_PYTHON) scripts/check_estimates.py --view $(1) --plain $(3)/plain_$(2).lib \
	--perturbed $(3)/perturbed_$(2).lib

.PHONY: bank-estimates bank-estimates-fault
bank-estimates:
	@$(call handoff_inputs,$(ESTIMATE_INPUTS))
	@rm -rf $(ESTIMATE_DIR) && mkdir -p $(ESTIMATE_DIR)
	@failed=0; for corner in $(BANK_VIEW_CORNERS); do \
		$(call estimate_models,$(BANK_MACROS),$$corner,$(ESTIMATE_DIR)) || failed=1; \
		grep -h "^PASS\|^FAIL" $(ESTIMATE_DIR)/$$corner.log || failed=1; \
		$(call estimate_check,$(BANK_VIEWS)/bct_bank_$$corner.lib,$$corner,$(ESTIMATE_DIR)) || failed=1; \
	done; \
	exit $$failed

# Two faults at the slow corner: a copy of the view that marks lk_ready, whose arcs pass through no SRAM, and the
# output buffer cell perturbed in place of the SRAMs, whose paths the view does not mark.
ESTIMATE_FAULT = $(ESTIMATE_DIR)/fault
ESTIMATE_FAULT_CELL := BUFx2_ASAP7_75t_R

bank-estimates-fault:
	@$(call handoff_inputs,$(ESTIMATE_INPUTS) $(ESTIMATE_DIR)/plain_SS.lib $(ESTIMATE_DIR)/perturbed_SS.lib)
	@rm -rf $(ESTIMATE_FAULT) && mkdir -p $(ESTIMATE_FAULT)
	@sed '/^  comment : /s/such an arc: none\./such an arc: lk_ready (clock to output max)./' \
		$(BANK_VIEWS)/bct_bank_SS.lib > $(ESTIMATE_FAULT)/marked.lib
	@! cmp -s $(BANK_VIEWS)/bct_bank_SS.lib $(ESTIMATE_FAULT)/marked.lib || \
		{ echo "FAIL fault: the view marks some pin already, so the copy equals it"; exit 1; }
	@failed=0; \
	$(call estimate_check,$(ESTIMATE_FAULT)/marked.lib,SS,$(ESTIMATE_DIR)) > $(ESTIMATE_FAULT)/marked.log; \
	status=$$?; grep "^FAIL" $(ESTIMATE_FAULT)/marked.log | sed 's/^/expected: /'; \
	if [ $$status -eq 1 ] && grep -q "^FAIL estimates: lk_ready is marked" $(ESTIMATE_FAULT)/marked.log; then \
		echo "PASS fault: a mark without an SRAM path"; \
	else \
		echo "FAIL fault: exit $$status on a mark without an SRAM path"; failed=1; \
	fi; \
	$(call estimate_models,$(ESTIMATE_FAULT_CELL),SS,$(ESTIMATE_FAULT)) || failed=1; \
	$(call estimate_check,$(BANK_VIEWS)/bct_bank_SS.lib,SS,$(ESTIMATE_FAULT)) > $(ESTIMATE_FAULT)/unmarked.log; \
	status=$$?; grep "^FAIL" $(ESTIMATE_FAULT)/unmarked.log | head -n 3 | sed 's/^/expected: /'; \
	if [ $$status -eq 1 ] && grep -q "has an arc through the perturbed cells but no mark" $(ESTIMATE_FAULT)/unmarked.log; then \
		echo "PASS fault: $$(grep -c 'but no mark' $(ESTIMATE_FAULT)/unmarked.log) pins with a path through $(ESTIMATE_FAULT_CELL) and no mark"; \
	else \
		echo "FAIL fault: exit $$status with $(ESTIMATE_FAULT_CELL) perturbed"; failed=1; \
	fi; \
	exit $$failed
