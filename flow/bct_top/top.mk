# TOP LEVEL STAGES
# Included at the end of flow/flow.mk, whose kit files, KIT_DONT_USE and BANK_SDC the rules below read.
TOP_BUILD = $(BUILD)/bct_top
TOP_FLOW := flow/bct_top
TOP_LOGS = $(TOP_BUILD)/logs
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_THREADS := 8

TOP_MACROS := fakeram7_256x32 fakeregfile_64x64
TOP_SDC := constraints/bct_top.func.sdc
TOP_RTL_DIR := rtl
TOP_NETLIST = $(TOP_BUILD)/synth.v
TOP_CORNERS := SS TT FF

# The bank's views come from its routed database, with its clock tree, and are made by the bank's own rules.
TOP_VIEWS = $(BANK_VIEWS)
TOP_BANK_LIBS = $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/bct_bank_$(corner).lib)

# The reset synchronizers are the top's only flops with an asynchronous clear, so that flop is allowed here.
TOP_DONT_USE = $(filter-out DFFASRHQN*,$(KIT_DONT_USE))
ifeq ($(strip $(KIT_DONT_USE)),)
$(error top.mk: KIT_DONT_USE is empty; include this file at the end of flow/flow.mk)
endif

# The top stitches only its own chains. Chains 0 to 15 pass through the banks and are wired in the RTL. Each of the
# top's chains stays in one strip beside the banks.
TOP_SCAN_CHAINS := 16 17 18 19
TOP_SCAN_STRIPS := bct_bank
TOP_SCAN_SWAP := scripts/scan_swap.tcl
TOP_SCAN_STITCH := scripts/scan_stitch.tcl
TOP_SCAN_REORDER := scripts/scan_reorder.tcl

TOP_ENV = PLATFORM_DIR=$(KIT) FLOW_THREADS=$(TOP_THREADS) BANK_DIR=$(TOP_VIEWS) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
	DONT_USE='$(TOP_DONT_USE)' SCAN_SWAP_TCL=$(TOP_SCAN_SWAP) SCAN_STITCH_TCL=$(TOP_SCAN_STITCH) SCAN_REORDER_TCL=$(TOP_SCAN_REORDER) \
	SCAN_CHAINS='$(TOP_SCAN_CHAINS)' SCAN_STRIPS=$(TOP_SCAN_STRIPS)

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-eco top-final top-gds top-clean

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-pdn: $(TOP_BUILD)/2_2_pdn.odb
top-place: $(TOP_BUILD)/3_place.def
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.def
top-eco: $(TOP_BUILD)/6_eco.def
top-final: $(TOP_BUILD)/6_final.def
top-gds: $(TOP_BUILD)/6_final.gds

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and settings and is rewritten only when that hash changes.
define top_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

define top_stage
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(TOP_ENV) $(2) $(call pnr_run,$(TOP_FLOW)/$(1).tcl,$(TOP_LOGS)/$(1).log,$(TOP_THREADS))
endef

# SYNTHESIS
# The bank is a hardened block: its Liberty cell stands in place of its RTL, which synthesis then leaves alone.
TOP_SYNTH_ENV = SYNTH_TOP=bct_top SYNTH_FILES=$(TOP_RTL_DIR)/bct_top.v SYNTH_LIBRARY_DIRS=$(TOP_RTL_DIR) \
	SYNTH_LIBERTY='$(KIT_CELLS_SS) $(TOP_VIEWS)/bct_bank_SS.lib $(foreach macro,$(TOP_MACROS),$(KIT_LIB)/$(macro).lib)' \
	SYNTH_LEF='$(KIT_CELL_LEF) $(TOP_VIEWS)/bct_bank.lef $(foreach macro,$(TOP_MACROS),$(KIT_LEF)/$(macro).lef)' \
	SYNTH_WIRE_RC=$(KIT)/setRC.tcl SYNTH_DONT_USE='$(TOP_DONT_USE)' SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIRS=/opt/signoff \
	SYNTH_EFFORT=medium SYNTH_THREADS=$(TOP_THREADS) SYNTH_OUTPUT=$(TOP_NETLIST) SYNTH_REPORTS=$(TOP_REPORTS)/synth

