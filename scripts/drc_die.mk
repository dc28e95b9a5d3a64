# DRC OF THE WHOLE DIE
# The flow's KLayout deck for ASAP7 on the whole GDS of both levels and of their bases, then a comparison of every
# rule's markers by place with the base. It stands beside sign-off's DRC check, which samples windows of the die.
# The GDS files are tested in the recipes, not named as prerequisites, so that no flow stage is started from here.
BUILD ?= build
DRC_DIE_DIR ?= $(BUILD)/drc_die
DRC_DIE_THREADS ?= 4
DRC_BANK_BASE_GDS ?= $(BUILD)/bct_bank/6_final.gds
DRC_TOP_BASE_GDS ?= $(BUILD)/bct_top_eco/6_final.gds
DRC_BANK_GDS ?= $(BUILD)/bct_bank_spare/6_final.gds
DRC_TOP_GDS ?= $(BUILD)/bct_top_spare/6_final.gds
DRC_DIE_TIMEOUT ?= 57600
DRC_DIE_MEMORY_GB ?= 36
DRC_DIE_TOLERANCE_NM ?= 5
DRC_DIE_KLAYOUT ?= klayout
DRC_DIE_PYTHON ?= $(or $(PYTHON_EXE),python3)

DRC_DIE_KIT := $(FLOW_HOME)/platforms/asap7
DRC_DIE_DECK := $(DRC_DIE_KIT)/drc/asap7.lydrc
DRC_DIE_CAUSES := scripts/drc_die_causes.toml
DRC_DIE_SCRIPTS := scripts/drc_die_macros.py scripts/drc_die_deck.py scripts/drc_die_run.drc
# The address space of a run is capped, so that a run that outgrows the machine fails by itself, not by the kernel
# stopping whichever process holds the most memory. The top's flat run holds about 20 GB at its peak.
DRC_DIE_RUN = prlimit --as=$$(($(DRC_DIE_MEMORY_GB) << 30)) $(DRC_DIE_PYTHON) scripts/drc_die_deck.py \
	--deck $(DRC_DIE_DECK) --runner scripts/drc_die_run.drc --klayout $(DRC_DIE_KLAYOUT) --timeout $(DRC_DIE_TIMEOUT)

.PHONY: drc-die drc-die-bank drc-die-top drc-die-bad drc-die-force

# RUN STAMPS
# A run's folder is named by the hash of its GDS content, the deck, the scripts and the kit's macro views, so a run
# redoes only when one of them changes, and a GDS of the same content reuses the earlier run wherever it lies.
# $(call drc_die_stamp,GDS,PARTITIONS)
define drc_die_stamp
	@test -f $(1) || { echo "FAIL drc-die: $(1) does not exist"; false; }
	@mkdir -p $(@D)
	@{ sha256sum < $(1); sha256sum $(DRC_DIE_DECK) $(DRC_DIE_SCRIPTS) $(wildcard $(DRC_DIE_KIT)/lef/fake*.lef); \
		echo '$(2)'; } | sha256sum | cut -c1-16 > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# The kit's macros go in as drawn from their LEF, and their abstracts alone are checked too, so that the comparison
# can set aside what an abstract breaks by itself. The run folder is linked under the run's name.
# $(call drc_die_deck_run,GDS,PARTITIONS)
define drc_die_deck_run
	@key=$$(cat $<); run=$(DRC_DIE_DIR)/runs/$$key; name=$(basename $@); \
	if [ "$$(cat $$run/die.run $$run/abstracts.run 2>/dev/null | grep -cx 'result: finished')" = 2 ]; then \
		echo "drc-die: $(notdir $(basename $@)) reuses $$run, run on the same content"; \
	else \
		rm -rf $$run; mkdir -p $$run; \
		echo "drc-die: $(notdir $(basename $@)), $(1) in $$run with $(DRC_DIE_THREADS) threads"; \
		$(DRC_DIE_PYTHON) scripts/drc_die_macros.py $(1) --kit $(DRC_DIE_KIT) $(foreach part,$(2),--partition $(part)) \
			--out $$run/die.gds --abstracts $$run/abstracts.gds --layout-json $$run/layout.json \
		&& $(DRC_DIE_RUN) --gds $$run/abstracts.gds --report $$run/abstracts.lyrdb --threads 1 \
		&& $(DRC_DIE_RUN) --gds $$run/die.gds --source $(1) --report $$run/die.lyrdb --threads $(DRC_DIE_THREADS) \
		|| exit 1; \
	fi; \
	ln -sfn runs/$$key $$name; cp $< $@
endef

$(DRC_DIE_DIR)/bank_base.stamp: drc-die-force
	$(call drc_die_stamp,$(DRC_BANK_BASE_GDS),)
$(DRC_DIE_DIR)/bank_base.done: $(DRC_DIE_DIR)/bank_base.stamp
	$(call drc_die_deck_run,$(DRC_BANK_BASE_GDS),)

$(DRC_DIE_DIR)/top_base.stamp: drc-die-force
	$(call drc_die_stamp,$(DRC_TOP_BASE_GDS),bct_bank)
$(DRC_DIE_DIR)/top_base.done: $(DRC_DIE_DIR)/top_base.stamp
	$(call drc_die_deck_run,$(DRC_TOP_BASE_GDS),bct_bank)

