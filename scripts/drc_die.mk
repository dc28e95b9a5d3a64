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
DRC_BANK_BASE_LEF ?= $(BUILD)/bct_bank/views/bct_bank.lef
DRC_BANK_LEF ?= $(BUILD)/bct_bank_spare/views/bct_bank.lef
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
# $(call drc_die_stamp,GDS,PARTITIONS[,ABSTRACT LEF])
define drc_die_stamp
	@test -f $(1) || { echo "FAIL drc-die: $(1) does not exist"; false; }
	$(if $(3),@test -f $(3) || { echo "FAIL drc-die: $(3) does not exist"; false; })
	@mkdir -p $(@D)
	@{ sha256sum < $(1); sha256sum $(DRC_DIE_DECK) $(DRC_DIE_SCRIPTS) $(wildcard $(DRC_DIE_KIT)/lef/fake*.lef); \
		$(if $(3),sha256sum < $(3); sha256sum scripts/drc_die_abstract.py;) echo '$(2)'; } | sha256sum | cut -c1-16 > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# The kit's macros go in as drawn from their LEF, and their abstracts alone are checked too, so that the comparison
# can set aside what an abstract breaks by itself. The run folder is linked under the run's name.
# The banks of the top are drawn from their LEF abstract, because each bank's layout has its own whole-die run, and
# the top's run with the banks' layouts in it did not end in the time that a release run has.
# $(call drc_die_deck_run,GDS,PARTITIONS[,ABSTRACT LEF])
define drc_die_deck_run
	@key=$$(cat $<); run=$(DRC_DIE_DIR)/runs/$$key; name=$(basename $@); \
	if [ "$$(cat $$run/die.run $$run/abstracts.run 2>/dev/null | grep -cx 'result: finished')" = 2 ]; then \
		echo "drc-die: $(notdir $(basename $@)) reuses $$run, run on the same content"; \
	else \
		rm -rf $$run; mkdir -p $$run; \
		echo "drc-die: $(notdir $(basename $@)), $(1) in $$run with $(DRC_DIE_THREADS) threads"; \
		$(DRC_DIE_PYTHON) scripts/drc_die_macros.py $(1) --kit $(DRC_DIE_KIT) $(foreach part,$(2),--partition $(part)) \
			--out $$run/die.gds --abstracts $$run/abstracts.gds --layout-json $$run/layout.json \
		$(if $(3),&& $(DRC_DIE_PYTHON) scripts/drc_die_abstract.py $$run/die.gds --kit $(DRC_DIE_KIT) \
			--partition $(2)=$(3) --layout-json $$run/layout.json) \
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
	$(call drc_die_stamp,$(DRC_TOP_BASE_GDS),bct_bank,$(DRC_BANK_BASE_LEF))
$(DRC_DIE_DIR)/top_base.done: $(DRC_DIE_DIR)/top_base.stamp
	$(call drc_die_deck_run,$(DRC_TOP_BASE_GDS),bct_bank,$(DRC_BANK_BASE_LEF))

$(DRC_DIE_DIR)/bank.stamp: drc-die-force
	$(call drc_die_stamp,$(DRC_BANK_GDS),)
$(DRC_DIE_DIR)/bank.done: $(DRC_DIE_DIR)/bank.stamp
	$(call drc_die_deck_run,$(DRC_BANK_GDS),)

$(DRC_DIE_DIR)/top.stamp: drc-die-force
	$(call drc_die_stamp,$(DRC_TOP_GDS),bct_bank,$(DRC_BANK_LEF))
$(DRC_DIE_DIR)/top.done: $(DRC_DIE_DIR)/top.stamp
	$(call drc_die_deck_run,$(DRC_TOP_GDS),bct_bank,$(DRC_BANK_LEF))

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

