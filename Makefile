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
-include scripts/checks.mk
-include scripts/handoff.mk
-include model/model.mk
-include flow/views.mk

-include flow/ci.mk

# FULL SIGN-OFF
# Every level from its RTL to GDS, the bank first, then a whole sign-off run of each level one after the other
# (the top's levels check reads the bank's run), the flat timing across both levels and the own checks.
.PHONY: signoff
signoff:
	$(MAKE) bank-gds bank-views
	$(MAKE) top-gds
	$(MAKE) bench
	$(SIGNOFF) run signoff/bct_bank.toml --out $(BUILD)/signoff/bct_bank
	$(SIGNOFF) run signoff/bct_top.toml --out $(BUILD)/signoff/bct_top
	$(MAKE) top-flat-timing
	$(MAKE) own-checks
