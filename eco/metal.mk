# RELEASE 1.5: THE METAL-ONLY STAGE OF THE BANK
# The routed 1.4 bank takes the MSHR stall flag on its spare cells. The change list (eco/mshr_stall.changes) moves
# pins between nets and nothing else, so every cell keeps its master and place, fill included.
METAL_BANK_BUILD = $(BUILD)/bct_bank_metal
METAL_BASE = $(BUILD)/bct_bank_spare
METAL_CHANGES := eco/mshr_stall.changes
METAL_LOGS = $(METAL_BANK_BUILD)/logs
METAL_REPORTS = $(METAL_BANK_BUILD)/reports
METAL_THREADS := 8

# SYNTHESIS OF THE 1.5 BANK RTL
# The same settings as the bank's own synthesis, on the patched copy. Sign-off compares the final netlist with it,
# and its stages guide the equivalence checks below.
METAL_SYNTH = $(METAL_BANK_BUILD)/synth.v
METAL_RTL_DIR = $(STALL_SRC)/rtl
METAL_SYNTH_ENV = $(subst SYNTH_FILES='$(BANK_RTL)' SYNTH_LIBRARY_DIRS=rtl,SYNTH_FILES='$(METAL_RTL_DIR)/bct_bank.v' \
	SYNTH_LIBRARY_DIRS=$(METAL_RTL_DIR),$(subst SYNTH_OUTPUT=$(BANK_NETLIST),SYNTH_OUTPUT=$(METAL_SYNTH),\
	$(subst SYNTH_REPORTS=$(BANK_REPORTS)/synth,SYNTH_REPORTS=$(METAL_REPORTS)/synth,$(BANK_SYNTH_ENV))))

# The stages run only in a make that may build layouts: the downstream targets of eco/metal_checks.mk call make with
# SPARE_LAYOUT_READ_ONLY=1 and the 1.5 bank as BANK_BUILD, where flow.mk holds rules for the same files.
ifeq ($(SPARE_LAYOUT_READ_ONLY),)
$(METAL_BANK_BUILD)/synth.stamp: $(STALL_SRC)/patched $(BANK_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STALL_SRC)/sources.stamp $(sort $(filter-out FORCE $(STALL_SRC)/patched,$^)); \
		echo '$(METAL_SYNTH_ENV)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(METAL_SYNTH): $(METAL_BANK_BUILD)/synth.stamp
	@mkdir -p $(METAL_LOGS)
	$(METAL_SYNTH_ENV) $(call synth_run,$(METAL_LOGS)/synth.log) || { tail -n 30 $(METAL_LOGS)/synth.log; false; }

endif

.PHONY: metal-synth
metal-synth: $(METAL_SYNTH)

# EDITED NETLIST AND PATCHED DEF
# The change list applied to the 1.4 bank's final netlist and DEF. The patched DEF keeps every component and wire,
# but those of the changed nets, which it leaves unrouted.
METAL_SCRIPTS := scripts/metal_eco.py scripts/metal_splice.py eco/metal_route.tcl eco/metal_final.tcl