# CHANGED WINDOWS
# The deck on every window where a 1.4 layout differs from its base, in both, with the markers compared by rule and
# place there. It ends in minutes where the whole-die runs take hours, and stands in for their comparison while those
# have not ended. The windows come from the DEFs, which sign-off holds equal to the GDS.
DRC_WINDOWS_DIR ?= $(DRC_DIE_DIR)/windows
DRC_WINDOWS_JOBS ?= 6
DRC_BANK_BASE_DEF ?= $(BUILD)/bct_bank/6_final.def
DRC_TOP_BASE_DEF ?= $(BUILD)/bct_top_eco/6_final.def
DRC_BANK_DEF ?= $(BUILD)/bct_bank_spare/6_final.def
DRC_TOP_DEF ?= $(BUILD)/bct_top_spare/6_final.def
DRC_CELL_LEF = $(foreach vt,R L SL,$(DRC_DIE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(call drc_windows_die,GDS,OUT,PARTITIONS[,ABSTRACT LEF])
drc_windows_die = $(DRC_DIE_PYTHON) scripts/drc_die_macros.py $(1) --kit $(DRC_DIE_KIT) \
	$(foreach part,$(3),--partition $(part)) --out $(2).gds --abstracts $(2).abstracts.gds --layout-json $(2).json \
	$(if $(4),&& $(DRC_DIE_PYTHON) scripts/drc_die_abstract.py $(2).gds --kit $(DRC_DIE_KIT) --partition $(3)=$(4) \
		--layout-json $(2).json)

# $(call drc_windows,LEVEL,BASE DEF,DEF,BASE DIE,DIE,LEFS)
drc_windows = $(DRC_DIE_PYTHON) scripts/drc_die_windows.py --level $(1) --base-def $(2) --new-def $(3) \
	--base-gds $(4).gds --new-gds $(5).gds $(foreach lef,$(DRC_CELL_LEF) $(6),--lef $(lef)) --deck $(DRC_DIE_DECK) \
	--runner scripts/drc_die_run.drc --klayout $(DRC_DIE_KLAYOUT) --jobs $(DRC_WINDOWS_JOBS) \
	--tolerance-nm $(DRC_DIE_TOLERANCE_NM) --out $(DRC_WINDOWS_DIR)/$(1)

.PHONY: drc-die-windows
drc-die-windows:
	@for file in $(DRC_BANK_BASE_GDS) $(DRC_BANK_GDS) $(DRC_TOP_BASE_GDS) $(DRC_TOP_GDS) $(DRC_BANK_BASE_DEF) \
		$(DRC_BANK_DEF) $(DRC_TOP_BASE_DEF) $(DRC_TOP_DEF) $(DRC_BANK_BASE_LEF) $(DRC_BANK_LEF); do \
		test -f $$file || { echo "FAIL drc-die-windows: $$file does not exist"; exit 1; }; done
	@rm -rf $(DRC_WINDOWS_DIR) && mkdir -p $(DRC_WINDOWS_DIR)
	$(call drc_windows_die,$(DRC_BANK_BASE_GDS),$(DRC_WINDOWS_DIR)/bank_base,)
	$(call drc_windows_die,$(DRC_BANK_GDS),$(DRC_WINDOWS_DIR)/bank,)
	$(call drc_windows_die,$(DRC_TOP_BASE_GDS),$(DRC_WINDOWS_DIR)/top_base,bct_bank,$(DRC_BANK_BASE_LEF))
	$(call drc_windows_die,$(DRC_TOP_GDS),$(DRC_WINDOWS_DIR)/top,bct_bank,$(DRC_BANK_LEF))
	@failed=0; \
	$(call drc_windows,bct_bank,$(DRC_BANK_BASE_DEF),$(DRC_BANK_DEF),$(DRC_WINDOWS_DIR)/bank_base,$(DRC_WINDOWS_DIR)/bank,\
		$(DRC_DIE_KIT)/lef/fakeram_256x64.lef $(DRC_DIE_KIT)/lef/fakeram7_64x28.lef) || failed=1; \
	$(call drc_windows,bct_top,$(DRC_TOP_BASE_DEF),$(DRC_TOP_DEF),$(DRC_WINDOWS_DIR)/top_base,$(DRC_WINDOWS_DIR)/top,\
		$(DRC_DIE_KIT)/lef/fakeram7_256x32.lef $(DRC_DIE_KIT)/lef/fakeregfile_64x64.lef $(DRC_BANK_LEF)) || failed=1; \
	exit $$failed

# SPARE MASTERS ALONE
# The markers that each spare master's own layout carries, for the causes of the markers inside spare cells. A cell
# alone has no tap, so the latch-up rule marks it too.
.PHONY: drc-die-masters
drc-die-masters:
	$(DRC_DIE_PYTHON) scripts/drc_die_masters.py --kit $(DRC_DIE_KIT) --plan spare/bct_bank.spares \
		--plan spare/bct_top.spares --deck $(DRC_DIE_DECK) --runner scripts/drc_die_run.drc --klayout $(DRC_DIE_KLAYOUT) \
		--out $(DRC_DIE_DIR)/masters
