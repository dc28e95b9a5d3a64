# DRC OF THE WHOLE DIE
# The flow's KLayout deck for ASAP7 on the whole GDS of each level, cut into tiles that run side by side, with the
# rules that reach further than a tile's halo run on the whole die. The markers of the tiles are joined where they
# meet at a tile edge. The GDS files are tested in the recipes, not named as prerequisites, so that no flow stage is
# started from here.
BUILD ?= build
DRC_DIE_DIR ?= $(BUILD)/drc_die
DRC_BANK_BASE_GDS ?= $(BUILD)/bct_bank/6_final.gds
DRC_TOP_BASE_GDS ?= $(BUILD)/bct_top_eco/6_final.gds
DRC_BANK_GDS ?= $(BUILD)/bct_bank_spare/6_final.gds
DRC_TOP_GDS ?= $(BUILD)/bct_top_spare/6_final.gds
DRC_BANK_METAL_GDS ?= $(BUILD)/bct_bank_metal/6_final.gds
DRC_TOP_METAL_GDS ?= $(BUILD)/bct_top_metal/6_final.gds
DRC_BANK_BASE_LEF ?= $(BUILD)/bct_bank/views/bct_bank.lef
DRC_BANK_LEF ?= $(BUILD)/bct_bank_spare/views/bct_bank.lef
DRC_BANK_METAL_LEF ?= $(BUILD)/bct_bank_metal/views/bct_bank.lef
DRC_DIE_TOLERANCE_NM ?= 5
DRC_DIE_KLAYOUT ?= klayout
DRC_DIE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# TILES AND THREADS
# Every run holds one thread, and DRC_DIE_JOBS of them run at a time. The halo is the longest reach of the rules that
# run in tiles, the two shrinks by 1 um of M8.W.5 and M9.W.5 (the runner fails a tile on any single operation that
# reaches further). ACTIVE.LUP.1 sizes by 30 um and merges its regions across the die, GATE.AUX.2 sizes by 1 mm and
# ACTIVE.AUX.3 looks for notches up to 1 mm, so these run on the whole die, the latch-up rule in a run of its own.
DRC_DIE_JOBS ?= 6

# Beside that, every KLayout run of this file takes one slot for each of its threads from a pool of
# DRC_MACHINE_SLOTS that all processes on the machine share, and waits while none is free. Every invocation on the
# machine must give the same pool size and folder.
DRC_MACHINE_SLOTS ?= 6
DRC_MACHINE_SLOTS_DIR ?= /tmp/bct-drc-slots
DRC_DIE_SLOTS = --slots $(DRC_MACHINE_SLOTS) --slots-dir $(DRC_MACHINE_SLOTS_DIR)
DRC_DIE_TILE_UM ?= 40
DRC_DIE_HALO_UM ?= 2
DRC_DIE_WHOLE ?= lup=ACTIVE.LUP.1 reach=GATE.AUX.2,ACTIVE.AUX.3
DRC_DIE_WHOLE_RULES = $(subst $(eval) ,$(comma),$(foreach run,$(DRC_DIE_WHOLE),$(lastword $(subst =, ,$(run)))))
comma := ,
DRC_DIE_TILE_TIMEOUT ?= 3600
# The address space of each run is capped, so that a run that outgrows the machine fails by itself. A tile
# holds about 1.4 GB at most, the top's latch-up run 7.1 GB.
DRC_DIE_TILE_MEMORY_GB ?= 4
DRC_DIE_WHOLE_MEMORY_GB ?= 16

DRC_DIE_KIT := $(FLOW_HOME)/platforms/asap7
DRC_DIE_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_DIE_CAUSES := scripts/drc_die_causes.toml
DRC_DIE_SCRIPTS := scripts/drc_die_macros.py scripts/drc_die_abstract.py scripts/drc_die_deck.py scripts/drc_die_run.drc
DRC_DIE_RUN = $(DRC_DIE_PYTHON) scripts/drc_die_deck.py --deck $(DRC_DIE_DECK) --runner scripts/drc_die_run.drc \
	--klayout $(DRC_DIE_KLAYOUT) --timeout $(DRC_DIE_TILE_TIMEOUT) $(DRC_DIE_SLOTS)