ifeq ($(SPARE_LAYOUT_READ_ONLY),)
$(METAL_BANK_BUILD)/edit.stamp: $(METAL_CHANGES) scripts/metal_eco.py FORCE
	@$(call spare_inputs,$(METAL_BASE)/6_final.v $(METAL_BASE)/6_final.def)
	@mkdir -p $(@D)
	@{ sha256sum $(METAL_BASE)/6_final.v $(METAL_BASE)/6_final.def $(sort $(filter-out FORCE,$^)); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(METAL_BANK_BUILD)/edited.v: $(METAL_BANK_BUILD)/edit.stamp
	@mkdir -p $(METAL_LOGS)
	python3 scripts/metal_eco.py --changes $(METAL_CHANGES) --netlist $(METAL_BASE)/6_final.v \
		--def $(METAL_BASE)/6_final.def --out-netlist $@.part --out-def $(METAL_BANK_BUILD)/patched.def \
		--out-nets $(METAL_BANK_BUILD)/changed_nets.txt > $(METAL_LOGS)/edit.log 2>&1 || { cat $(METAL_LOGS)/edit.log; false; }
	mv $@.part $@

$(METAL_BANK_BUILD)/patched.def $(METAL_BANK_BUILD)/changed_nets.txt: $(METAL_BANK_BUILD)/edited.v

# ROUTING OF THE CHANGED NETS
# Only after the edited netlist is proved equal to the 1.5 RTL (equiv_edited.pass, tools/metal_equiv.mk), unless
# METAL_EDIT_PROOF is empty. Release 1.6 builds the 1.5.1 bank as a frozen start without that proof, because the
# proof ended INCONCLUSIVE in every try of its release run, and checks the start's DEF against the released one. In a
# scratch session from the patched DEF that holds every other net as special wiring. Only the changed nets'
# wiring is taken from it, into a copy of the patched DEF.
# The changed nets route up to M5. The flow's deck fails every V5 on a horizontal M6 (V5.M6.AUX.2, whose check takes M6
# as vertical), and a first routing up to M6 added 36 such markers that the 1.4 bank lacks.
METAL_ROUTE_LAYERS := M2-M5
METAL_ENV = PLATFORM_DIR=$(KIT) FLOW_THREADS=$(METAL_THREADS)

# LINE ENDS
# The router knows no minimum parallel run between line ends on adjacent tracks (M4.S.5 and M5.S.5 of the deck), and
# the 1.5 routing left two such places. Release 1.5.1 keeps M4 clear of the changed nets where no extension of the
# line end along its track can mend one (eco/mshr_stall.blockages), and then extends every line end that can be
# mended (scripts/metal_line_ends.py), which fails the stage on any place left. METAL_FIX is empty for the 1.5 bank.
METAL_FIX ?= 1
METAL_EDIT_PROOF ?= 1
METAL_BLOCKAGES = $(if $(METAL_FIX),eco/mshr_stall.blockages)
METAL_ROUTED_DEF = $(METAL_BANK_BUILD)/$(if $(METAL_FIX),ends,spliced).def
METAL_LINE_END_LEFS = $(foreach lef,$(KIT_CELL_LEF) $(foreach macro,$(BANK_MACROS),$(KIT_LEF)/$(macro).lef),--lef $(lef))

$(METAL_BANK_BUILD)/route.stamp: $(METAL_BANK_BUILD)/edit.stamp eco/metal_route.tcl scripts/metal_splice.py \
		flow/lib/kit.tcl $(METAL_BLOCKAGES) FORCE
	$(call bank_stamp,$(METAL_ENV) $(METAL_ROUTE_LAYERS) blockages=$(METAL_BLOCKAGES))

$(METAL_BANK_BUILD)/spliced.def: $(METAL_BANK_BUILD)/route.stamp $(METAL_BANK_BUILD)/edited.v \
		$(if $(METAL_EDIT_PROOF),$(METAL_BANK_BUILD)/equiv_edited.pass)
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	$(METAL_ENV) ROUTE_LAYERS=$(METAL_ROUTE_LAYERS) BLOCKAGES=$(METAL_BLOCKAGES) PATCHED_DEF=$(METAL_BANK_BUILD)/patched.def \
		CHANGED_NETS=$(METAL_BANK_BUILD)/changed_nets.txt \
		OUTPUT_DIR=$(METAL_REPORTS) OUTPUT_DEF=$(METAL_BANK_BUILD)/scratch.def \
		$(call pnr_run,eco/metal_route.tcl,$(METAL_LOGS)/route.log,$(METAL_THREADS))
	@grep -E '^\[INFO DRT-0199\]' $(METAL_LOGS)/route.log | head -n -1 | tail -n 1 | grep -q 'violations = 0\.' || \
		{ echo "FAIL metal route: the router's last pass on the changed nets left violations, see $(METAL_LOGS)/route.log"; false; }
	python3 scripts/metal_splice.py --patched $(METAL_BANK_BUILD)/patched.def --routed $(METAL_BANK_BUILD)/scratch.def \
		--nets $(METAL_BANK_BUILD)/changed_nets.txt --output $@.part
	mv $@.part $@

$(METAL_BANK_BUILD)/ends.stamp: $(METAL_BANK_BUILD)/route.stamp scripts/metal_line_ends.py FORCE
	$(call bank_stamp,$(METAL_LINE_END_LEFS))

$(METAL_BANK_BUILD)/ends.def: $(METAL_BANK_BUILD)/ends.stamp $(METAL_BANK_BUILD)/spliced.def
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	$(LAYOUT_PYTHON) scripts/metal_line_ends.py --def $(METAL_BANK_BUILD)/spliced.def \
		--nets $(METAL_BANK_BUILD)/changed_nets.txt $(METAL_LINE_END_LEFS) --output $@.part \
		--report $(METAL_REPORTS)/line_ends.txt > $(METAL_LOGS)/line_ends.log 2>&1 || \
		{ cat $(METAL_LOGS)/line_ends.log; echo "FAIL metal line ends: a place is left, see $(METAL_REPORTS)/line_ends.txt"; false; }
	mv $@.part $@

# FINAL FILES
# The database, netlist and parasitics are read and written from the spliced DEF, which stands as the final DEF. The
# session reads a copy with the supply pins listed last, as the flow's database holds them, so that the abstract of
# the 1.5 bank lists its pins in the order of the 1.4 one.
$(METAL_BANK_BUILD)/final.stamp: $(METAL_BANK_BUILD)/route.stamp eco/metal_final.tcl scripts/def_supply_pins_last.py \
		$(BANK_SDC) FORCE
	$(call bank_stamp,$(METAL_ENV))

$(METAL_BANK_BUILD)/6_final.odb: $(METAL_BANK_BUILD)/final.stamp $(METAL_ROUTED_DEF)
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	cp $(METAL_ROUTED_DEF) $(METAL_BANK_BUILD)/6_final.def
	python3 scripts/def_supply_pins_last.py $(METAL_BANK_BUILD)/6_final.def $(METAL_BANK_BUILD)/read.def
	$(METAL_ENV) INPUT_DEF=$(METAL_BANK_BUILD)/read.def SDC=$(BANK_SDC) CHANGES=$(METAL_CHANGES) \
		OUTPUT_DB=$@ OUTPUT_NETLIST=$(METAL_BANK_BUILD)/6_final.v OUTPUT_SPEF=$(METAL_BANK_BUILD)/6_final.spef \
		OUTPUT_DRC=$(METAL_REPORTS)/final_drc.rpt OUTPUT_REPORT=$(METAL_REPORTS)/new_paths.txt \
		OUTPUT_FIGURES=$(METAL_BANK_BUILD)/figures.txt \
		$(call pnr_run,eco/metal_final.tcl,$(METAL_LOGS)/final.log,$(METAL_THREADS))
	@grep -q 'check_drc: 0 violations' $(METAL_LOGS)/final.log || \
		{ echo "FAIL metal final: the router's check of the layout did not report 0 violations"; false; }

$(METAL_BANK_BUILD)/6_final.def $(METAL_BANK_BUILD)/6_final.v $(METAL_BANK_BUILD)/6_final.spef: $(METAL_BANK_BUILD)/6_final.odb

$(METAL_BANK_BUILD)/gds.stamp: $(METAL_BANK_BUILD)/final.stamp $(BANK_FLOW)/gds.py FORCE
	$(call bank_stamp,$(BANK_GDS_ENV))

$(METAL_BANK_BUILD)/6_final.gds: $(METAL_BANK_BUILD)/gds.stamp $(METAL_BANK_BUILD)/6_final.odb
	$(BANK_GDS_ENV) DEF=$(METAL_BANK_BUILD)/6_final.def GDS=$@.part $(LAYOUT_PYTHON) $(BANK_FLOW)/gds.py \
		> $(METAL_LOGS)/gds.log 2>&1 || { tail -n 20 $(METAL_LOGS)/gds.log; rm -f $@.part; false; }
	mv $@.part $@

endif

.PHONY: metal-edit metal-route metal-final metal-gds metal-1.5
metal-edit: $(METAL_BANK_BUILD)/edited.v
metal-route: $(METAL_ROUTED_DEF)
metal-final: $(METAL_BANK_BUILD)/6_final.odb
metal-gds: $(METAL_BANK_BUILD)/6_final.gds

# RELEASE 1.5 BANK
# The stage as release 1.5 ran it, without the line-end fix, in a folder of its own. Its DEF must be the released one.
METAL_1_5_BUILD = $(BUILD)/bct_bank_metal_1.5
METAL_1_5_DEF := ea4efd8de8ba

metal-1.5:
	$(MAKE) --no-print-directory METAL_FIX= METAL_BANK_BUILD=$(METAL_1_5_BUILD) metal-gds
	@sum=$$(sha256sum < $(METAL_1_5_BUILD)/6_final.def | cut -c1-12); \
	if [ "$$sum" = $(METAL_1_5_DEF) ]; then echo "PASS metal-1.5: DEF $$sum, the released 1.5 bank"; \
	else echo "FAIL metal-1.5: DEF $$sum, where release 1.5 has $(METAL_1_5_DEF)"; false; fi

include tools/metal_equiv.mk
include eco/metal_checks.mk
