# CHECKS AND VIEWS OF THE LAYOUTS WITH SPARE CELLS
# Release 1.4 adds spare cells to both routed layouts: the bank with spares is in SPARE_BANK_BUILD, and the top with
# spares, which places that bank, in SPARE_TOP_BUILD. The release 1.2 targets run again here, as the ECO's do, with
# every input that names the bank pointed at the 1.4 bank, its own views and its own sign-off run, and the top's at
# the 1.4 top and the patched sources of release 1.3. Outputs go under SPARE_DIR and SPARE_BANK_VIEWS only.
SPARE_BANK_BUILD = $(BUILD)/bct_bank_spare
SPARE_TOP_BUILD = $(BUILD)/bct_top_spare
SPARE_BANK_SIGNOFF_DIR = $(BUILD)/signoff/bct_bank_spare
SPARE_TOP_SIGNOFF_DIR = $(BUILD)/signoff/bct_top_spare
SPARE_BANK_VIEWS = $(SPARE_BANK_BUILD)/views
SPARE_DIR = $(BUILD)/spare
SPARE_CHECKS = $(SPARE_DIR)/checks
SPARE_VIEWS = $(SPARE_DIR)/views
SPARE_LOGS = $(SPARE_DIR)/logs
SPARE_CHECK_THREADS ?= 4

# $(call spare_inputs,FILES): fails, naming each one, when a file is missing.
spare_inputs = missing=0; for file in $(1); do \
	[ -f $$file ] || { echo "FAIL spare inputs: $$file does not exist"; missing=1; }; done; [ $$missing -eq 0 ]

# PATCHED SOURCES
# The 1.4 top's RTL and constraints are read from the ECO's copy as it stands, because remaking it would write into
# the 1.3 folders. The copy must hold the patches applied to the sources of this checkout, which eco.mk's stamp
# records as one hash.
# $(call spare_sources,FOLDER)
SPARE_SRC = $(ECO_SRC)
SPARE_SRC_FILES = $(ECO_SOURCES) $(ECO_RTL_PATCH) $(ECO_SDC_PATCH) $(wildcard $(ECO_TB_PATCH))
spare_sources = [ -f $(1)/patched ] && [ ! $(1)/sources.stamp -nt $(1)/patched ] && \
	sha256sum $(sort $(SPARE_SRC_FILES)) | sha256sum | \
	cmp -s - $(1)/sources.stamp || \
	{ echo "FAIL spare inputs: $(1) does not hold the patched sources of this checkout (make eco-sources)"; false; }

# VIEWS OF THE 1.4 BANK
# Liberty, SDC and SPEF at each corner, each corner in a session of its own, and the LEF abstract and netlist from the
# slow corner's session, as flow.mk makes the bank's views, but from the 1.4 database. No rule here names a layout
# file, so none can start a layout stage; the stamp holds the hash of the final DEF, which stands for the database.
SPARE_BANK_VIEW_LIBS = $(foreach corner,$(BANK_VIEW_CORNERS),$(SPARE_BANK_VIEWS)/bct_bank_$(corner).lib)
SPARE_BANK_VIEW_FILES = $(SPARE_BANK_VIEW_LIBS) $(SPARE_BANK_VIEWS)/bct_bank.lef $(SPARE_BANK_VIEWS)/bct_bank.v
SPARE_BANK_VIEW_ENV = PLATFORM_DIR=$(KIT) FLOW_THREADS=$(BANK_VIEW_THREADS) SDC=$(BANK_SDC) \
	INPUT_DB=$(SPARE_BANK_BUILD)/6_final.odb OUTPUT_DIR=$(SPARE_BANK_VIEWS)