DRC_DIE_TILES = $(DRC_DIE_PYTHON) scripts/drc_die_tiles.py --deck $(DRC_DIE_DECK) --runner scripts/drc_die_run.drc \
	--klayout $(DRC_DIE_KLAYOUT) --tile-um $(DRC_DIE_TILE_UM) --halo-um $(DRC_DIE_HALO_UM) --jobs $(DRC_DIE_JOBS) \
	--memory-gb $(DRC_DIE_TILE_MEMORY_GB) --whole-memory-gb $(DRC_DIE_WHOLE_MEMORY_GB) \
	--timeout $(DRC_DIE_TILE_TIMEOUT) $(foreach run,$(DRC_DIE_WHOLE),--whole $(run)) $(DRC_DIE_SLOTS)

.PHONY: drc-die drc-die-bank drc-die-top drc-die-bad drc-die-force

# RUN STAMPS
# A run's folder is named by the hash of its GDS content, the deck, the scripts that make and run the die, the kit's
# macro views and the tiling, so a run redoes only when one of them changes, and a GDS of the same content reuses the
# earlier run wherever it lies. Each tile keeps its own key as well.
# $(call drc_die_stamp,GDS,PARTITIONS[,ABSTRACT LEF])
define drc_die_stamp
	@test -f $(1) || { echo "FAIL drc-die: $(1) does not exist"; false; }
	$(if $(3),@test -f $(3) || { echo "FAIL drc-die: $(3) does not exist"; false; })
	@mkdir -p $(@D)
	@{ sha256sum < $(1); sha256sum $(DRC_DIE_DECK) $(DRC_DIE_SCRIPTS) $(wildcard $(DRC_DIE_KIT)/lef/fake*.lef); \
		$(if $(3),sha256sum < $(3);) echo '$(2) $(DRC_DIE_TILE_UM) $(DRC_DIE_HALO_UM) $(DRC_DIE_WHOLE)'; } \
		| sha256sum | cut -c1-16 > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# The kit's macros go in as drawn from their LEF, as sign-off takes them (black boxes whose metal is checked), and
# their abstracts alone are checked too, so that the comparison can set aside what an abstract breaks by itself.
# The banks of the top are drawn from their LEF abstract, because each bank's layout has its own whole-die run.
# The run folder is linked under the run's name.
# $(call drc_die_deck_run,GDS,PARTITIONS[,ABSTRACT LEF])
define drc_die_deck_run
	@key=$$(cat $<); run=$(DRC_DIE_DIR)/runs/$$key; name=$(basename $@); \
	if grep -qx ' "failed": \[\],' $$run/tiles/tiles.json 2>/dev/null \
		&& [ "$$(grep -cx 'result: finished' $$run/abstracts.run 2>/dev/null)" = 1 ]; then \
		echo "drc-die: $(notdir $(basename $@)) reuses $$run, run on the same content"; \
	else \
		mkdir -p $$run; \
		echo "drc-die: $(notdir $(basename $@)), $(1) in $$run, $(DRC_DIE_JOBS) runs of one thread at a time"; \
		$(DRC_DIE_PYTHON) scripts/drc_die_macros.py $(1) --kit $(DRC_DIE_KIT) $(foreach part,$(2),--partition $(part)) \
			--out $$run/die.gds --abstracts $$run/abstracts.gds --layout-json $$run/layout.json \
		$(if $(3),&& $(DRC_DIE_PYTHON) scripts/drc_die_abstract.py $$run/die.gds --kit $(DRC_DIE_KIT) \
			--partition $(2)=$(3) --layout-json $$run/layout.json) \
		&& $(DRC_DIE_RUN) --gds $$run/abstracts.gds --report $$run/abstracts.lyrdb --threads 1 \
		&& $(DRC_DIE_TILES) --gds $$run/die.gds --source $(1) --out $$run/tiles \
		|| exit 1; \
	fi; \
	ln -sfn runs/$$key $$name; cp $< $@
endef

