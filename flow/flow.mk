# BANK STAGES
BUILD ?= build
BANK_BUILD := $(BUILD)/bct_bank
BANK_FLOW := flow/bct_bank
BANK_LOGS := $(BANK_BUILD)/logs
BANK_REPORTS := $(BANK_BUILD)/reports
BANK_THREADS := 8

KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
KIT_LEF := $(KIT)/lef
KIT_CELLS_SS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(firstword $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))
KIT_CELL_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells that synthesis and repair leave alone: the platform's small cells that crowd the routes, scan flops and
# clock gates (added only by the scan scripts and the RTL), the flop with a Q output that has no scan twin, and
# latches and flops without a scan twin.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*

BANK_MACROS := fakeram_256x64 fakeram7_64x28
BANK_SDC := constraints/bct_bank.func.sdc
BANK_RTL_DIR := rtl
BANK_RTL := $(BANK_RTL_DIR)/bct_bank.v
BANK_NETLIST := $(BANK_BUILD)/synth.v
BANK_ENV = PLATFORM_DIR=$(KIT) FLOW_THREADS=$(BANK_THREADS) NETLIST=$(BANK_NETLIST) SDC=$(BANK_SDC) \
	DONT_USE='$(KIT_DONT_USE)' REPORT_DIR=$(BANK_REPORTS)

.PHONY: bank-synth bank-floorplan bank-pdn bank-place bank-cts bank-route bank-eco bank-final bank-gds bank-views \
	bank-check bank-clean FORCE

bank-synth: $(BANK_NETLIST)
bank-floorplan: $(BANK_BUILD)/1_floorplan.odb
bank-pdn: $(BANK_BUILD)/2_pdn.odb
bank-place: $(BANK_BUILD)/3_place.def
bank-cts: $(BANK_BUILD)/4_cts.odb
bank-route: $(BANK_BUILD)/5_route.def
bank-eco: $(BANK_BUILD)/6_eco.def
bank-final: $(BANK_BUILD)/6_final.def
bank-gds: $(BANK_BUILD)/6_final.gds

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and settings and is rewritten only when that hash changes, so a stage
# runs again when its inputs change in content, not when they are merely touched.
define bank_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

define bank_stage
	@mkdir -p $(BANK_LOGS) $(BANK_REPORTS)
	$(BANK_ENV) $(2) $(call pnr_run,$(BANK_FLOW)/$(1).tcl,$(BANK_LOGS)/$(1).log,$(BANK_THREADS))
endef

# SYNTHESIS
BANK_SYNTH_ENV = SYNTH_TOP=bct_bank SYNTH_FILES='$(BANK_RTL)' SYNTH_LIBRARY_DIRS=$(BANK_RTL_DIR) \
	SYNTH_LIBERTY='$(KIT_CELLS_SS) $(foreach macro,$(BANK_MACROS),$(KIT_LIB)/$(macro).lib)' \
	SYNTH_LEF='$(KIT_CELL_LEF) $(foreach macro,$(BANK_MACROS),$(KIT_LEF)/$(macro).lef)' \
	SYNTH_WIRE_RC=$(KIT)/setRC.tcl SYNTH_DONT_USE='$(KIT_DONT_USE)' SYNTH_SDC=$(BANK_SDC) SYNTH_SDC_DIRS=/opt/signoff \
	SYNTH_EFFORT=medium SYNTH_THREADS=$(BANK_THREADS) SYNTH_OUTPUT=$(BANK_NETLIST) SYNTH_REPORTS=$(BANK_REPORTS)/synth