$(SPARE_BANK_VIEWS)/layout.stamp: FORCE
	@$(call spare_inputs,$(SPARE_BANK_BUILD)/6_final.odb $(SPARE_BANK_BUILD)/6_final.def)
	@mkdir -p $(@D)
	@{ sha256sum $(SPARE_BANK_BUILD)/6_final.def $(BANK_SDC) flow/lib/kit.tcl $(BANK_FLOW)/abstract.tcl; \
		echo '$(BANK_VIEW_CORNERS)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# Explicit rules, so that the sub-makes below, where BANK_VIEWS names this folder, take them before flow.mk's pattern
# rule for the bank's views, which would read the stages of BANK_BUILD.
$(SPARE_BANK_VIEW_LIBS): $(SPARE_BANK_VIEWS)/bct_bank_%.lib: $(SPARE_BANK_VIEWS)/layout.stamp
	@mkdir -p $(SPARE_BANK_VIEWS)/logs
	$(SPARE_BANK_VIEW_ENV) CORNER=$* \
		$(call pnr_run,$(BANK_FLOW)/abstract.tcl,$(SPARE_BANK_VIEWS)/logs/abstract_$*.log,$(BANK_VIEW_THREADS))

$(SPARE_BANK_VIEWS)/bct_bank.lef $(SPARE_BANK_VIEWS)/bct_bank.v: $(SPARE_BANK_VIEWS)/bct_bank_SS.lib

.PHONY: spare-bank-views
spare-bank-views: $(SPARE_BANK_VIEW_FILES)

# SETTINGS OF THE 1.2 TARGETS
# Every variable through which a target of the top reads the bank or the top. BANK_BUILD and BANK_VIEWS serve the
# views, the budgets and flat timing, the CHECK_ variables the own checks, and the sign-off runs of both levels stand
# in for those of 1.2. SPARE_LAYOUT_READ_ONLY leaves the spare stages out of spare.mk. The budget table in the
# integration document stays that of the 1.2 layout.
SPARE_DOWNSTREAM = SPARE_LAYOUT_READ_ONLY=1 BANK_BUILD=$(SPARE_BANK_BUILD) BANK_VIEWS=$(SPARE_BANK_VIEWS) \
	TOP_FINAL=$(SPARE_TOP_BUILD) TOP_FINAL_CONSTRAINTS=$(SPARE_SRC)/constraints TOP_SIGNOFF_DIR=$(SPARE_TOP_SIGNOFF_DIR) \
	TOP_FLAT_REPORTS=$(SPARE_DIR)/flat TOP_FLAT_LOGS=$(SPARE_DIR)/flat TOP_THREADS=$(SPARE_CHECK_THREADS) \
	VIEWS=$(SPARE_VIEWS) VIEW_SIGNOFF=$(SPARE_VIEW_SIGNOFF) HANDOFF_DIR=$(SPARE_DIR)/handoff BUDGET_DOC= \
	IR_LEVELS='$(SPARE_BANK_SIGNOFF_DIR) $(SPARE_TOP_SIGNOFF_DIR)' \
	CHECK_DIR=$(SPARE_CHECKS) CHECK_PINS_DIR=$(SPARE_CHECKS)/pins CHECK_BANK_DEF=$(SPARE_BANK_BUILD)/6_final.def \
	CHECK_TOP_DEF=$(SPARE_TOP_BUILD)/6_final.def CHECK_BANK_VIEWS=$(SPARE_BANK_VIEWS) \
	CHECK_BANK_SPEF=$(SPARE_BANK_VIEWS)/bct_bank_SS.spef CHECK_TOP_SPEF=$(SPARE_TOP_BUILD)/6_final.spef \
	CHECK_TOP_SDC=$(ECO_SDC) CHECK_RTL=$(SPARE_SRC)/rtl CHECK_RESET_X_BENCH=$(SPARE_RESET_X_BENCH) \
	CHECK_LATENCY_LOG='$(SPARE_TOP_SIGNOFF_DIR)/gatesim/final/run.test=latency.seed1.log' \
	CHECK_IR_LEVELS='$(SPARE_BANK_SIGNOFF_DIR) $(SPARE_TOP_SIGNOFF_DIR)'

# With BANK_BUILD on the 1.4 bank, flow.mk holds the rules of the bank's stages for that folder too. The sub-makes
# therefore take the 1.4 layouts as old files (make -o), so that they run no rule for one, whichever make file holds it,
# and reach no stage of any release through them. Such a file never counts as newer than what is made from it, so
# spare-views clears its own copies when a layout changes.
SPARE_LAYOUTS = $(foreach folder,$(SPARE_BANK_BUILD) $(SPARE_TOP_BUILD),\
	$(foreach suffix,odb def v spef gds,$(folder)/6_final.$(suffix)))

# views.mk finds the bank's sign-off run as VIEW_SIGNOFF/bct_bank, so the 1.4 run is linked under that name in a
# folder of its own.
SPARE_VIEW_SIGNOFF = $(SPARE_DIR)/signoff
spare_signoff_link = mkdir -p $(SPARE_VIEW_SIGNOFF) && ln -sfn $(abspath $(SPARE_BANK_SIGNOFF_DIR)) \
	$(SPARE_VIEW_SIGNOFF)/bct_bank && echo "$(SPARE_VIEW_SIGNOFF)/bct_bank links to $(SPARE_BANK_SIGNOFF_DIR)"

# $(call spare_downstream,TARGET,SETTINGS,FIRST): the 1.2 target on the 1.4 layouts, after the commands FIRST, which
# end with &&. The output, headed by the 1.4 inputs, is kept in SPARE_LOGS, except in a dry run.
SPARE_RELEASE = 1.4
spare_header = echo "$(SPARE_RELEASE) bank $(SPARE_BANK_BUILD), its views $(SPARE_BANK_VIEWS) and sign-off run \
	$(SPARE_BANK_SIGNOFF_DIR); $(SPARE_RELEASE) top $(SPARE_TOP_BUILD) and sign-off run $(SPARE_TOP_SIGNOFF_DIR); \
	sources $(SPARE_SRC)"
spare_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))
spare_downstream = set -o pipefail; { $(spare_header) && $(3) \
	$(MAKE) --no-print-directory $(1) $(addprefix --assume-old=,$(SPARE_LAYOUTS)) $(SPARE_DOWNSTREAM) $(2); } 2>&1 \
	| tee $(if $(spare_dry_run),/dev/null,$(SPARE_LOGS)/$@.log)