# STITCH
# The tiles' markers are cut to their tiles, joined where they meet at a tile edge, and written with the whole-die
# runs' markers as the run's die.lyrdb.
$(DRC_DIE_DIR)/%.stitched: $(DRC_DIE_DIR)/%.done scripts/drc_die_stitch.py
	$(DRC_DIE_PYTHON) scripts/drc_die_stitch.py --tiles $(DRC_DIE_DIR)/$*/tiles/tiles.json \
		--report $(DRC_DIE_DIR)/$*/die.lyrdb --record $(DRC_DIE_DIR)/$*/die.run --summary $(DRC_DIE_DIR)/$*/stitch.txt \
		--pieces $(DRC_DIE_DIR)/$*/pieces.json
	@cp $< $@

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

# The 1.5 bank, a metal-only change of the 1.4 bank.
$(DRC_DIE_DIR)/bank_metal.stamp: drc-die-force
	$(call drc_die_stamp,$(DRC_BANK_METAL_GDS),)
$(DRC_DIE_DIR)/bank_metal.done: $(DRC_DIE_DIR)/bank_metal.stamp
	$(call drc_die_deck_run,$(DRC_BANK_METAL_GDS),)

# COMPARISON
# $(call drc_die_compare,LEVEL,RUN,BASE_RUN,NAME[,OPTIONS])
drc_die_compare = $(DRC_DIE_PYTHON) scripts/drc_die_compare.py --level $(1) --new $(DRC_DIE_DIR)/$(2) \
	--base $(DRC_DIE_DIR)/$(3) --causes $(DRC_DIE_CAUSES) --tolerance-nm $(DRC_DIE_TOLERANCE_NM) \
	--report $(DRC_DIE_DIR)/$(4).txt --places $(DRC_DIE_DIR)/$(4).places.txt $(5)

# The bank first, for its shorter run. The top's comparison runs even after the bank's failed.
drc-die:
	@failed=0; \
	for level in bank top; do $(MAKE) --no-print-directory drc-die-$$level || failed=1; done; \
	if [ $$failed -eq 0 ]; then echo "PASS drc-die"; else echo "FAIL drc-die"; fi; \
	[ $$failed -eq 0 ]

# Each level's pin shapes must lie on drawn metal, because the deck reads datatype 0 alone.
drc-die-bank: $(DRC_DIE_DIR)/bank_base.stitched $(DRC_DIE_DIR)/bank.stitched
	@failed=0; \
	$(DRC_DIE_PYTHON) scripts/drc_die_pins.py $(DRC_BANK_BASE_GDS) $(DRC_BANK_GDS) || failed=1; \
	$(call drc_die_compare,bct_bank,bank,bank_base,bct_bank) || failed=1; \
	exit $$failed

drc-die-top: $(DRC_DIE_DIR)/top_base.stitched $(DRC_DIE_DIR)/top.stitched
	@failed=0; \
	$(DRC_DIE_PYTHON) scripts/drc_die_pins.py $(DRC_TOP_BASE_GDS) $(DRC_TOP_GDS) || failed=1; \
	$(call drc_die_compare,bct_top,top,top_base,bct_top) || failed=1; \
	exit $$failed

# BAD INPUT
# The bank's base with one M3 rectangle 10 nm wide, where no spare goes, and one M4 pin shape with no metal under
# it. The target passes only when the pin check fails on that pin and the comparison fails on new markers at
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

drc-die-bad: $(DRC_DIE_DIR)/bank_base.stitched $(DRC_DIE_DIR)/bank_bad.stitched
	@failed=0; \
	if $(DRC_DIE_PYTHON) scripts/drc_die_pins.py $(DRC_DIE_BAD_GDS) > $(DRC_DIE_DIR)/bad/pins.log; then \
		echo "FAIL drc-die-bad: the pin check passed a pin shape with no metal under it"; failed=1; \
	elif [ "$$(grep -c '^FAIL' $(DRC_DIE_DIR)/bad/pins.log)" = 1 ] && grep -q '^FAIL.* 40/251 lie off' $(DRC_DIE_DIR)/bad/pins.log; then \
		grep '^FAIL' $(DRC_DIE_DIR)/bad/pins.log; echo "pass: the pin check fails on the bare pin alone"; \
	else \
		cat $(DRC_DIE_DIR)/bad/pins.log; echo "FAIL drc-die-bad: the pin check failed for another reason"; failed=1; \
	fi; \
	$(call drc_die_compare,bct_bank,bank_bad,bank_base,bct_bank_bad,\
		--expect-new-within $$(cat $(DRC_DIE_DIR)/bad/expected.box)) \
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
	--tolerance-nm $(DRC_DIE_TOLERANCE_NM) --out $(DRC_WINDOWS_DIR)/$(1) $(DRC_DIE_SLOTS)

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

