# HAND-OFF VIEWS
# Both levels in one folder, from their final layouts. The top's Liberty and LEF are written here, one corner a
# session as for the bank. Everything else is copied from the layouts and the bank's views.
VIEWS = $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
TOP_VIEW_THREADS := 4

TOP_VIEW_ENV = PLATFORM_DIR=$(KIT) FLOW_THREADS=$(TOP_VIEW_THREADS) BANK_DIR=$(TOP_VIEWS) SDC=$(TOP_SDC) \
	INPUT_DB=$(TOP_BUILD)/6_final.odb SPEF=$(TOP_BUILD)/6_final.spef OUTPUT_DIR=$(VIEWS) WORK_DIR=$(VIEWS)/work

VIEW_FILES = $(foreach level,bct_top bct_bank,\
	$(VIEWS)/$(level).gds $(VIEWS)/$(level).lef $(VIEWS)/$(level).v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(level)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(level).$(mode).sdc)) \
	$(VIEWS)/bct_top.spef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/bct_bank_$(corner).spef)

.PHONY: views
views: $(VIEWS)/SHA256SUMS

define view_copy
	@mkdir -p $(@D)
	cp $< $@
endef

# TOP
$(VIEWS)/bct_top_%.lib: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_VIEWS)/bct_bank_%.lib $(TOP_SDC) \
		flow/lib/kit.tcl $(TOP_FLOW)/abstract.tcl
	@mkdir -p $(VIEWS)/logs
	$(TOP_VIEW_ENV) CORNER=$* $(call pnr_run,$(TOP_FLOW)/abstract.tcl,$(VIEWS)/logs/abstract_$*.log,$(TOP_VIEW_THREADS))

$(VIEWS)/bct_top.lef: $(VIEWS)/bct_top_SS.lib

$(VIEWS)/bct_top.gds: $(TOP_BUILD)/6_final.gds
	$(view_copy)

$(VIEWS)/bct_top.v: $(TOP_BUILD)/6_final.v
	$(view_copy)

$(VIEWS)/bct_top.spef: $(TOP_BUILD)/6_final.spef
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

# The bank's SPEF of each corner is written in the session that writes its Liberty.
$(VIEWS)/bct_bank_%.spef: $(BANK_VIEWS)/bct_bank_%.lib
	@mkdir -p $(@D)
	cp $(BANK_VIEWS)/bct_bank_$*.spef $@

# CONSTRAINTS
$(VIEWS)/%.sdc: constraints/%.sdc
	$(view_copy)

# CHECKSUMS
$(VIEWS)/SHA256SUMS: $(VIEW_FILES)
	cd $(VIEWS) && sha256sum $(notdir $^) > SHA256SUMS
