# Strathspey-BCT build
#   make bench      testbench runs on the RTL
#   make model      protocol models (outside CI)
#   make place      both levels through placement
#   make ci         what CI runs on every landing
#   make signoff    both levels from a clean checkout to GDS, then sign-off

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
# Release 1.7: both levels laid out from the tree's sources in the second floorplan with their spares (make fp2),
# beside the release 1.6 layouts, built by the make of the commit that release 1.6 marks, which are the frozen starts
# of both levels. The steps follow: the starts and the new layouts equal to the released DEFs, a whole sign-off run of
# each level, the bank first (the top's levels check reads the bank's run), and the hand-off steps (FP2_SIGNOFF_STEPS
# in flow/fp2_checks.mk). Each step runs even after a failure, and the last line counts them. The sign-offs of the
# earlier releases read the 1.2 sources with the patches in eco/ and run at the commit that release 1.6 marks. The
# DRC of the whole die runs apart, in tiles, once the GDS files exist.
SIGNOFF_STEPS := fp2-start-identical fp2-identical $(FP2_SIGNOFF_STEPS)

.PHONY: signoff signoff-run-bank signoff-run-top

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

# The starts are built in the background, with their own log, while the new layouts are made.
signoff:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory fp2-start > $(BUILD)/fp2-start.log 2>&1 & start=$$!; \
	$(MAKE) fp2; built=$$?; \
	wait $$start; started=$$?; \
	tail -n 3 $(BUILD)/fp2-start.log; \
	echo "layouts: exit $$built; release 1.6 starts: exit $$started, see $(BUILD)/fp2-start.log"; \
	[ $$built -eq 0 ]
	$(call signoff_steps,$(SIGNOFF_STEPS))

signoff-run-bank:
	$(SIGNOFF) run signoff/bct_bank.toml --out $(BUILD)/signoff/bct_bank

signoff-run-top:
	$(SIGNOFF) run signoff/bct_top.toml --out $(BUILD)/signoff/bct_top