$(TOP_BUILD)/synth.stamp: $(wildcard $(TOP_RTL_DIR)/*.v) $(TOP_SDC) $(TOP_VIEWS)/bct_bank_SS.lib $(TOP_VIEWS)/bct_bank.lef \
		tools/synth.tcl tools/tools.mk FORCE
	$(call top_stamp,$(TOP_SYNTH_ENV))

$(TOP_NETLIST): $(TOP_BUILD)/synth.stamp
	@mkdir -p $(TOP_LOGS)
	$(TOP_SYNTH_ENV) $(call synth_run,$(TOP_LOGS)/synth.log) || { tail -n 30 $(TOP_LOGS)/synth.log; false; }

# FLOORPLAN, WITH THE SCAN FLOPS
# Every corner's view is made here, although the stages time the slow corner only, because the early sign-off run on
# the placed design reads all three. The bank width and the west strip are those of RTL freeze unless the second
# floorplan gives its own.
TOP_BANK_WIDTH := 291.33
TOP_WEST_STRIP := 24.192

$(TOP_BUILD)/floorplan.stamp: $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS)/bct_bank.lef $(TOP_BANK_LIBS) flow/lib/kit.tcl \
		$(TOP_FLOW)/setup.tcl $(TOP_FLOW)/report.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_SCAN_SWAP) FORCE
	$(call top_stamp,$(TOP_DONT_USE) $(TOP_BANK_WIDTH) $(TOP_WEST_STRIP))

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call top_stage,floorplan,BANK_WIDTH=$(TOP_BANK_WIDTH) WEST_STRIP=$(TOP_WEST_STRIP) OUTPUT_DB=$@)

# POWER GRID
$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/floorplan.stamp $(TOP_FLOW)/pdn.tcl FORCE
	$(call top_stamp,)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/pdn.stamp $(TOP_BUILD)/2_1_floorplan.odb
	$(call top_stage,pdn,INPUT_DB=$(TOP_BUILD)/2_1_floorplan.odb OUTPUT_DB=$@)

# PLACEMENT, WITH THE SCAN CHAINS
# Target density of global placement (place.tcl), unless a later floorplan gives its own.
TOP_PLACE_DENSITY := 0.72

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/pdn.stamp $(TOP_FLOW)/place.tcl $(TOP_SCAN_STITCH) FORCE
	$(call top_stamp,$(TOP_SCAN_CHAINS) $(TOP_SCAN_STRIPS) $(TOP_PLACE_DENSITY))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp $(TOP_BUILD)/2_2_pdn.odb
	$(call top_stage,place,PLACE_DENSITY=$(TOP_PLACE_DENSITY) INPUT_DB=$(TOP_BUILD)/2_2_pdn.odb OUTPUT_DB=$@ OUTPUT_DEF=$(TOP_BUILD)/3_place.def)

$(TOP_BUILD)/3_place.def: $(TOP_BUILD)/3_place.odb

# CLOCK TREE
# From the clock tree on, hold is repaired at the fast corner too.
TOP_LATE_CORNERS := SS FF

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.stamp $(TOP_FLOW)/cts.tcl $(TOP_SCAN_REORDER) FORCE
	$(call top_stamp,$(TOP_LATE_CORNERS))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp $(TOP_BUILD)/3_place.odb
	$(call top_stage,cts,CORNERS='$(TOP_LATE_CORNERS)' INPUT_DB=$(TOP_BUILD)/3_place.odb OUTPUT_DB=$@)

# ROUTING
# Detailed routing is called up to TOP_ROUTE_CALLS times while violations are left.
TOP_ROUTE_CALLS := 3

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/cts.stamp $(TOP_FLOW)/route.tcl FORCE
	$(call top_stamp,$(TOP_LATE_CORNERS) $(TOP_ROUTE_CALLS))

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.stamp $(TOP_BUILD)/4_cts.odb
	$(call top_stage,route,CORNERS='$(TOP_LATE_CORNERS)' ROUTE_CALLS=$(TOP_ROUTE_CALLS) INPUT_DB=$(TOP_BUILD)/4_cts.odb OUTPUT_DB=$@ OUTPUT_DEF=$(TOP_BUILD)/5_route.def)

$(TOP_BUILD)/5_route.def: $(TOP_BUILD)/5_route.odb

# ECO
# Hold is repaired to 5 ps over sign-off's limit, for the fill and the last extraction still to come.
TOP_ECO_HOLD_MARGIN := 5

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/route.stamp $(TOP_FLOW)/eco.tcl $(ROUTED_REPAIR_TCL) FORCE
	$(call top_stamp,$(TOP_LATE_CORNERS) $(TOP_ECO_HOLD_MARGIN))

$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/eco.stamp $(TOP_BUILD)/5_route.odb
	$(call top_stage,eco,CORNERS='$(TOP_LATE_CORNERS)' INPUT_DB=$(TOP_BUILD)/5_route.odb OUTPUT_DB=$@ OUTPUT_DEF=$(TOP_BUILD)/6_eco.def \
		ROUTED_REPAIR_TCL=$(ROUTED_REPAIR_TCL) ROUTED_REPAIR_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN))

$(TOP_BUILD)/6_eco.def: $(TOP_BUILD)/6_eco.odb

# FINAL DATABASE
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/eco.stamp $(TOP_FLOW)/final.tcl FORCE
	$(call top_stamp,$(TOP_LATE_CORNERS))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/final.stamp $(TOP_BUILD)/6_eco.odb
	$(call top_stage,final,CORNERS='$(TOP_LATE_CORNERS)' INPUT_DB=$(TOP_BUILD)/6_eco.odb OUTPUT_DB=$@ \
		OUTPUT_DEF=$(TOP_BUILD)/6_final.def OUTPUT_NETLIST=$(TOP_BUILD)/6_final.v OUTPUT_SPEF=$(TOP_BUILD)/6_final.spef)

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb

# GDS
# The top's DEF is streamed with the kit's cell layouts, and each bank takes the cell of the bank's own GDS. The
# macros have no layout and stay empty cells (black boxes).
TOP_GDS_ENV = PLATFORM_DIR=$(KIT) TOP=bct_top BLACK_BOXES='$(TOP_MACROS) $(BANK_MACROS)' \
	LEF_FILES='$(KIT_CELL_LEF) $(foreach macro,$(TOP_MACROS),$(KIT_LEF)/$(macro).lef) $(TOP_VIEWS)/bct_bank.lef' \
	PARTITION_GDS='bct_bank=$(BANK_BUILD)/6_final.gds' \
	GDS_FILES='$(foreach vt,R L SL,asap7sc7p5t_28_$(vt)_220121a.gds)'

$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/final.stamp $(TOP_FLOW)/gds.py FORCE
	$(call top_stamp,$(TOP_GDS_ENV))

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.stamp $(TOP_BUILD)/6_final.def $(BANK_BUILD)/6_final.gds
	@mkdir -p $(TOP_LOGS)
	$(TOP_GDS_ENV) DEF=$(TOP_BUILD)/6_final.def GDS=$@.part $(LAYOUT_PYTHON) $(TOP_FLOW)/gds.py > $(TOP_LOGS)/gds.log 2>&1 \
		|| { tail -n 20 $(TOP_LOGS)/gds.log; rm -f $@.part; false; }
	mv $@.part $@

# FINAL LAYOUT OF THE DOWNSTREAM TARGETS
# Flat timing, the budgets, the views and the own checks read the top's final layout and its constraints from here.
# The defaults are this flow's own. The ECO of release 1.3 points them at its layout and its patched constraints.
TOP_FINAL ?= $(TOP_BUILD)
TOP_FINAL_CONSTRAINTS ?= constraints
TOP_FINAL_SDC = $(TOP_FINAL_CONSTRAINTS)/bct_top.func.sdc
TOP_FINAL_SHIFT_SDC = $(TOP_FINAL_CONSTRAINTS)/bct_top.shift.sdc
TOP_SIGNOFF_DIR ?= $(BUILD)/signoff/bct_top

# FLAT TIMING
# Both levels from their routed netlists and parasitics, one session for each mode and corner: setup at the slow
# corner, hold at the slow and the fast one. The target fails on any negative slack.
TOP_FLAT_RUNS := func/SS func/FF shift/SS shift/FF
TOP_FLAT_REPORTS ?= $(TOP_REPORTS)/flat
TOP_FLAT_LOGS ?= $(TOP_LOGS)
TOP_FLAT_ENV = PLATFORM_DIR=$(KIT) TOP=bct_top PARTITION=bct_bank TOP_MACROS='$(TOP_MACROS)' PARTITION_MACROS='$(BANK_MACROS)' \
	TOP_NETLIST=$(TOP_FINAL)/6_final.v TOP_SPEF=$(TOP_FINAL)/6_final.spef \
	PARTITION_NETLIST=$(BANK_VIEWS)/bct_bank.v PARTITION_SPEF=$(BANK_VIEWS)/bct_bank_SS.spef \
	PARTITION_SDC=$(TOP_FINAL_CONSTRAINTS)/bct_top.flat.sdc

.PHONY: top-flat-timing
top-flat-timing: $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(BANK_VIEWS)/bct_bank.v $(BANK_VIEWS)/bct_bank_SS.lib
	@mkdir -p $(TOP_FLAT_REPORTS) $(TOP_FLAT_LOGS)
	@failed=0; for run in $(TOP_FLAT_RUNS); do \
		mode=$${run%/*}; corner=$${run#*/}; \
		$(TOP_FLAT_ENV) MODE=$$mode CORNER=$$corner SDC=$(TOP_FINAL_CONSTRAINTS)/bct_top.$$mode.sdc \
			REPORT=$(TOP_FLAT_REPORTS)/$$mode.$$corner.txt \
			$(call pnr_run,scripts/flat_timing.tcl,$(TOP_FLAT_LOGS)/flat_$$mode.$$corner.log,$(TOP_THREADS)) || failed=1; \
		grep -h "^PASS\|^FAIL" $(TOP_FLAT_LOGS)/flat_$$mode.$$corner.log || { echo "FAIL flat timing $$mode $$corner: no verdict"; failed=1; }; \
	done; exit $$failed

