# HAND-OFF VIEWS
# Both levels in one folder, from their final layouts. The top's Liberty and LEF are written here, one corner a
# session as for the bank, and so are the plain SDC files of both levels. The parasitics are those of each level's
# sign-off run, and everything else is copied from the layouts and the bank's views.
VIEWS ?= $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
TOP_VIEW_THREADS := 4

TOP_VIEW_ENV = PLATFORM_DIR=$(KIT) FLOW_THREADS=$(TOP_VIEW_THREADS) BANK_DIR=$(TOP_VIEWS) SDC=$(TOP_FINAL_SDC) MODE=func \
	INPUT_DB=$(TOP_FINAL)/6_final.odb SPEF=$(TOP_FINAL)/6_final.spef OUTPUT_DIR=$(VIEWS) WORK_DIR=$(VIEWS)/work \
	VIEW_PYTHON=$(VIEW_PYTHON)
VIEW_PYTHON ?= python3
VIEW_KIT = $(VIEWS)/work/kit

VIEW_SIGNOFF ?= $(BUILD)/signoff
view_signoff = $(if $(filter bct_top,$(1)),$(TOP_SIGNOFF_DIR),$(VIEW_SIGNOFF)/$(1))
view_constraints = $(if $(filter bct_top,$(1)),$(TOP_FINAL_CONSTRAINTS),constraints)/$(1).$(2).sdc
VIEW_SDC_FILES = $(foreach level,bct_top bct_bank,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(VIEWS)/$(level).$(mode).$(corner).sdc)))

VIEW_FILES = $(foreach level,bct_top bct_bank,\
	$(VIEWS)/$(level).gds $(VIEWS)/$(level).lef $(VIEWS)/$(level).v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(level)_$(corner).lib $(VIEWS)/$(level)_$(corner).spef)) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/bct_top_shift_$(corner).lib) $(VIEW_SDC_FILES)

.PHONY: views
views: $(VIEWS)/SHA256SUMS

define view_copy
	@mkdir -p $(@D)
	cp $< $@
endef

# TOP
# One view a mode and corner. The shift mode reads the kit through the folder below, as its constraints sessions do.
TOP_VIEW_SCRIPTS = flow/lib/kit.tcl flow/lib/view_tables.tcl scripts/view_tables.py $(TOP_FLOW)/abstract.tcl

$(VIEWS)/bct_top_shift_%.lib: $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef $(TOP_VIEWS)/bct_bank_%.lib \
		$(TOP_FINAL_SHIFT_SDC) $(VIEW_KIT)/kit.stamp $(VIEW_KIT)/setRC.tcl $(TOP_VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)/logs
	$(TOP_VIEW_ENV) PLATFORM_DIR=$(VIEW_KIT) SDC=$(TOP_FINAL_SHIFT_SDC) MODE=shift CORNER=$* \
		$(call pnr_run,$(TOP_FLOW)/abstract.tcl,$(VIEWS)/logs/abstract_shift_$*.log,$(TOP_VIEW_THREADS))

$(VIEWS)/bct_top_%.lib: $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef $(TOP_VIEWS)/bct_bank_%.lib $(TOP_FINAL_SDC) \
		$(TOP_VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)/logs
	$(TOP_VIEW_ENV) CORNER=$* $(call pnr_run,$(TOP_FLOW)/abstract.tcl,$(VIEWS)/logs/abstract_$*.log,$(TOP_VIEW_THREADS))

$(VIEWS)/bct_top.lef: $(VIEWS)/bct_top_SS.lib

$(VIEWS)/bct_top.gds: $(TOP_FINAL)/6_final.gds
	$(view_copy)

$(VIEWS)/bct_top.v: $(TOP_FINAL)/6_final.v
	$(view_copy)

# BANK
$(VIEWS)/bct_bank.gds: $(BANK_BUILD)/6_final.gds
	$(view_copy)