# KIT MASTERS ALONE
# Every row cell that the dies use, and every spare master, placed alone and run through the deck, for the markers
# that the kit's own layouts carry. ACTIVE.LUP.1 is left out, since a cell alone has no tap.
DRC_DIE_MASTERS_DIR = $(DRC_DIE_DIR)/masters
DRC_DIE_MASTER_DIES = $(DRC_BANK_GDS) $(DRC_TOP_GDS) $(wildcard $(DRC_BANK_METAL_GDS))

.PHONY: drc-die-masters
drc-die-masters $(DRC_DIE_MASTERS_DIR)/masters.json:
	$(DRC_DIE_PYTHON) scripts/drc_die_masters.py --kit $(DRC_DIE_KIT) --plan spare/bct_bank.spares \
		--plan spare/bct_top.spares $(foreach die,$(DRC_DIE_MASTER_DIES),--die $(die)) --deck $(DRC_DIE_DECK) \
		--runner scripts/drc_die_run.drc --klayout $(DRC_DIE_KLAYOUT) --skip ACTIVE.LUP.1 --out $(DRC_DIE_MASTERS_DIR) \
		$(DRC_DIE_SLOTS)

# MARKERS BY CLASS
# The 1.4 bank and top and the 1.5 bank, each run whole, with every marker the library's (by master) or another (by
# rule, with one place and its cause).
drc_die_level = $(if $(findstring top,$(1)),bct_top,bct_bank)

.PHONY: drc-die-levels
drc-die-levels:
	@failed=0; \
	for run in bank top bank_metal; do $(MAKE) --no-print-directory drc-die-class-$$run || failed=1; done; \
	if [ $$failed -eq 0 ]; then echo "PASS drc-die-levels"; else echo "FAIL drc-die-levels"; fi; \
	[ $$failed -eq 0 ]

drc-die-class-%: $(DRC_DIE_DIR)/%.stitched $(DRC_DIE_MASTERS_DIR)/masters.json
	$(DRC_DIE_PYTHON) scripts/drc_die_classes.py --level $(call drc_die_level,$*) --run $(DRC_DIE_DIR)/$* \
		--masters $(DRC_DIE_MASTERS_DIR)/masters.json --causes $(DRC_DIE_CAUSES) \
		--tolerance-nm $(DRC_DIE_TOLERANCE_NM) --report $(DRC_DIE_DIR)/$*.classes.txt \
		--places $(DRC_DIE_DIR)/$*.classes.places.txt

# The classes' bad input: the bank's markers with a causes file that lacks GATE.S.1, which the check must fail on.
.PHONY: drc-die-levels-bad
drc-die-levels-bad: $(DRC_DIE_DIR)/bank.stitched $(DRC_DIE_MASTERS_DIR)/masters.json
	@mkdir -p $(DRC_DIE_DIR)/levels_bad
	@$(DRC_DIE_PYTHON) -c "import sys; blocks = open(sys.argv[1]).read().split('[[cause]]'); \
		open(sys.argv[2], 'w').write('[[cause]]'.join(b for b in blocks if 'rule = \"GATE.S.1\"' not in b))" \
		$(DRC_DIE_CAUSES) $(DRC_DIE_DIR)/levels_bad/causes.toml
	@if $(DRC_DIE_PYTHON) scripts/drc_die_classes.py --level bct_bank --run $(DRC_DIE_DIR)/bank \
		--masters $(DRC_DIE_MASTERS_DIR)/masters.json --causes $(DRC_DIE_DIR)/levels_bad/causes.toml \
		--report $(DRC_DIE_DIR)/levels_bad/classes.txt --places $(DRC_DIE_DIR)/levels_bad/places.txt; then \
		echo "FAIL drc-die-levels-bad: the classes passed a rule without a cause"; exit 1; \
	elif [ "$$(grep -c '^  FAIL' $(DRC_DIE_DIR)/levels_bad/classes.txt)" = 1 ] \
		&& grep -q '^  FAIL GATE.S.1 fires 66 times' $(DRC_DIE_DIR)/levels_bad/classes.txt; then \
		echo "PASS drc-die-levels-bad: the classes fail on GATE.S.1 alone"; \
	else \
		echo "FAIL drc-die-levels-bad: the classes failed for another reason"; exit 1; \
	fi

