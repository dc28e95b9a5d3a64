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

# TARGET NETLIST
# The patched RTL's netlist with the scan structure of the routed base: every register keeps its cell and scan
# wiring, and the new scan flops join the chain with room nearest to the anchor register.
ECO_BASE = $(TOP_BUILD)
ECO_ANCHOR := u_egress.flush_sent$$_DFFE_PP_
ECO_TARGET = $(ECO_BUILD)/target.v

$(ECO_BUILD)/target.stamp: $(ECO_NETLIST) $(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.def scripts/eco_target_netlist.py FORCE
	$(call top_stamp,$(ECO_ANCHOR) $(TOP_SCAN_CHAINS))

$(ECO_TARGET): $(ECO_BUILD)/target.stamp
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	python3 scripts/eco_target_netlist.py --base $(ECO_BASE)/6_final.v --base-def $(ECO_BASE)/6_final.def \
		--new $(ECO_NETLIST) --chains '$(TOP_SCAN_CHAINS)' --anchor '$(ECO_ANCHOR)' --output $@.part \
		--summary $(ECO_REPORTS)/target.json > $(ECO_LOGS)/target.log 2>&1 || { cat $(ECO_LOGS)/target.log; false; }
	mv $@.part $@

# LAYOUT STAGES
# The base database is the routed 1.2 top. Its DEF stands for it in the stamps, since the database file itself holds
# the time it was written.
ECO_ENV = $(subst SDC=$(TOP_SDC),SDC=$(ECO_SDC),$(TOP_ENV)) CORNERS='$(TOP_LATE_CORNERS)'
ECO_OVERFLOW_LIMIT := 10

define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) $(2) $(call pnr_run,$(1),$(ECO_LOGS)/$(notdir $(basename $(1))).log,$(TOP_THREADS))
endef

$(ECO_BUILD)/update.stamp: $(ECO_TARGET) $(ECO_BASE)/6_final.def $(ECO_SRC)/sources.stamp eco/update.tcl $(ECO_NETLIST_TCL) \
		$(TOP_FLOW)/setup.tcl $(TOP_FLOW)/report.tcl flow/lib/kit.tcl FORCE
	$(call top_stamp,$(ECO_ENV) $(ECO_OVERFLOW_LIMIT))

$(ECO_BUILD)/7_1_update.odb: $(ECO_BUILD)/update.stamp
	$(call eco_stage,eco/update.tcl,INPUT_DB=$(ECO_BASE)/6_final.odb ECO_TARGET=$(ECO_TARGET) \
		ECO_NETLIST_TCL=$(ECO_NETLIST_TCL) ECO_OVERFLOW_LIMIT=$(ECO_OVERFLOW_LIMIT) OUTPUT_DB=$@ \
		OUTPUT_DEF=$(ECO_BUILD)/7_1_update.def)

# The repair stage is the top's own, on extracted wires.
$(ECO_BUILD)/repair.stamp: $(ECO_BUILD)/update.stamp $(TOP_FLOW)/eco.tcl $(ROUTED_REPAIR_TCL) FORCE
	$(call top_stamp,$(TOP_ECO_HOLD_MARGIN))

$(ECO_BUILD)/7_2_repair.odb: $(ECO_BUILD)/repair.stamp $(ECO_BUILD)/7_1_update.odb
	$(call eco_stage,$(TOP_FLOW)/eco.tcl,INPUT_DB=$(ECO_BUILD)/7_1_update.odb OUTPUT_DB=$@ \
		OUTPUT_DEF=$(ECO_BUILD)/7_2_repair.def ROUTED_REPAIR_TCL=$(ROUTED_REPAIR_TCL) \
		ROUTED_REPAIR_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN))

# The fill goes back in the top's own final stage, which writes the netlist and parasitics. A make that reads this
# layout downstream, with TOP_FINAL set to it (eco/checks.mk), has no rule for the final files, so it can remake
# neither them nor the stages under them.
ifneq ($(abspath $(TOP_FINAL)),$(abspath $(ECO_BUILD)))
$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/repair.stamp $(TOP_FLOW)/final.tcl FORCE
	$(call top_stamp,)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/final.stamp $(ECO_BUILD)/7_2_repair.odb
	$(call eco_stage,$(TOP_FLOW)/final.tcl,INPUT_DB=$(ECO_BUILD)/7_2_repair.odb OUTPUT_DB=$@ \
		OUTPUT_DEF=$(ECO_BUILD)/6_final.def OUTPUT_NETLIST=$(ECO_BUILD)/6_final.v OUTPUT_SPEF=$(ECO_BUILD)/6_final.spef)

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/final.stamp $(TOP_FLOW)/gds.py FORCE
	$(call top_stamp,$(TOP_GDS_ENV))

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/gds.stamp $(ECO_BUILD)/6_final.def $(BANK_BUILD)/6_final.gds
	@mkdir -p $(ECO_LOGS)
	$(TOP_GDS_ENV) DEF=$(ECO_BUILD)/6_final.def GDS=$@.part $(LAYOUT_PYTHON) $(TOP_FLOW)/gds.py > $(ECO_LOGS)/gds.log 2>&1 \
		|| { tail -n 20 $(ECO_LOGS)/gds.log; rm -f $@.part; false; }
	mv $@.part $@
endif

.PHONY: eco-target eco-update eco-repair eco-final eco-gds
eco-target: $(ECO_TARGET)
eco-update: $(ECO_BUILD)/7_1_update.odb
eco-repair: $(ECO_BUILD)/7_2_repair.odb
eco-final: $(ECO_BUILD)/6_final.def
eco-gds: $(ECO_BUILD)/6_final.gds

# CHANGE LIST
# Every cell added, removed or changed and every net connected differently, against the base's final netlist. The
# committed list must equal the one just made.
ECO_CHANGES := eco/changes.txt

.PHONY: eco-changes
eco-changes: $(ECO_BUILD)/6_final.v $(ECO_BASE)/6_final.v scripts/eco_change_list.py
	python3 scripts/eco_change_list.py --base $(ECO_BASE)/6_final.v --eco $(ECO_BUILD)/6_final.v --output $(ECO_BUILD)/changes.txt
	@cmp -s $(ECO_BUILD)/changes.txt $(ECO_CHANGES) && echo "pass eco-changes: $(ECO_CHANGES) is the list just made" || \
		{ echo "FAIL eco-changes: $(ECO_CHANGES) differs from $(ECO_BUILD)/changes.txt"; diff $(ECO_CHANGES) $(ECO_BUILD)/changes.txt | head -n 20; false; }

# LAYOUT PICTURE
# The ECO layout with the cells that the change list adds in red, for the documents. It reads the layout as it stands.
.PHONY: eco-layout-image
eco-layout-image:
	$(LAYOUT_PICTURE_PYTHON) scripts/layout_pictures.py $(ECO_BUILD)/6_final.def doc/images/bct_top_eco.png \
	  --partition bct_bank=$(CHECK_BANK_DEF) --highlight $(ECO_CHANGES) \
	  $(foreach lef,$(LAYOUT_PICTURE_LEF) $(CHECK_TOP_LEF) $(CHECK_BANK_LEF),--lef $(lef))

include eco/checks.mk
-include eco/bench.mk
-include eco/formal.mk