$(VIEWS)/bct_bank.lef: $(BANK_VIEWS)/bct_bank.lef
	$(view_copy)

$(VIEWS)/bct_bank.v: $(BANK_VIEWS)/bct_bank.v
	$(view_copy)

$(VIEWS)/bct_bank_%.lib: $(BANK_VIEWS)/bct_bank_%.lib
	$(view_copy)

# PARASITICS
# Both levels deliver the sign-off run's own extraction, one file a corner, so that a timer of the views sees the
# parasitics that sign-off timed. The run's report must list the level's final DEF, as it stands, among its inputs.
define view_spef
	@mkdir -p $(@D)
	@grep -qs "6_final.def\": \"$$(sha256sum < $(word 2,$^) | cut -c1-64)\"" $(call view_signoff,$(1))/report.json || \
		{ echo "FAIL views: no finished sign-off run in $(call view_signoff,$(1)) of $(word 2,$^) as it stands"; false; }
	cp $< $@
endef

$(VIEWS)/bct_top_%.spef: $(TOP_SIGNOFF_DIR)/parasitics/%.spef $(TOP_FINAL)/6_final.def
	$(call view_spef,bct_top)

$(VIEWS)/bct_bank_%.spef: $(VIEW_SIGNOFF)/bct_bank/parasitics/%.spef $(BANK_BUILD)/6_final.def
	$(call view_spef,bct_bank)

# The views never fall back on the router's extraction.
$(VIEW_SIGNOFF)/%.spef:
	@echo "FAIL views: $@ is missing; the views take the parasitics of each level's sign-off run"
	@false

# LIBERTY OF THE VIEW SESSIONS
# The kit's clock gates have a fall arc from CLK to GCLK on the condition ENA + !ENA * SE beside their plain arc. With
# scan_en held high that condition is true, and the timer then drops the plain arc, so no rising clock passes a gate
# in the shift mode and the gated registers leave the tree. The sessions below therefore read the kit through a folder
# whose sequential Liberty has that condition removed from the fall arcs, as the sign-off run reads it. Pulse width
# and power keep their conditions, and every other file is a link.
VIEW_KIT_CONDITION = when : "(ENA) + (!ENA * SE)";