# The runner's reach guard, on a tile of 5 um of the bank read with a halo of 0.5 um: the deck's width check of
# 641 nm on M6 is the first operation beyond it, and the run must stop there.
.PHONY: drc-die-halo-bad
drc-die-halo-bad: $(DRC_DIE_DIR)/bank.done
	@mkdir -p $(DRC_DIE_DIR)/halo_bad
	@if $(DRC_DIE_RUN) --gds $(DRC_DIE_DIR)/bank/die.gds --report $(DRC_DIE_DIR)/halo_bad/tile.lyrdb --threads 1 \
		--define "window=(100,20;105,25)" --define halo=0.5 --define skip=$(DRC_DIE_WHOLE_RULES) \
		> $(DRC_DIE_DIR)/halo_bad/run.txt; then \
		echo "FAIL drc-die-halo-bad: a run with a halo of 0.5 um ended"; exit 1; \
	elif grep -q "reaches beyond the halo of 0.5 um" $(DRC_DIE_DIR)/halo_bad/tile.log; then \
		grep -m1 "reaches beyond the halo" $(DRC_DIE_DIR)/halo_bad/tile.log; echo "PASS drc-die-halo-bad"; \
	else \
		cat $(DRC_DIE_DIR)/halo_bad/run.txt; echo "FAIL drc-die-halo-bad: the run failed for another reason"; exit 1; \
	fi

# TILED AGAINST FLAT
# Each level's stitched markers against flat runs of the deck on three windows across tile edges, one of them on a
# marker that the stitch joined from pieces. The bad input is the bank's markers with the pieces left apart, on the
# same windows, which the check must fail on the joined marker's rule in that window.
DRC_DIE_WINDOW_JOBS ?= 3
DRC_DIE_WINDOW_CHECK = $(DRC_DIE_PYTHON) scripts/drc_die_window_check.py --deck $(DRC_DIE_DECK) \
	--runner scripts/drc_die_run.drc --klayout $(DRC_DIE_KLAYOUT) --jobs $(DRC_DIE_WINDOW_JOBS) \
	--memory-gb $(DRC_DIE_TILE_MEMORY_GB) $(DRC_DIE_SLOTS)

.PHONY: drc-die-tiles drc-die-tiles-bad
drc-die-tiles:
	@failed=0; \
	for run in bank top bank_metal; do $(MAKE) --no-print-directory drc-die-tiles-$$run || failed=1; done; \
	if [ $$failed -eq 0 ]; then echo "PASS drc-die-tiles"; else echo "FAIL drc-die-tiles"; fi; \
	[ $$failed -eq 0 ]

# DRC_DIE_FLAT_DIR may name the folder of earlier flat whole-die runs (one run folder for each run's name, as this
# file made them before the tiles), which are then compared with the tiled run on the whole die too.
DRC_DIE_FLAT_DIR ?=

drc-die-tiles-%: $(DRC_DIE_DIR)/%.stitched
	$(DRC_DIE_WINDOW_CHECK) --tiles $(DRC_DIE_DIR)/$*/tiles/tiles.json --stitched $(DRC_DIE_DIR)/$*/die.lyrdb \
		--pieces $(DRC_DIE_DIR)/$*/pieces.json --out $(DRC_DIE_DIR)/$*.windows --label $* \
		$(if $(DRC_DIE_FLAT_DIR),$(addprefix --flat-report ,$(wildcard $(DRC_DIE_FLAT_DIR)/$*/die.lyrdb)))

