# CHECKS AND VIEWS OF THE ECO LAYOUT
# The release 1.2 targets, run again with their inputs pointed at the ECO's final layout, the patched sources and the
# ECO's own sign-off run. Every output goes under ECO_BUILD or $(BUILD)/eco, never into the 1.2 folders. Because
# TOP_FINAL names the ECO folder in these runs, eco.mk leaves out the rules of its final files there, so the targets
# read the layout as it stands and can start none of the ECO's stages or the 1.2 stages under them.
ECO_SIGNOFF_DIR = $(BUILD)/signoff/bct_top_eco
ECO_VIEWS = $(BUILD)/eco/views
ECO_CHECKS = $(BUILD)/eco/checks
ECO_BENCH_DIR = $(BUILD)/eco/tb
ECO_RESET_X_BENCH = $(ECO_SRC)/tests/checks/reset_x_tb.v

# The budget table in the integration document stays that of the 1.2 layout, so the ECO's budgets write their
# report only.
ECO_DOWNSTREAM = TOP_FINAL=$(ECO_BUILD) TOP_FINAL_CONSTRAINTS=$(ECO_SRC)/constraints TOP_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
	TOP_FLAT_REPORTS=$(ECO_REPORTS)/flat TOP_FLAT_LOGS=$(ECO_LOGS) \
	VIEWS=$(ECO_VIEWS) HANDOFF_DIR=$(BUILD)/eco/handoff BUDGET_DOC= \
	CHECK_DIR=$(ECO_CHECKS) CHECK_PINS_DIR=$(ECO_CHECKS)/pins CHECK_TOP_DEF=$(ECO_BUILD)/6_final.def \
	CHECK_TOP_SPEF=$(ECO_BUILD)/6_final.spef CHECK_TOP_SDC=$(ECO_SDC) CHECK_RTL=$(ECO_SRC)/rtl \
	CHECK_RESET_X_BENCH=$(ECO_RESET_X_BENCH) \
	CHECK_LATENCY_LOG='$(ECO_SIGNOFF_DIR)/gatesim/final/run.test=latency.seed1.log' CHECK_IR_LEVELS='$(BUILD)/signoff/bct_bank $(ECO_SIGNOFF_DIR)'

eco_downstream = $(MAKE) --no-print-directory $(1) $(ECO_DOWNSTREAM)

.PHONY: signoff-run-eco eco-bench eco-reset-x-bad eco-reset-x-bad-run eco-flat-timing eco-budgets eco-own-checks eco-views eco-check-views-sdc \
	eco-model-vs-flat eco-clock-groups

signoff-run-eco:
	$(SIGNOFF) run signoff/bct_top_eco.toml --out $(ECO_SIGNOFF_DIR)

# The patched bench's own runs (eco-bench) are in eco/bench.mk. The hit latency check reads the latency run of the
# sign-off's simulation of the ECO's final netlist, so that the figure is the layout's.

# TIMING, BUDGETS AND OWN CHECKS
eco-flat-timing:
	@$(call eco_downstream,top-flat-timing)

eco-budgets:
	@$(call eco_downstream,budgets)

eco-own-checks: $(ECO_SRC)/patched $(ECO_RESET_X_BENCH)
	@$(call eco_downstream,own-checks)

eco-clock-groups:
	@$(call eco_downstream,clock-groups)

# FOUR-STATE RESET
# The FLUSH now carries the flush tag, which only both resets together clear, so the reset check's bench also samples
# every backend message whole. The patch is applied to a copy, and the copy is replaced only when its content changes.
ECO_RESET_X_PATCH := eco/reset_x.patch

$(ECO_RESET_X_BENCH): tests/checks/reset_x_tb.v $(ECO_RESET_X_PATCH) FORCE
	@mkdir -p $(@D)
	@cp tests/checks/reset_x_tb.v $@.next && patch -s $@.next < $(ECO_RESET_X_PATCH)
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# A copy of the patched RTL whose flush tag is never cleared must fail the check, on the tag bits of its FLUSH.
ECO_RESET_X_BAD = $(ECO_CHECKS)/bad/rtl

eco-reset-x-bad: $(ECO_SRC)/patched $(ECO_RESET_X_BENCH)
	@rm -rf $(ECO_RESET_X_BAD) && mkdir -p $(dir $(ECO_RESET_X_BAD))
	@cp -r $(ECO_SRC)/rtl $(ECO_RESET_X_BAD)
	@sed -i 's/^\( *assign tag_reset_n = \).*;/\11'"'"'b1;/' $(ECO_RESET_X_BAD)/bct_top.v
	@! cmp -s $(ECO_SRC)/rtl/bct_top.v $(ECO_RESET_X_BAD)/bct_top.v || \
		{ echo "FAIL reset x bad input: tag_reset_n not found in $(ECO_SRC)/rtl/bct_top.v"; exit 1; }
	@$(MAKE) --no-print-directory eco-reset-x-bad-run CHECK_DIR=$(ECO_CHECKS) CHECK_RTL=$(ECO_RESET_X_BAD) \
		CHECK_RESET_X_BENCH=$(ECO_RESET_X_BENCH)

eco-reset-x-bad-run:
	@mkdir -p $(CHECK_BAD)
	@$(call check_bad,reset_x_tag,$(call reset_x,reset_x_tag,))

# HAND-OFF VIEWS
eco-views:
	@$(call eco_downstream,views)

eco-check-views-sdc:
	@$(call eco_downstream,check-views-sdc)

eco-model-vs-flat:
	@$(call eco_downstream,model-vs-flat)

# SIGN-OFF STEPS OF THE ECO
# Run by the full sign-off after the 1.2 steps and the ECO's layout, in this order.
ECO_SIGNOFF_STEPS := signoff-run-eco eco-flat-timing eco-budgets eco-own-checks eco-views eco-check-views-sdc \
	eco-model-vs-flat