$(VIEW_KIT)/kit.stamp:
	rm -rf $(VIEW_KIT)
	mkdir -p $(VIEW_KIT)/lib/NLDM
	ln -s $(KIT)/lef $(VIEW_KIT)/lef
	@for file in $(KIT_LIB)/*; do \
		copy=$(VIEW_KIT)/lib/NLDM/$$(basename $$file); \
		case $$(basename $$file) in \
		asap7sc7p5t_SEQ_*.lib) \
			awk -v condition='$(VIEW_KIT_CONDITION)' \
				'!(index($$0, condition) && last ~ /timing_type : combinational_fall;/) { print } { last = $$0 }' \
				$$file > $$copy; \
			if grep -q 'cell (ICG' $$file && cmp -s $$file $$copy; then \
				echo "FAIL views: $$file has clock gates but no arc on the condition that is removed"; exit 1; \
			fi ;; \
		*) ln -s $$file $$copy ;; \
		esac; \
	done
	touch $@

# The view session reads its constraints with the kit's wire values.
$(VIEW_KIT)/setRC.tcl: $(VIEW_KIT)/kit.stamp
	ln -sf $(KIT)/setRC.tcl $@

# CONSTRAINTS
# Plain SDC for a timer without the sign-off command's SDC helper, one file a mode and corner. Each clock reference of
# the port budgets is resolved on the final layout and the sign-off run's parasitics, in a session with that corner
# alone, because sign-off picks the reference register at each corner in a session of its own.
VIEW_SDC_OPENROAD ?= openroad
VIEW_SDC_RUN = PLATFORM_DIR=$(VIEW_KIT) $(VIEW_SDC_OPENROAD) -exit -no_init -no_splash -threads 1
view_def = $(if $(filter bct_top,$(1)),$(TOP_FINAL),$(BANK_BUILD))/6_final.def

# $(call view_sdc_rule,LEVEL,MODE,CORNER)
define view_sdc_rule
$(VIEWS)/$(1).$(2).$(3).sdc: $(call view_constraints,$(1),$(2)) $(call view_def,$(1)) $(VIEWS)/$(1)_$(3).spef \
		$(if $(filter bct_top,$(1)),$(VIEWS)/bct_bank.lef $(VIEWS)/bct_bank_$(3).lib) \
		$(VIEW_KIT)/kit.stamp scripts/write_plain_sdc.tcl flow/lib/kit.tcl
	@mkdir -p $(VIEWS)/logs
	SDC=$$< OUTPUT=$$@ DEF=$(call view_def,$(1)) CORNER=$(3) SPEF=$(VIEWS)/$(1)_$(3).spef \
		$(if $(filter bct_top,$(1)),MACROS='$(TOP_MACROS)' BLOCK=bct_bank BLOCK_VIEWS=$(VIEWS),MACROS='$(BANK_MACROS)') \
		$(VIEW_SDC_RUN) scripts/write_plain_sdc.tcl > $(VIEWS)/logs/sdc_$(1).$(2).$(3).log 2>&1 || \
		{ tail -n 20 $(VIEWS)/logs/sdc_$(1).$(2).$(3).log; false; }
endef

$(foreach level,bct_top bct_bank,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call view_sdc_rule,$(level),$(mode),$(corner))))))

# PLAIN SDC AGAINST THE SIGN-OFF RUN
# A timing session of the views alone at each corner, setup and hold, with the worst slack of each port group set
# against the sign-off run's figure for the same ports. The budgets are whole picoseconds, and with the same netlist,
# parasitics and reference register the two agree to the femtosecond, so a difference above 1 ps is a difference of
# constraints, reference or parasitics.
VIEW_SDC_STA ?= sta
VIEW_SDC_TOLERANCE_PS := 1

# $(call view_sdc_check,LEVEL,MODE,CORNER)
view_sdc_check = PLATFORM_DIR=$(VIEW_KIT) LEVEL=$(1) MODE=$(2) CORNER=$(3) CHECKS='setup hold' NETLIST=$(VIEWS)/$(1).v \
	SDC=$(VIEWS)/$(1).$(2).$(3).sdc SPEF=$(VIEWS)/$(1)_$(3).spef CONSTRAINTS=$(call view_constraints,$(1),$(2)) \
	SIGNOFF=$(call view_signoff,$(1))/timing/$(2)/$(3)/sta.tsv TOLERANCE_PS=$(VIEW_SDC_TOLERANCE_PS) \
	$(if $(filter bct_top,$(1)),MACROS='$(TOP_MACROS)' BLOCK_LIB=$(VIEWS)/bct_bank_$(3).lib,MACROS='$(BANK_MACROS)') \
	$(VIEW_SDC_STA) -no_splash -exit scripts/check_plain_sdc.tcl

.PHONY: check-views-sdc
check-views-sdc: $(VIEW_SDC_FILES) $(VIEWS)/bct_top.v $(VIEWS)/bct_bank.v $(VIEW_KIT)/kit.stamp \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/bct_top_$(corner).spef $(VIEWS)/bct_bank_$(corner).spef \
		$(VIEWS)/bct_bank_$(corner).lib)
	@failed=0; \
	$(foreach level,bct_bank bct_top,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	{ $(call check_run,views_sdc_$(level)_$(mode)_$(corner),PASS,$(call view_sdc_check,$(level),$(mode),$(corner))); } \
	  || failed=1;))) \
	[ $$failed -eq 0 ]

# CHECKSUMS
$(VIEWS)/SHA256SUMS: $(VIEW_FILES)
	cd $(VIEWS) && sha256sum $(notdir $^) > SHA256SUMS
