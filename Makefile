# Strathspey-BCT build
#   make bench      testbench runs on the RTL
#   make model      protocol models (outside CI)
#   make place      both levels through placement
#   make ci         what CI runs on every landing
#   make signoff    every level from a clean checkout to GDS, then sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci
BUILD ?= build

include tools/tools.mk
-include flow/flow.mk
-include tb/tb.mk
-include tests/queue/queue.mk
-include tests/formal/formal.mk
-include tests/formal/fill_queue.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/drc_die.mk
-include model/model.mk
-include flow/views.mk
-include eco/eco.mk
-include eco/model.mk
-include eco/stall.mk
-include eco/metal.mk
-include spare/spare.mk
-include flow/fp2.mk

-include flow/ci.mk

# FULL SIGN-OFF
# Release 1.6, the second floorplan. The 1.5.1 layouts are built first, as at release 1.5.1, because they are the
# frozen starts of both fp2 levels. Both fp2 levels are then laid out from the 1.5 sources (make fp2). The steps
# follow: the starts and the fp2 layouts equal to the released DEFs, a whole sign-off run of each fp2 level, the bank
# first (the top's levels check reads the bank's run), and the hand-off steps of the fp2 layouts (FP2_SIGNOFF_STEPS in
# flow/fp2_checks.mk). Each step runs even after a failure, and the last line counts them. signoff-1.5.1, signoff-1.4
# and signoff-1.3 are the earlier releases' sign-offs, which still run. The DRC of the whole die runs apart, in tiles,
# once the GDS files exist.
SIGNOFF_STEPS := metal-bases-identical fp2-identical $(FP2_SIGNOFF_STEPS)

.PHONY: signoff signoff-1.5.1 signoff-1.4 signoff-1.3 signoff-run-bank signoff-run-top signoff-starts

# The 1.5.1 layouts and the five bases they come from.
signoff-starts:
	$(MAKE) bank-gds bank-views
	$(MAKE) top-gds
	$(MAKE) eco-gds
	$(MAKE) spare-bank-gds spare-bank-views
	$(MAKE) spare-top-gds
	$(MAKE) metal-gds metal-bank-views
	$(MAKE) metal-top-gds

# $(call signoff_steps,STEPS)
define signoff_steps
	@passed=0; failed=0; summary=""; \
	for step in $(1); do \
		echo "=== $$step"; \
		$(MAKE) --no-print-directory $$step; result=$$?; \
		if [ $$result -eq 0 ]; then \
			passed=$$((passed + 1)); summary="$$summary\n  pass $$step"; \
		else \
			failed=$$((failed + 1)); summary="$$summary\n  FAIL $$step"; \
		fi; \
	done; \
	echo -e "=== summary$$summary"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# The starts are built without the metal-only stage's own proof of the edited netlist, a check of release 1.5.1 that
# make signoff-1.5.1 still runs; fp2-identical then checks every start's DEF against the released one.
signoff:
	$(MAKE) signoff-starts METAL_EDIT_PROOF=
	$(MAKE) fp2
	$(call signoff_steps,$(SIGNOFF_STEPS))

# RELEASE 1.5.1 SIGN-OFF
# The five bases from the tree, the 1.5.1 bank made by the metal-only stage from the routed 1.4 bank, and the 1.5.1
# top, the 1.4 top unchanged, with the 1.5.1 bank's GDS and views. The 1.5 bank is rebuilt in a folder of its own (its
# DEF must be the released one), then a whole sign-off run of each 1.5.1 level, the bank first, the downstream steps
# of the 1.5.1 layouts (METAL_SIGNOFF_STEPS in eco/metal_checks.mk) and the MSHR stall run on the final netlists.
SIGNOFF_1_5_1_STEPS := metal-bases-identical metal-1.5 signoff-run-bank-metal signoff-run-top-metal \
	$(METAL_SIGNOFF_STEPS) stall-gates stall-gates-base

signoff-1.5.1: signoff-starts
	$(call signoff_steps,$(SIGNOFF_1_5_1_STEPS))

# RELEASE 1.4 SIGN-OFF
SIGNOFF_1_4_STEPS := bases-identical signoff-run-bank-spare signoff-run-top-spare $(SPARE_SIGNOFF_STEPS)

signoff-1.4:
	$(MAKE) bank-gds bank-views
	$(MAKE) top-gds
	$(MAKE) eco-gds
	$(MAKE) spare-bank-gds spare-bank-views
	$(MAKE) spare-top-gds
	$(call signoff_steps,$(SIGNOFF_1_4_STEPS))

# RELEASE 1.3 SIGN-OFF
# Every level from its RTL to GDS, the bank first, then a whole sign-off run of each level one after the other (the
# top's levels check reads the bank's run), the flat timing across both levels, the partition budgets, the own checks
# and the hand-off views, which are then checked against sign-off and against flat timing. The ECO layout of release
# 1.3 follows, made from the routed top, with the same steps on it (ECO_SIGNOFF_STEPS in eco/checks.mk). Each later
# step runs even after a failure, and the last line counts them. Only the ECO's steps wait for its layout: when
# eco-gds fails they are counted as failed without being run, because they would read an older layout.
SIGNOFF_1_3_STEPS := signoff-run-bank signoff-run-top top-flat-timing budgets own-checks views check-views-sdc model-vs-flat

signoff-1.3:
	$(MAKE) bank-gds bank-views
	$(MAKE) top-gds
	$(MAKE) bench
	@passed=0; failed=0; summary=""; layout=made; \
	for step in $(SIGNOFF_1_3_STEPS) eco-gds $(ECO_SIGNOFF_STEPS); do \
		echo "=== $$step"; \
		if [ $$layout = missing ]; then \
			echo "not run: no ECO layout"; result=1; \
		else \
			$(MAKE) --no-print-directory $$step; result=$$?; \
		fi; \
		[ $$step != eco-gds ] || [ $$result -eq 0 ] || layout=missing; \
		if [ $$result -eq 0 ]; then \
			passed=$$((passed + 1)); summary="$$summary\n  pass $$step"; \
		else \
			failed=$$((failed + 1)); summary="$$summary\n  FAIL $$step"; \
		fi; \
	done; \
	echo -e "=== summary$$summary"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run-bank:
	$(SIGNOFF) run signoff/bct_bank.toml --out $(BUILD)/signoff/bct_bank

signoff-run-top:
	$(SIGNOFF) run signoff/bct_top.toml --out $(BUILD)/signoff/bct_top