drc-die-tiles-bad: $(DRC_DIE_DIR)/bank.stitched
	@mkdir -p $(DRC_DIE_DIR)/bank.windows_bad
	$(DRC_DIE_PYTHON) scripts/drc_die_stitch.py --tiles $(DRC_DIE_DIR)/bank/tiles/tiles.json --no-join \
		--report $(DRC_DIE_DIR)/bank.windows_bad/unjoined.lyrdb --record $(DRC_DIE_DIR)/bank.windows_bad/unjoined.run \
		--summary $(DRC_DIE_DIR)/bank.windows_bad/unjoined.txt
	@cp $(DRC_DIE_DIR)/bank.windows/window*.lyrdb $(DRC_DIE_DIR)/bank.windows/window*.key $(DRC_DIE_DIR)/bank.windows_bad/ \
		2>/dev/null || true
	@rule=$$($(DRC_DIE_PYTHON) -c "import json,sys; print(sorted(json.load(open(sys.argv[1])), key=lambda m: \
		(m['rule'], float(m['box'].strip('()').split(',')[0])))[0]['rule'])" $(DRC_DIE_DIR)/bank/pieces.json); \
	if $(DRC_DIE_WINDOW_CHECK) --tiles $(DRC_DIE_DIR)/bank/tiles/tiles.json \
		--stitched $(DRC_DIE_DIR)/bank.windows_bad/unjoined.lyrdb --pieces $(DRC_DIE_DIR)/bank/pieces.json \
		--out $(DRC_DIE_DIR)/bank.windows_bad --label "bank, pieces left apart"; then \
		echo "FAIL drc-die-tiles-bad: the check passed markers left in pieces at tile edges"; exit 1; \
	elif grep -q "^  FAIL window 2: differs in .*$$rule" $(DRC_DIE_DIR)/bank.windows_bad/windows.txt; then \
		echo "PASS drc-die-tiles-bad: the check fails on window 2, where $$rule is left in pieces"; \
	else \
		echo "FAIL drc-die-tiles-bad: the check failed for another reason"; exit 1; \
	fi

# 1.5 AGAINST 1.4
# The 1.5 bank's markers against the 1.4 bank's by rule and place on the whole die. The 1.5 top's own shapes must be
# those of the 1.4 top: with the banks drawn from their (unchanged) abstract, both dies hold the same shapes. The bad
# input holds the 1.3 top against the 1.4 top.
.PHONY: drc-die-metal drc-die-top-metal drc-die-top-metal-bad
drc-die-metal: $(DRC_DIE_DIR)/bank.stitched $(DRC_DIE_DIR)/bank_metal.stitched
	$(call drc_die_compare,bct_bank,bank_metal,bank,bct_bank_metal)

# The deck on every square of a 10 um grid that the changed wiring of the metal-only stage crosses, in the 1.5.1 bank
# and in the 1.4 bank, with the markers compared by rule and place there. It judges a fix of the stage in minutes;
# drc-die-metal stays the check.
DRC_METAL_WINDOWS_TILE_UM ?= 10
DRC_BANK_METAL_DEF ?= $(BUILD)/bct_bank_metal/6_final.def

.PHONY: drc-windows-metal
drc-windows-metal:
	@for file in $(DRC_BANK_GDS) $(DRC_BANK_METAL_GDS) $(DRC_BANK_DEF) $(DRC_BANK_METAL_DEF); do \
		test -f $$file || { echo "FAIL drc-windows-metal: $$file does not exist"; exit 1; }; done
	@rm -rf $(DRC_WINDOWS_DIR)/metal && mkdir -p $(DRC_WINDOWS_DIR)/metal
	$(call drc_windows_die,$(DRC_BANK_GDS),$(DRC_WINDOWS_DIR)/metal/bank,)
	$(call drc_windows_die,$(DRC_BANK_METAL_GDS),$(DRC_WINDOWS_DIR)/metal/bank_metal,)
	$(DRC_DIE_PYTHON) scripts/drc_die_windows.py --level bct_bank --base-def $(DRC_BANK_DEF) \
		--new-def $(DRC_BANK_METAL_DEF) --base-gds $(DRC_WINDOWS_DIR)/metal/bank.gds \
		--new-gds $(DRC_WINDOWS_DIR)/metal/bank_metal.gds $(foreach lef,$(DRC_CELL_LEF),--lef $(lef)) \
		--lef $(DRC_DIE_KIT)/lef/fakeram_256x64.lef --lef $(DRC_DIE_KIT)/lef/fakeram7_64x28.lef \
		--deck $(DRC_DIE_DECK) --runner scripts/drc_die_run.drc --klayout $(DRC_DIE_KLAYOUT) \
		--jobs $(DRC_WINDOWS_JOBS) --tolerance-nm $(DRC_DIE_TOLERANCE_NM) --tile-um $(DRC_METAL_WINDOWS_TILE_UM) \
		--halo-um 2 --out $(DRC_WINDOWS_DIR)/metal/bct_bank $(DRC_DIE_SLOTS)

