# HAND-OFF STEPS OF THE SECOND FLOORPLAN
# The release 1.4 targets of spare/checks.mk run again with every setting that names a layout, a sign-off run or the
# sources pointed at the fp2 layouts with their spares and the patched sources of release 1.5, as the 1.5 steps do.
# Outputs go under FP2_DIR and the fp2 bank's views.
FP2_BANK_SIGNOFF_DIR = $(BUILD)/signoff/bct_bank_fp2
FP2_TOP_SIGNOFF_DIR = $(BUILD)/signoff/bct_top_fp2

# The steps run beside a sign-off run, so every session is held to two threads.
FP2_CHECK_THREADS ?= 2

# The fp2 build holds no copy of the 1.3 sources, so the checks that read the top's constraints through ECO_SDC are
# given the 1.5 copy, which the 1.5 patch leaves as the 1.3 patch made it.
FP2_AS_SPARE = SPARE_LAYOUT_READ_ONLY=1 SPARE_RELEASE=1.6 SPARE_BANK_BUILD=$(FP2_BANK_SPARE_BUILD) \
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
.PHONY: fp2-flat-timing fp2-budgets fp2-own-checks fp2-views fp2-check-views-sdc fp2-model-vs-flat

fp2-flat-timing fp2-budgets fp2-own-checks fp2-views fp2-check-views-sdc fp2-model-vs-flat:
	@mkdir -p $(FP2_DIR)/logs
	@+$(call fp2_as_spare,$(patsubst fp2-%,spare-%,$@))

# MSHR STALL RUN
# The stall run of release 1.5 with the fp2 bank's final netlist in each bank position.
.PHONY: fp2-stall-gates
fp2-stall-gates:
	@+$(MAKE) --no-print-directory stall-gates STALL_BANK_NETLIST=$(FP2_BANK_SPARE_BUILD)/6_final.v \
	  STALL_GATES_DIR=$(FP2_DIR)/stall_gates STALL_SIM_THREADS=$(FP2_CHECK_THREADS)

# SIGN-OFF STEPS OF RELEASE 1.6
# In this order, after the sign-off runs of both fp2 levels, the bank first.
FP2_SIGNOFF_STEPS := signoff-run-bank-fp2 signoff-run-top-fp2 fp2-flat-timing fp2-budgets fp2-own-checks fp2-views \
	fp2-check-views-sdc fp2-model-vs-flat fp2-stall-gates

# WHOLE-DIE DRC
# Both fp2 levels through the tiles of drc_die.mk, in a folder of their own, with every marker classed as for
# release 1.5. The top's banks are drawn from the fp2 bank's abstract. The spare plans of the fp2 bank hold the same
# masters as those of the first floorplan, which the masters' run reads.
FP2_DRC_DIE = DRC_DIE_DIR=$(FP2_DIR)/drc_die DRC_BANK_GDS=$(FP2_BANK_SPARE_BUILD)/6_final.gds \
	DRC_TOP_GDS=$(FP2_TOP_SPARE_BUILD)/6_final.gds DRC_BANK_LEF=$(FP2_BANK_SPARE_BUILD)/views/bct_bank.lef \
	DRC_BANK_METAL_GDS= DRC_DIE_JOBS=$(FP2_CHECK_THREADS)

.PHONY: fp2-drc-die-class-bank fp2-drc-die-class-top
fp2-drc-die-class-bank fp2-drc-die-class-top:
	@+$(MAKE) --no-print-directory $(patsubst fp2-%,%,$@) $(FP2_DRC_DIE)