.PHONY: spare-flat-timing spare-flat-timing-bad spare-budgets spare-own-checks spare-clock-groups spare-views spare-check-views-sdc \
	spare-model-vs-flat spare-inputs-bad

# FOUR-STATE RESET
# The ECO's reset bench, patched into a copy of the 1.4 runs' own, which is replaced only when its content changes.
# Where SPARE_RESET_X_PATCH is empty, the copy is the tree's bench as it stands.
SPARE_RESET_X_BENCH = $(SPARE_DIR)/tests/reset_x_tb.v
SPARE_RESET_X_PATCH = $(ECO_RESET_X_PATCH)

$(SPARE_RESET_X_BENCH): tests/checks/reset_x_tb.v $(SPARE_RESET_X_PATCH) FORCE
	@mkdir -p $(@D)
	@cp tests/checks/reset_x_tb.v $@.next $(if $(SPARE_RESET_X_PATCH),&& patch -s $@.next < $(SPARE_RESET_X_PATCH))
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# TIMING, BUDGETS AND OWN CHECKS
spare-flat-timing: $(SPARE_BANK_VIEW_FILES)
	@mkdir -p $(SPARE_LOGS)
	@$(call spare_sources,$(SPARE_SRC))
	@+$(call spare_downstream,top-flat-timing)

spare-flat-timing-bad: $(SPARE_BANK_VIEW_FILES)
	@mkdir -p $(SPARE_LOGS)
	@$(call spare_sources,$(SPARE_SRC))
	@+$(call spare_downstream,top-flat-timing-bad)

spare-budgets: $(SPARE_BANK_VIEW_FILES)
	@mkdir -p $(SPARE_LOGS)
	@$(call spare_sources,$(SPARE_SRC))
	@+$(call spare_downstream,budgets)

