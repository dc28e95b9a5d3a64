# HAND-OFF STEPS OF THE SECOND FLOORPLAN
# The release 1.4 targets of spare/checks.mk run again with every setting that names a layout, a sign-off run or the
# sources pointed at the fp2 layouts with their spares and the copy of the tree's sources. The four-state reset bench
# is the tree's own, which holds the 1.3 patch. Outputs go under FP2_DIR and the fp2 bank's views.
FP2_BANK_SIGNOFF_DIR = $(BUILD)/signoff/bct_bank_fp2
FP2_TOP_SIGNOFF_DIR = $(BUILD)/signoff/bct_top_fp2

# The steps run beside a sign-off run, so every session is held to two threads.
FP2_CHECK_THREADS ?= 2

# The checks that read the top's constraints through ECO_SDC are given the copy of the tree's.
FP2_AS_SPARE = SPARE_LAYOUT_READ_ONLY=1 SPARE_RELEASE=1.7 SPARE_RESET_X_PATCH= SPARE_BANK_BUILD=$(FP2_BANK_SPARE_BUILD) \
	SPARE_TOP_BUILD=$(FP2_TOP_SPARE_BUILD) SPARE_BANK_SIGNOFF_DIR=$(FP2_BANK_SIGNOFF_DIR) \
	SPARE_TOP_SIGNOFF_DIR=$(FP2_TOP_SIGNOFF_DIR) SPARE_DIR=$(FP2_DIR) SPARE_SRC=$(STALL_SRC) \
	SPARE_SRC_FILES='$(STALL_SOURCES)' ECO_SDC=$(STALL_SRC)/constraints/bct_top.func.sdc \
	SPARE_OWN_CHECKS='$(SPARE_OWN_CHECKS) check-bank-gcells' CHECK_BANK_SPARES=spare/bct_bank_fp2.spares \
	CHECK_GCELL_DB=$(FP2_TOP_BUILD)/5_route.odb SPARE_CHECK_THREADS=$(FP2_CHECK_THREADS) \
	HANDOFF_THREADS=$(FP2_CHECK_THREADS) TOP_VIEW_THREADS=$(FP2_CHECK_THREADS) BANK_VIEW_THREADS=$(FP2_CHECK_THREADS)

fp2_as_spare = $(MAKE) --no-print-directory $(1) $(FP2_AS_SPARE)

# SIGN-OFF RUNS
# Whole runs with the release bars, so that one run of each level gives both its verdict and the release's.
FP2_SIGNOFF_ARGS ?= --release

.PHONY: signoff-run-bank-fp2 signoff-run-top-fp2
signoff-run-bank-fp2:
	$(SIGNOFF) run signoff/bct_bank_fp2.toml $(FP2_SIGNOFF_ARGS) --out $(FP2_BANK_SIGNOFF_DIR)

signoff-run-top-fp2:
	$(SIGNOFF) run signoff/bct_top_fp2.toml $(FP2_SIGNOFF_ARGS) --out $(FP2_TOP_SIGNOFF_DIR)

# TIMING, BUDGETS, OWN CHECKS AND VIEWS
# The own checks add the spare check (no spare used) and the bank pins' gcells on the top's global route.
.PHONY: fp2-flat-timing fp2-flat-timing-bad fp2-budgets fp2-own-checks fp2-views fp2-check-views-sdc fp2-model-vs-flat

fp2-flat-timing fp2-flat-timing-bad fp2-budgets fp2-own-checks fp2-views fp2-check-views-sdc fp2-model-vs-flat:
	@mkdir -p $(FP2_DIR)/logs
	@+$(call fp2_as_spare,$(patsubst fp2-%,spare-%,$@))

# MSHR STALL RUN
# The MSHR stall run with the fp2 bank's final netlist in each bank position.
.PHONY: fp2-stall-gates
fp2-stall-gates:
	@+$(MAKE) --no-print-directory stall-gates STALL_BANK_NETLIST=$(FP2_BANK_SPARE_BUILD)/6_final.v \
	  STALL_GATES_DIR=$(FP2_DIR)/stall_gates STALL_SIM_THREADS=$(FP2_CHECK_THREADS)

# SIGN-OFF STEPS OF RELEASE 1.7
# In this order, after the sign-off runs of both fp2 levels, the bank first.
FP2_SIGNOFF_STEPS := signoff-run-bank-fp2 signoff-run-top-fp2 fp2-flat-timing fp2-flat-timing-bad fp2-budgets \
	fp2-own-checks fp2-views fp2-check-views-sdc fp2-model-vs-flat fp2-stall-gates