# $(call drc_die_same_top,GDS,LEF,NAME)
define drc_die_same_top
	@test -f $(1) || { echo "FAIL drc-die-top-metal: $(1) does not exist"; false; }
	@rm -rf $(DRC_DIE_DIR)/$(3) && mkdir -p $(DRC_DIE_DIR)/$(3)
	$(DRC_DIE_PYTHON) scripts/drc_die_macros.py $(1) --kit $(DRC_DIE_KIT) --partition bct_bank \
		--out $(DRC_DIE_DIR)/$(3)/die.gds --abstracts $(DRC_DIE_DIR)/$(3)/abstracts.gds \
		--layout-json $(DRC_DIE_DIR)/$(3)/layout.json
	$(DRC_DIE_PYTHON) scripts/drc_die_abstract.py $(DRC_DIE_DIR)/$(3)/die.gds --kit $(DRC_DIE_KIT) \
		--partition bct_bank=$(2) --layout-json $(DRC_DIE_DIR)/$(3)/layout.json
	$(DRC_DIE_PYTHON) scripts/drc_die_same.py $(DRC_DIE_DIR)/top/die.gds $(DRC_DIE_DIR)/$(3)/die.gds \
		--lef $(DRC_BANK_LEF) --lef $(2) --report $(DRC_DIE_DIR)/$(3)/same.txt
endef

DRC_DIE_TOP_METAL_NAME ?= top_metal
drc-die-top-metal: $(DRC_DIE_DIR)/top.done
	$(call drc_die_same_top,$(DRC_TOP_METAL_GDS),$(DRC_BANK_METAL_LEF),$(DRC_DIE_TOP_METAL_NAME))

drc-die-top-metal-bad: $(DRC_DIE_DIR)/top.done
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) drc-die-top-metal \
		DRC_TOP_METAL_GDS=$(DRC_TOP_BASE_GDS) DRC_BANK_METAL_LEF=$(DRC_BANK_BASE_LEF) \
		DRC_DIE_TOP_METAL_NAME=top_metal_bad > $(DRC_DIE_DIR)/top_metal_bad.log 2>&1; then \
		echo "FAIL drc-die-top-metal-bad: the 1.3 top passed as the 1.4 top's shapes"; exit 1; \
	elif grep -q "^FAIL drc-die-same: .* layers differ" $(DRC_DIE_DIR)/top_metal_bad.log; then \
		grep "^FAIL" $(DRC_DIE_DIR)/top_metal_bad.log; echo "PASS drc-die-top-metal-bad"; \
	else \
		cat $(DRC_DIE_DIR)/top_metal_bad.log; echo "FAIL drc-die-top-metal-bad: failed for another reason"; exit 1; \
	fi

# 1.4 STAGE MARKERS
# Each marker that a 1.4 layout has and its base lacks, found by rule and place on the whole die, with its class and
# cause. The runs are those in DRC_DIE_STAGE_DIR, by default this file's own. The comparison fails by design where
# there are new markers; this target fails where one has no class and no cause. Where drc-die-windows has run, its
# new markers are sorted the same way, for a check of both lists.
DRC_DIE_STAGE_DIR ?= $(DRC_DIE_DIR)