$(BANK_BUILD)/synth.stamp: $(wildcard $(BANK_RTL_DIR)/*.v) $(BANK_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call bank_stamp,$(BANK_SYNTH_ENV))

$(BANK_NETLIST): $(BANK_BUILD)/synth.stamp
	@mkdir -p $(BANK_LOGS)
	$(BANK_SYNTH_ENV) $(call synth_run,$(BANK_LOGS)/synth.log) || { tail -n 30 $(BANK_LOGS)/synth.log; false; }

# FLOORPLAN, WITH THE SCAN FLOPS
# The width of RTL freeze (specification, section Floorplan). The second floorplan gives its own.
BANK_WIDTH := 291.33

$(BANK_BUILD)/floorplan.stamp: $(BANK_NETLIST) $(BANK_SDC) flow/lib/kit.tcl $(BANK_FLOW)/setup.tcl \
		$(BANK_FLOW)/floorplan.tcl scripts/scan_swap.tcl FORCE
	$(call bank_stamp,$(KIT_DONT_USE) $(BANK_WIDTH))

$(BANK_BUILD)/1_floorplan.odb: $(BANK_BUILD)/floorplan.stamp
	$(call bank_stage,floorplan,BANK_WIDTH=$(BANK_WIDTH) OUTPUT_DB=$@)

# POWER GRID
$(BANK_BUILD)/pdn.stamp: $(BANK_BUILD)/floorplan.stamp $(BANK_FLOW)/pdn.tcl FORCE
	$(call bank_stamp,)

$(BANK_BUILD)/2_pdn.odb: $(BANK_BUILD)/pdn.stamp $(BANK_BUILD)/1_floorplan.odb
	$(call bank_stage,pdn,INPUT_DB=$(BANK_BUILD)/1_floorplan.odb OUTPUT_DB=$@)

# PLACEMENT, WITH THE SCAN CHAINS
$(BANK_BUILD)/place.stamp: $(BANK_BUILD)/pdn.stamp $(BANK_FLOW)/place.tcl scripts/scan_stitch.tcl FORCE
	$(call bank_stamp,)

$(BANK_BUILD)/3_place.odb: $(BANK_BUILD)/place.stamp $(BANK_BUILD)/2_pdn.odb
	$(call bank_stage,place,INPUT_DB=$(BANK_BUILD)/2_pdn.odb OUTPUT_DB=$@ OUTPUT_DEF=$(BANK_BUILD)/3_place.def)

$(BANK_BUILD)/3_place.def: $(BANK_BUILD)/3_place.odb

# CLOCK TREE
# From the clock tree on, hold is repaired at the fast corner too.
BANK_LATE_CORNERS := SS FF

$(BANK_BUILD)/cts.stamp: $(BANK_BUILD)/place.stamp $(BANK_FLOW)/cts.tcl FORCE
	$(call bank_stamp,$(BANK_LATE_CORNERS))

$(BANK_BUILD)/4_cts.odb: $(BANK_BUILD)/cts.stamp $(BANK_BUILD)/3_place.odb
	$(call bank_stage,cts,CORNERS='$(BANK_LATE_CORNERS)' INPUT_DB=$(BANK_BUILD)/3_place.odb OUTPUT_DB=$@)

# ROUTING
$(BANK_BUILD)/route.stamp: $(BANK_BUILD)/cts.stamp $(BANK_FLOW)/route.tcl FORCE
	$(call bank_stamp,$(BANK_LATE_CORNERS))

$(BANK_BUILD)/5_route.odb: $(BANK_BUILD)/route.stamp $(BANK_BUILD)/4_cts.odb
	$(call bank_stage,route,CORNERS='$(BANK_LATE_CORNERS)' INPUT_DB=$(BANK_BUILD)/4_cts.odb OUTPUT_DB=$@ OUTPUT_DEF=$(BANK_BUILD)/5_route.def)

$(BANK_BUILD)/5_route.def: $(BANK_BUILD)/5_route.odb

# ECO
# One repair round on the routed database, with the sign-off parasitics when BANK_SPEF names them.
BANK_SPEF ?=

$(BANK_BUILD)/eco.stamp: $(BANK_BUILD)/route.stamp $(BANK_FLOW)/eco.tcl $(BANK_SPEF) FORCE
	$(call bank_stamp,$(BANK_SPEF))

$(BANK_BUILD)/6_eco.odb: $(BANK_BUILD)/eco.stamp $(BANK_BUILD)/5_route.odb
	$(call bank_stage,eco,CORNERS='$(BANK_LATE_CORNERS)' INPUT_DB=$(BANK_BUILD)/5_route.odb OUTPUT_DB=$@ OUTPUT_DEF=$(BANK_BUILD)/6_eco.def \
		SPEF=$(BANK_SPEF))

$(BANK_BUILD)/6_eco.def: $(BANK_BUILD)/6_eco.odb

# FINAL DATABASE
$(BANK_BUILD)/final.stamp: $(BANK_BUILD)/eco.stamp $(BANK_FLOW)/final.tcl FORCE
	$(call bank_stamp,$(BANK_LATE_CORNERS))

$(BANK_BUILD)/6_final.odb: $(BANK_BUILD)/final.stamp $(BANK_BUILD)/6_eco.odb
	$(call bank_stage,final,CORNERS='$(BANK_LATE_CORNERS)' INPUT_DB=$(BANK_BUILD)/6_eco.odb OUTPUT_DB=$@ \
		OUTPUT_DEF=$(BANK_BUILD)/6_final.def)

$(BANK_BUILD)/6_final.def: $(BANK_BUILD)/6_final.odb

# GDS
# The DEF is streamed with the kit's cell layouts. The macros have no layout and stay empty cells (black boxes).
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
BANK_GDS_ENV = PLATFORM_DIR=$(KIT) TOP=bct_bank BLACK_BOXES='$(BANK_MACROS)' \
	LEF_FILES='$(notdir $(KIT_CELL_LEF)) $(foreach macro,$(BANK_MACROS),$(macro).lef)' \
	GDS_FILES='$(foreach vt,R L SL,asap7sc7p5t_28_$(vt)_220121a.gds)'

$(BANK_BUILD)/gds.stamp: $(BANK_BUILD)/final.stamp $(BANK_FLOW)/gds.py FORCE
	$(call bank_stamp,$(BANK_GDS_ENV))

$(BANK_BUILD)/6_final.gds: $(BANK_BUILD)/gds.stamp $(BANK_BUILD)/6_final.def
	@mkdir -p $(BANK_LOGS)
	$(BANK_GDS_ENV) DEF=$(BANK_BUILD)/6_final.def GDS=$@.part $(LAYOUT_PYTHON) $(BANK_FLOW)/gds.py > $(BANK_LOGS)/gds.log 2>&1 \
		|| { tail -n 20 $(BANK_LOGS)/gds.log; rm -f $@.part; false; }
	mv $@.part $@

# VIEWS FOR THE TOP
# Liberty and SPEF at each corner, each corner in a session of its own. The LEF abstract and the netlist come from the
# slow corner's session.
BANK_VIEWS := $(BANK_BUILD)/views
BANK_VIEW_CORNERS := SS TT FF
BANK_VIEW_THREADS := 2
BANK_VIEW_FILES := $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_VIEWS)/bct_bank_$(corner).lib) \
	$(BANK_VIEWS)/bct_bank.lef $(BANK_VIEWS)/bct_bank.v

$(BANK_VIEWS)/views.stamp: $(BANK_BUILD)/final.stamp $(BANK_SDC) flow/lib/kit.tcl $(BANK_FLOW)/abstract.tcl FORCE
	$(call bank_stamp,$(BANK_VIEW_CORNERS))

$(BANK_VIEWS)/bct_bank_%.lib: $(BANK_VIEWS)/views.stamp $(BANK_BUILD)/6_final.odb
	@mkdir -p $(BANK_LOGS)
	$(BANK_ENV) FLOW_THREADS=$(BANK_VIEW_THREADS) CORNER=$* INPUT_DB=$(BANK_BUILD)/6_final.odb OUTPUT_DIR=$(BANK_VIEWS) \
		$(call pnr_run,$(BANK_FLOW)/abstract.tcl,$(BANK_LOGS)/abstract_$*.log,$(BANK_VIEW_THREADS))

$(BANK_VIEWS)/bct_bank.lef $(BANK_VIEWS)/bct_bank.v: $(BANK_VIEWS)/bct_bank_SS.lib

bank-views: $(BANK_VIEW_FILES)

# FLOORPLAN AND SCAN CHECK
bank-check: $(BANK_BUILD)/3_place.def
	LEVEL=bct_bank DEF=$< PLATFORM_DIR=$(KIT) EXTRA_LEF='$(foreach macro,$(BANK_MACROS),$(KIT_LEF)/$(macro).lef)' SETUP=$(BANK_FLOW)/setup.tcl \
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

bank-clean:
	rm -rf $(BANK_BUILD)

FORCE:

# TOP STAGES
include flow/bct_top/top.mk
