# RELEASE 1.3: FLUSH TAG, AS AN ECO OF THE ROUTED TOP
# The 1.2 sources stay as they are. The change is a patch for the top's RTL and one for the bench, applied to a copy
# under ECO_SRC, and the stages below work on the routed 1.2 top.
ECO_BUILD = $(BUILD)/bct_top_eco
ECO_SRC = $(BUILD)/eco/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_SDC_PATCH := eco/constraints.patch
ECO_TB_PATCH := eco/tb.patch
ECO_SDC = $(ECO_SRC)/constraints/bct_top.func.sdc
ECO_SHIFT_SDC = $(ECO_SRC)/constraints/bct_top.shift.sdc

# PATCHED SOURCES
# The copy is made again only when a source or a patch changes its content.
ECO_SOURCES := $(sort $(wildcard rtl/*.v)) tb/bct_top_tb.sv $(sort $(wildcard constraints/bct_top.*.sdc))

$(ECO_SRC)/sources.stamp: $(ECO_SOURCES) $(ECO_RTL_PATCH) $(ECO_SDC_PATCH) $(wildcard $(ECO_TB_PATCH)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(ECO_SRC)/patched: $(ECO_SRC)/sources.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/constraints
	mkdir -p $(ECO_SRC)/tb $(ECO_SRC)/constraints
	cp -r rtl $(ECO_SRC)/rtl
	cp tb/bct_top_tb.sv $(ECO_SRC)/tb/
	cp constraints/bct_top.func.sdc constraints/bct_top.shift.sdc $(ECO_SRC)/constraints/
	patch -s -d $(ECO_SRC) -p1 < $(ECO_RTL_PATCH)
	patch -s -d $(ECO_SRC) -p1 < $(ECO_SDC_PATCH)
	if [ -f $(ECO_TB_PATCH) ]; then patch -s -d $(ECO_SRC) -p1 < $(ECO_TB_PATCH); fi
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

# SYNTHESIS OF THE PATCHED RTL
# The same settings as the top's own synthesis. This netlist is what sign-off compares the ECO's layout with, and the
# source of the logic that the ECO copies into the routed database.
ECO_NETLIST = $(ECO_BUILD)/synth.v
ECO_LOGS = $(ECO_BUILD)/logs
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_SYNTH_ENV = $(subst SYNTH_FILES=rtl/bct_top.v SYNTH_LIBRARY_DIRS=rtl,SYNTH_FILES=$(ECO_SRC)/rtl/bct_top.v SYNTH_LIBRARY_DIRS=$(ECO_SRC)/rtl,\
	$(subst SYNTH_OUTPUT=$(TOP_NETLIST),SYNTH_OUTPUT=$(ECO_NETLIST),$(subst SYNTH_REPORTS=$(TOP_REPORTS)/synth,SYNTH_REPORTS=$(ECO_REPORTS)/synth,\
	$(subst SYNTH_SDC=$(TOP_SDC),SYNTH_SDC=$(ECO_SDC),$(TOP_SYNTH_ENV)))))

$(ECO_BUILD)/synth.stamp: $(ECO_SRC)/patched $(TOP_VIEWS)/bct_bank_SS.lib $(TOP_VIEWS)/bct_bank.lef tools/synth.tcl \
		tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_SRC)/sources.stamp $(sort $(filter-out FORCE $(ECO_SRC)/patched,$^)); echo '$(ECO_SYNTH_ENV)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(ECO_NETLIST): $(ECO_BUILD)/synth.stamp
	@mkdir -p $(ECO_LOGS)
	$(ECO_SYNTH_ENV) $(call synth_run,$(ECO_LOGS)/synth.log) || { tail -n 30 $(ECO_LOGS)/synth.log; false; }

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