.PHONY: drc-die-stage
drc-die-stage: $(DRC_DIE_DIR)/bank.done $(DRC_DIE_DIR)/top.done $(DRC_DIE_MASTERS_DIR)/masters.json
	@failed=0; \
	for run in bank top; do \
		level=$$(if [ $$run = top ]; then echo bct_top; else echo bct_bank; fi); \
		$(DRC_DIE_PYTHON) scripts/drc_die_compare.py --level $$level --new $(DRC_DIE_STAGE_DIR)/$$run \
			--base $(DRC_DIE_STAGE_DIR)/$${run}_base --causes $(DRC_DIE_CAUSES) --tolerance-nm $(DRC_DIE_TOLERANCE_NM) \
			--report $(DRC_DIE_DIR)/$$run.stage.compare.txt --places $(DRC_DIE_DIR)/$$run.stage.compare.places.txt \
			> /dev/null; \
		grep -q "^[A-Z]* drc-die $$level: " $(DRC_DIE_DIR)/$$run.stage.compare.txt \
			|| { echo "FAIL drc-die-stage: no comparison of $$run with its base"; failed=1; continue; }; \
		grep "^[A-Z]* drc-die $$level: " $(DRC_DIE_DIR)/$$run.stage.compare.txt; \
		$(DRC_DIE_PYTHON) scripts/drc_die_classes.py --level $$level --run $(DRC_DIE_DIR)/$$run \
			--compare $(DRC_DIE_DIR)/$$run.stage.compare.places.txt --masters $(DRC_DIE_MASTERS_DIR)/masters.json \
			--causes $(DRC_DIE_CAUSES) --tolerance-nm $(DRC_DIE_TOLERANCE_NM) --report $(DRC_DIE_DIR)/$$run.stage.txt \
			--places $(DRC_DIE_DIR)/$$run.stage.places.txt || failed=1; \
		if [ -f $(DRC_WINDOWS_DIR)/$$level/report.txt ]; then \
			$(DRC_DIE_PYTHON) scripts/drc_die_classes.py --level $$level --run $(DRC_DIE_DIR)/$$run \
				--windows $(DRC_WINDOWS_DIR)/$$level/report.txt --masters $(DRC_DIE_MASTERS_DIR)/masters.json \
				--causes $(DRC_DIE_CAUSES) --tolerance-nm $(DRC_DIE_TOLERANCE_NM) \
				--report $(DRC_DIE_DIR)/$$run.stage.windows.txt --places $(DRC_DIE_DIR)/$$run.stage.windows.places.txt \
				|| failed=1; \
		fi; \
	done; exit $$failed

# MACHINE SLOTS
# Two invocations of the tiles on a small die, each running as many tiles at a time as the pool holds, must never
# have more KLayout runs alive at once than the pool, and must reach it. The check takes a pool of two of the machine's
# slots, because its bad input gives each invocation a pool folder of its own and so runs twice that many threads
# outside the machine's pool for about 15 s. There the check must count more than two runs at once.
DRC_SLOTS_CHECK_DIR = $(DRC_DIE_DIR)/slots
DRC_SLOTS_CHECK_SLOTS ?= 2
DRC_SLOTS_CHECK = $(DRC_DIE_PYTHON) scripts/drc_die_slots_check.py --invocations 2 --slots $(DRC_SLOTS_CHECK_SLOTS) \
	--slots-dir $(DRC_MACHINE_SLOTS_DIR) --deck $(DRC_DIE_DECK) --runner scripts/drc_die_run.drc \
	--klayout $(DRC_DIE_KLAYOUT) $(foreach run,$(DRC_DIE_WHOLE),--whole $(run))

.PHONY: drc-die-slots drc-die-slots-bad
drc-die-slots:
	$(DRC_SLOTS_CHECK) --out $(DRC_SLOTS_CHECK_DIR)/pool

drc-die-slots-bad:
	@mkdir -p $(DRC_SLOTS_CHECK_DIR)
	@if $(DRC_SLOTS_CHECK) --out $(DRC_SLOTS_CHECK_DIR)/split --split-pool > $(DRC_SLOTS_CHECK_DIR)/split.log 2>&1; then \
		cat $(DRC_SLOTS_CHECK_DIR)/split.log; echo "FAIL drc-die-slots-bad: the check passed runs with a pool each"; exit 1; \
	elif most=$$(sed -n 's/^FAIL drc-die-slots: at most \([0-9]*\) KLayout runs at once.*/\1/p' $(DRC_SLOTS_CHECK_DIR)/split.log); \
		[ -n "$$most" ] && [ $$most -gt $(DRC_SLOTS_CHECK_SLOTS) ]; then \
		grep "^drc-die-slots\|^FAIL" $(DRC_SLOTS_CHECK_DIR)/split.log; echo "PASS drc-die-slots-bad"; \
	else \
		cat $(DRC_SLOTS_CHECK_DIR)/split.log; echo "FAIL drc-die-slots-bad: the check failed for another reason"; exit 1; \
	fi
