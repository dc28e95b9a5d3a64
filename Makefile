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

-include flow/ci.mk

# FULL SIGN-OFF
# Every level from its RTL to GDS, the bank first, then a whole sign-off run of each level one after the other (the
# top's levels check reads the bank's run), the flat timing across both levels, the partition budgets, the own checks
# and the hand-off views, which are then checked against sign-off and against flat timing. The ECO layout of release
# 1.3 follows, made from the routed top, with the same steps on it (ECO_SIGNOFF_STEPS in eco/checks.mk). Each later
# step runs even after a failure, and the last line counts them. Only the ECO's steps wait for its layout: when
# eco-gds fails they are counted as failed without being run, because they would read an older layout.
SIGNOFF_STEPS := signoff-run-bank signoff-run-top top-flat-timing budgets own-checks views check-views-sdc model-vs-flat

.PHONY: signoff signoff-run-bank signoff-run-top
signoff:
	$(MAKE) bank-gds bank-views
	$(MAKE) top-gds
	$(MAKE) bench
	@passed=0; failed=0; summary=""; layout=made; \
	for step in $(SIGNOFF_STEPS) eco-gds $(ECO_SIGNOFF_STEPS); do \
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