# The spare cell check joins the own checks where SPARE_OWN_CHECKS names it.
spare-own-checks: $(SPARE_BANK_VIEW_FILES) $(SPARE_RESET_X_BENCH)
	@mkdir -p $(SPARE_LOGS)
	@$(call spare_sources,$(SPARE_SRC))
	@+$(call spare_downstream,own-checks,$(if $(SPARE_OWN_CHECKS),OWN_CHECKS='$(OWN_CHECKS) $(SPARE_OWN_CHECKS)'))

spare-clock-groups: $(SPARE_BANK_VIEW_FILES)
	@mkdir -p $(SPARE_LOGS)
	@$(call spare_sources,$(SPARE_SRC))
	@+$(call spare_downstream,clock-groups)

# HAND-OFF VIEWS
# The hash of the layouts that the views read is kept beside them, and every file of the folder is made again when
# it changes.
SPARE_VIEW_LAYOUTS = $(SPARE_BANK_BUILD)/6_final.def $(SPARE_BANK_BUILD)/6_final.gds \
	$(foreach suffix,def v spef gds,$(SPARE_TOP_BUILD)/6_final.$(suffix))

spare-views: $(SPARE_BANK_VIEW_FILES)
	@mkdir -p $(SPARE_LOGS) $(SPARE_VIEWS)
	@$(call spare_sources,$(SPARE_SRC))
	@$(call spare_inputs,$(SPARE_VIEW_LAYOUTS) $(SPARE_TOP_BUILD)/6_final.odb)
	@sha256sum $(SPARE_VIEW_LAYOUTS) > $(SPARE_VIEWS)/layouts.next
	@cmp -s $(SPARE_VIEWS)/layouts.next $(SPARE_VIEWS)/layouts.sha256 || \
		find $(SPARE_VIEWS) -maxdepth 1 -type f ! -name layouts.next -delete
	@+$(call spare_downstream,views,,$(spare_signoff_link) &&)
	@mv $(SPARE_VIEWS)/layouts.next $(SPARE_VIEWS)/layouts.sha256

spare-check-views-sdc: $(SPARE_BANK_VIEW_FILES)
	@mkdir -p $(SPARE_LOGS)
	@$(call spare_sources,$(SPARE_SRC))
	@+$(call spare_downstream,check-views-sdc,,$(spare_signoff_link) &&)

spare-model-vs-flat: $(SPARE_BANK_VIEW_FILES)
	@mkdir -p $(SPARE_LOGS)
	@$(call spare_sources,$(SPARE_SRC))
	@+$(call spare_downstream,model-vs-flat)

# BAD INPUTS
# A missing layout file and a copy of the patched sources whose stamp differs from the checkout's must each stop the
# steps with a FAIL line.
SPARE_BAD = $(SPARE_DIR)/bad

spare-inputs-bad:
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)/src
	@sha256sum $(ECO_RTL_PATCH) > $(SPARE_BAD)/src/sources.stamp
	@touch $(SPARE_BAD)/src/patched
	@failed=0; \
	for case in layout sources; do \
		if [ $$case = layout ]; then \
			( $(call spare_inputs,$(SPARE_BAD)/6_final.def) ) > $(SPARE_BAD)/$$case.log 2>&1; \
		else \
			( $(call spare_sources,$(SPARE_BAD)/src) ) > $(SPARE_BAD)/$$case.log 2>&1; \
		fi; \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -q '^FAIL spare inputs' $(SPARE_BAD)/$$case.log; then \
			echo "caught $$case: $$(grep '^FAIL' $(SPARE_BAD)/$$case.log | head -n 1)"; \
		else \
			echo "MISSED $$case: exit $$status, see $(SPARE_BAD)/$$case.log"; failed=1; \
		fi; \
	done; \
	exit $$failed

# SIGN-OFF STEPS OF RELEASE 1.4
# Run by the full sign-off after the sign-off runs of the 1.4 bank and top, in this order. The 1.4 top's sign-off run
# reads the bank's views, so spare-bank-views is made before it, as bank-views is before the top's stages.
SPARE_SIGNOFF_STEPS := spare-flat-timing spare-budgets spare-own-checks spare-views spare-check-views-sdc \
	spare-model-vs-flat