$(DRC_DIE_DIR)/bank.stamp: drc-die-force
	$(call drc_die_stamp,$(DRC_BANK_GDS),)
$(DRC_DIE_DIR)/bank.done: $(DRC_DIE_DIR)/bank.stamp
	$(call drc_die_deck_run,$(DRC_BANK_GDS),)

$(DRC_DIE_DIR)/top.stamp: drc-die-force
	$(call drc_die_stamp,$(DRC_TOP_GDS),bct_bank)
$(DRC_DIE_DIR)/top.done: $(DRC_DIE_DIR)/top.stamp
	$(call drc_die_deck_run,$(DRC_TOP_GDS),bct_bank)

# COMPARISON
# $(call drc_die_compare,LEVEL,RUN,BASE_RUN[,OPTIONS])
drc_die_compare = $(DRC_DIE_PYTHON) scripts/drc_die_compare.py --level $(1) --new $(DRC_DIE_DIR)/$(2) \
	--base $(DRC_DIE_DIR)/$(3) --causes $(DRC_DIE_CAUSES) --tolerance-nm $(DRC_DIE_TOLERANCE_NM) \
	--report $(DRC_DIE_DIR)/$(1)$(if $(4),_bad).txt --places $(DRC_DIE_DIR)/$(1)$(if $(4),_bad).places.txt $(4)

# The bank first, for its shorter run. The top's comparison runs even after the bank's failed.
drc-die:
	@failed=0; \
	for level in bank top; do $(MAKE) --no-print-directory drc-die-$$level || failed=1; done; \
	if [ $$failed -eq 0 ]; then echo "PASS drc-die"; else echo "FAIL drc-die"; fi; \
	[ $$failed -eq 0 ]

# Each level's pin shapes must lie on drawn metal, because the deck reads datatype 0 alone.
drc-die-bank: $(DRC_DIE_DIR)/bank_base.done $(DRC_DIE_DIR)/bank.done
	@failed=0; \
	$(DRC_DIE_PYTHON) scripts/drc_die_pins.py $(DRC_BANK_BASE_GDS) $(DRC_BANK_GDS) || failed=1; \
	$(call drc_die_compare,bct_bank,bank,bank_base) || failed=1; \
	exit $$failed

drc-die-top: $(DRC_DIE_DIR)/top_base.done $(DRC_DIE_DIR)/top.done
	@failed=0; \
	$(DRC_DIE_PYTHON) scripts/drc_die_pins.py $(DRC_TOP_BASE_GDS) $(DRC_TOP_GDS) || failed=1; \
	$(call drc_die_compare,bct_top,top,top_base) || failed=1; \
	exit $$failed

# BAD INPUT
# The bank's base with one M3 rectangle 10 nm from a wire, where no spare goes, and one M4 pin shape with no metal
# under it. The target passes only when the pin check fails on that pin and the comparison fails on new markers at
# the rectangle, each for that reason alone.
DRC_DIE_BAD_GDS = $(DRC_DIE_DIR)/bad/6_final.gds

$(DRC_DIE_DIR)/bank_bad.stamp: drc-die-force
	@test -f $(DRC_BANK_BASE_GDS) || { echo "FAIL drc-die-bad: $(DRC_BANK_BASE_GDS) does not exist"; false; }
	@mkdir -p $(dir $(DRC_DIE_BAD_GDS))
	$(DRC_DIE_PYTHON) scripts/drc_die_bad.py $(DRC_BANK_BASE_GDS) --out $(DRC_DIE_BAD_GDS) \
		--box-out $(DRC_DIE_DIR)/bad/expected.box
	$(call drc_die_stamp,$(DRC_DIE_BAD_GDS),)
$(DRC_DIE_DIR)/bank_bad.done: $(DRC_DIE_DIR)/bank_bad.stamp
	$(call drc_die_deck_run,$(DRC_DIE_BAD_GDS),)

drc-die-bad: $(DRC_DIE_DIR)/bank_base.done $(DRC_DIE_DIR)/bank_bad.done
	@failed=0; \
	if $(DRC_DIE_PYTHON) scripts/drc_die_pins.py $(DRC_DIE_BAD_GDS) > $(DRC_DIE_DIR)/bad/pins.log; then \
		echo "FAIL drc-die-bad: the pin check passed a pin shape with no metal under it"; failed=1; \
	elif [ "$$(grep -c '^FAIL' $(DRC_DIE_DIR)/bad/pins.log)" = 1 ] && grep -q '^FAIL.* 40/251 lie off' $(DRC_DIE_DIR)/bad/pins.log; then \
		grep '^FAIL' $(DRC_DIE_DIR)/bad/pins.log; echo "pass: the pin check fails on the bare pin alone"; \
	else \
		cat $(DRC_DIE_DIR)/bad/pins.log; echo "FAIL drc-die-bad: the pin check failed for another reason"; failed=1; \
	fi; \
	$(call drc_die_compare,bct_bank,bank_bad,bank_base,--expect-new-within $$(cat $(DRC_DIE_DIR)/bad/expected.box)) \
		|| failed=1; \
	if [ $$failed -eq 0 ]; then echo "PASS drc-die-bad"; else echo "FAIL drc-die-bad"; fi; \
	exit $$failed