# WHOLE-DIE DRC
# Both fp2 levels through the tiles of drc_die.mk, in a folder of their own, with every marker classed as for
# release 1.5. The top's banks are drawn from the fp2 bank's abstract. The spare plans of the fp2 bank hold the same
# masters as those of the first floorplan, which the masters' run reads. The causes are those of release 1.5 with
# places in the fp2 layouts, since the wider bank moves most markers.
FP2_DRC_CAUSES := scripts/drc_die_causes_fp2.toml
FP2_DRC_DIE = DRC_DIE_DIR=$(FP2_DIR)/drc_die DRC_BANK_GDS=$(FP2_BANK_SPARE_BUILD)/6_final.gds \
	DRC_TOP_GDS=$(FP2_TOP_SPARE_BUILD)/6_final.gds DRC_BANK_LEF=$(FP2_BANK_SPARE_BUILD)/views/bct_bank.lef \
	DRC_BANK_METAL_GDS= DRC_DIE_JOBS=$(FP2_DRC_DIE_JOBS) DRC_DIE_CAUSES=$(FP2_DRC_CAUSES)

# DRC_DIE_JOBS given on the command line is kept, since the sub-make's own setting would override it.
FP2_DRC_DIE_JOBS = $(if $(filter command line,$(origin DRC_DIE_JOBS)),$(DRC_DIE_JOBS),$(FP2_CHECK_THREADS))

.PHONY: fp2-drc-die-class-bank fp2-drc-die-class-top
fp2-drc-die-class-bank fp2-drc-die-class-top:
	@+$(MAKE) --no-print-directory $(patsubst fp2-%,%,$@) $(FP2_DRC_DIE)

# RELEASE 1.5.1 LEVELS
# The 1.5.1 bank and top, run whole the same way in a folder of their own and classed with the release's causes.
# The top's banks are drawn from the 1.5.1 bank's abstract.
FP2_DRC_BASE_DIR = $(FP2_DIR)/drc_die_base
FP2_DRC_BASE = DRC_DIE_DIR=$(FP2_DRC_BASE_DIR) DRC_BANK_GDS=$(DRC_BANK_METAL_GDS) DRC_TOP_GDS=$(DRC_TOP_METAL_GDS) \
	DRC_BANK_LEF=$(DRC_BANK_METAL_LEF) DRC_BANK_METAL_GDS= DRC_DIE_JOBS=$(FP2_DRC_DIE_JOBS)

.PHONY: fp2-drc-die-base-bank fp2-drc-die-base-top
fp2-drc-die-base-bank fp2-drc-die-base-top:
	@+$(MAKE) --no-print-directory $(patsubst fp2-drc-die-base-%,drc-die-class-%,$@) $(FP2_DRC_BASE)

# RULE COUNTS AGAINST 1.5.1
# Each fp2 level's markers by rule and class beside the 1.5.1 level's. The classes run again on the four finished
# runs, which this target never starts. It fails on a missing run, a GDS changed since its run, a marker without class
# and cause, a rule without a place in the level, and a rule whose count outside the library class rises without a
# cause of that rise in FP2_DRC_CAUSES.
FP2_DRC_COMPARE_DIR = $(FP2_DIR)/drc_compare

# $(call fp2_drc_classes,RUN FOLDER,LEVEL,CAUSES,OUT[,MASTERS FOLDER])
fp2_drc_classes = rm -f $(4).txt $(4).places.txt; \
	$(DRC_DIE_PYTHON) scripts/drc_die_classes.py --level $(2) --run $(1) --masters $(or $(5),$(dir $(1))masters)/masters.json \
		--causes $(3) --tolerance-nm $(DRC_DIE_TOLERANCE_NM) --report $(4).txt --places $(4).places.txt > $(4).log 2>&1 \
		|| tail -n 3 $(4).log

# $(call fp2_drc_rule_counts,LEVEL,FP2 CLASSES,BASE CLASSES,FP2 RUN,REPORT)
fp2_drc_rule_counts = $(DRC_DIE_PYTHON) scripts/drc_die_rule_counts.py --level bct_$(1) \
	--run $(4) --classes $(2).txt --places $(2).places.txt \
	--base-run $(FP2_DRC_BASE_DIR)/$(1) --base-classes $(3).txt --base-places $(3).places.txt \
	--causes $(FP2_DRC_CAUSES) --label fp2 --base-label 1.5.1 --report $(5)