# The same session on a copy of the partition's derate that leaves out the waiter memory must stop with a FAIL line
# that names it.
TOP_FLAT_BAD = $(TOP_FLAT_REPORTS)/bad

.PHONY: top-flat-timing-bad
top-flat-timing-bad: $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(BANK_VIEWS)/bct_bank.v $(BANK_VIEWS)/bct_bank_SS.lib
	@mkdir -p $(TOP_FLAT_BAD)
	@sed 's# \*/fakeram7_64x28##' $(TOP_FINAL_CONSTRAINTS)/bct_top.flat.sdc > $(TOP_FLAT_BAD)/bct_top.flat.sdc
	@! cmp -s $(TOP_FINAL_CONSTRAINTS)/bct_top.flat.sdc $(TOP_FLAT_BAD)/bct_top.flat.sdc
	@$(TOP_FLAT_ENV) PARTITION_SDC=$(TOP_FLAT_BAD)/bct_top.flat.sdc MODE=func CORNER=SS \
		SDC=$(TOP_FINAL_CONSTRAINTS)/bct_top.func.sdc REPORT=$(TOP_FLAT_BAD)/func.SS.txt \
		$(call pnr_run,scripts/flat_timing.tcl,$(TOP_FLAT_BAD)/flat.log,$(TOP_THREADS)); status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL flat timing: memory fakeram7_64x28 ' $(TOP_FLAT_BAD)/flat.log; then \
		echo "PASS top-flat-timing-bad: $$(grep '^FAIL' $(TOP_FLAT_BAD)/flat.log)"; \
	else \
		echo "FAIL top-flat-timing-bad: exit $$status without the derate's FAIL line, see $(TOP_FLAT_BAD)/flat.log"; exit 1; \
	fi

top-clean:
	rm -rf $(TOP_BUILD)