# FP2_DRC_LEVELS may name one level, to compare it while the other level's runs have not ended.
FP2_DRC_LEVELS ?= bank top

.PHONY: fp2-drc-compare fp2-drc-compare-bad
fp2-drc-compare:
	@mkdir -p $(FP2_DRC_COMPARE_DIR)
	@failed=0; \
	for level in $(FP2_DRC_LEVELS); do \
		$(call fp2_drc_classes,$(FP2_DIR)/drc_die/$$level,bct_$$level,$(FP2_DRC_CAUSES),$(FP2_DRC_COMPARE_DIR)/$$level.fp2); \
		$(call fp2_drc_classes,$(FP2_DRC_BASE_DIR)/$$level,bct_$$level,$(DRC_DIE_CAUSES),$(FP2_DRC_COMPARE_DIR)/$$level.base); \
		$(call fp2_drc_rule_counts,$$level,$(FP2_DRC_COMPARE_DIR)/$$level.fp2,$(FP2_DRC_COMPARE_DIR)/$$level.base,\
			$(FP2_DIR)/drc_die/$$level,$(FP2_DRC_COMPARE_DIR)/$$level.txt) || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS fp2-drc-compare ($(FP2_DRC_LEVELS))"; \
	else echo "FAIL fp2-drc-compare ($(FP2_DRC_LEVELS))"; fi; \
	[ $$failed -eq 0 ]

# The bad input: a copy of the fp2 bank's run in which the first rule outside the library class that does not rise
# fires once more than in the 1.5.1 bank. The comparison must fail on that rise alone.
FP2_DRC_BAD_DIR = $(FP2_DRC_COMPARE_DIR)/bad

fp2-drc-compare-bad:
	@rm -rf $(FP2_DRC_BAD_DIR) && mkdir -p $(FP2_DRC_BAD_DIR)
	@$(call fp2_drc_classes,$(FP2_DIR)/drc_die/bank,bct_bank,$(FP2_DRC_CAUSES),$(FP2_DRC_BAD_DIR)/bank.fp2)
	@$(call fp2_drc_classes,$(FP2_DRC_BASE_DIR)/bank,bct_bank,$(DRC_DIE_CAUSES),$(FP2_DRC_BAD_DIR)/bank.base)
	@$(DRC_DIE_PYTHON) scripts/drc_die_raise.py --level bct_bank --run $(FP2_DIR)/drc_die/bank \
		--places $(FP2_DRC_BAD_DIR)/bank.fp2.places.txt --base-places $(FP2_DRC_BAD_DIR)/bank.base.places.txt \
		--causes $(FP2_DRC_CAUSES) --out $(FP2_DRC_BAD_DIR)/run/bank > $(FP2_DRC_BAD_DIR)/raise.txt
	@head -n 1 $(FP2_DRC_BAD_DIR)/raise.txt
	@$(call fp2_drc_classes,$(FP2_DRC_BAD_DIR)/run/bank,bct_bank,$(FP2_DRC_CAUSES),$(FP2_DRC_BAD_DIR)/bank.raised,\
		$(FP2_DIR)/drc_die/masters)
	@read word rule before after < <(tail -n 1 $(FP2_DRC_BAD_DIR)/raise.txt); \
	expected="^  FAIL $$rule rises from $$before to $$after outside the library class and .* names no cause"; \
	if $(call fp2_drc_rule_counts,bank,$(FP2_DRC_BAD_DIR)/bank.raised,$(FP2_DRC_BAD_DIR)/bank.base,$(FP2_DRC_BAD_DIR)/run/bank,$(FP2_DRC_BAD_DIR)/bank.txt) \
		> $(FP2_DRC_BAD_DIR)/compare.log; then \
		echo "FAIL fp2-drc-compare-bad: the comparison passed $$rule raised with no cause"; exit 1; \
	elif [ "$$(grep -c '^  FAIL' $(FP2_DRC_BAD_DIR)/bank.txt)" = 1 ] && grep -q "$$expected" $(FP2_DRC_BAD_DIR)/bank.txt; then \
		grep '^  FAIL' $(FP2_DRC_BAD_DIR)/bank.txt; echo "PASS fp2-drc-compare-bad"; \
	else \
		cat $(FP2_DRC_BAD_DIR)/compare.log; echo "FAIL fp2-drc-compare-bad: the comparison failed for another reason"; \
		exit 1; \
	fi
