# OWN CHECKS
# The targets of the specification that the sign-off command does not measure, on both levels. Each check writes
# its log to CHECK_DIR and passes only when its script exits with 0 and prints its PASS line.
BUILD ?= build
CHECK_DIR ?= $(BUILD)/checks
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_OPENROAD ?= openroad
CHECK_YOSYS ?= yosys
CHECK_PYTHON ?= python3

CHECK_BANK_DEF ?= $(BUILD)/bct_bank/6_final.def
CHECK_TOP_DEF ?= $(BUILD)/bct_top/6_final.def
CHECK_BANK_VIEWS ?= $(BUILD)/bct_bank/views
CHECK_BANK_LEF = $(CHECK_KIT)/lef/fakeram_256x64.lef $(CHECK_KIT)/lef/fakeram7_64x28.lef
CHECK_TOP_LEF = $(CHECK_KIT)/lef/fakeram7_256x32.lef $(CHECK_KIT)/lef/fakeregfile_64x64.lef \
	$(CHECK_BANK_VIEWS)/bct_bank.lef
CHECK_TOP_SDC ?= constraints/bct_top.func.sdc
CHECK_LATENCY_LOG ?= $(BUILD)/tb/latency.log
CHECK_IR_LEVELS ?= $(BUILD)/signoff/bct_bank $(BUILD)/signoff/bct_top
CHECK_PINS_DIR ?= $(BUILD)/pins
CHECK_RTL ?= rtl
CHECK_RESET_X_BENCH ?= tests/checks/reset_x_tb.v
CHECK_TYPICAL_LIB = $(firstword $(sort $(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_2*.lib*)))
# Parasitics for the clock check, extracted from the same final layouts as the DEFs. Estimates from placement put the
# top's latest register 185 ps late.
CHECK_BANK_SPEF ?= $(CHECK_BANK_VIEWS)/bct_bank_SS.spef
CHECK_TOP_SPEF ?= $(BUILD)/bct_top/6_final.spef

# Skew between the levels, which the port budgets leave to the setup uncertainty (specification, section Skew between
# the levels). The bank's own check holds its view's insertion delay to its layout by the same figure.
CHECK_CLOCK_LIMIT_PS ?= 33

CHECK_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(firstword $(sort $(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))
CHECK_OPENROAD_RUN = PLATFORM_DIR=$(CHECK_KIT) $(CHECK_OPENROAD) -exit -no_init -no_splash

# $(call check_run,NAME,VERDICT,COMMAND)
define check_run
mkdir -p $(CHECK_DIR); \
( $(3) ) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
grep -v '^\[\(INFO\|WARNING\)' $(CHECK_DIR)/$(1).log | tail -n 30; \
if [ $$status -eq 0 ] && grep -q '^$(2)' $(CHECK_DIR)/$(1).log; then \
  echo "pass $(1)"; \
else \
  echo "FAIL $(1), see $(CHECK_DIR)/$(1).log"; false; \
fi
endef

.PHONY: own-checks own-checks-bad check-utilization check-slvt check-scan check-reset-x check-hit-latency \
	pin-orders pin-orders-doc check-ir-sum check-clock-tree clock-groups check-bank-gcells check-spares \
	check-spares-bad check-scan-spares-bad

OWN_CHECKS := check-utilization check-slvt check-scan check-reset-x check-hit-latency pin-orders check-ir-sum \
	check-clock-tree

own-checks:
	@passed=0; failed=0; \
	for target in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# UTILIZATION
# The top misses the lower bound on its own cells, and its spares must not hide that.
check-utilization:
	@failed=0; \
	{ $(call check_run,utilization_bct_bank,PASS,DEF=$(CHECK_BANK_DEF) EXTRA_LEF='$(CHECK_BANK_LEF)' \
	  $(CHECK_OPENROAD_RUN) scripts/check_utilization.tcl); } || failed=1; \
	{ $(call check_run,utilization_bct_top,PASS,HARD_BLOCKS=bct_bank LOW_BOUND_WITHOUT_SPARES=1 DEF=$(CHECK_TOP_DEF) \
	  EXTRA_LEF='$(CHECK_TOP_LEF)' $(CHECK_OPENROAD_RUN) scripts/check_utilization.tcl); } || failed=1; \
	[ $$failed -eq 0 ]

# SLVT SHARE
check-slvt:
	@failed=0; \
	{ $(call check_run,slvt_bct_bank,PASS,DEF=$(CHECK_BANK_DEF) EXTRA_LEF='$(CHECK_BANK_LEF)' \
	  $(CHECK_OPENROAD_RUN) scripts/check_slvt.tcl); } || failed=1; \
	{ $(call check_run,slvt_bct_top,PASS,DEF=$(CHECK_TOP_DEF) EXTRA_LEF='$(CHECK_TOP_LEF)' \
	  $(CHECK_OPENROAD_RUN) scripts/check_slvt.tcl); } || failed=1; \
	[ $$failed -eq 0 ]

# SCAN SHIFT
# Cell models come from the kit's Liberty. The clock gate has a state table, which gives no model, so its own model
# in tb/cells stands in.
$(CHECK_DIR)/cells.v: $(CHECK_CELL_LIBS)
	@mkdir -p $(@D)
	$(CHECK_YOSYS) -q -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@' \
	  > $(CHECK_DIR)/cells.log 2>&1 || { cat $(CHECK_DIR)/cells.log; false; }

CHECK_SIM_MODELS = $(CHECK_DIR)/cells.v $(wildcard tb/cells/*.v) $(wildcard models/*.v)

# $(call scan_netlist,DEF,LEF,OUTPUT)
scan_netlist = DEF=$(1) EXTRA_LEF='$(2)' OUTPUT=$(3) $(CHECK_OPENROAD_RUN) scripts/write_netlist.tcl

# $(call scan_shift,FOLDER,FILES): a four-state run of the shift bench in FOLDER.
scan_shift = printf '%s\n' --timescale 1ns/1ps $(1)/scan_shift_tb.v $(2) $(CHECK_SIM_MODELS) > $(1)/scan.f && \
	{ $(call sim_run,$(1)/scan.f,scan_shift_tb,1) > $(1)/sim.log 2>&1; cat $(1)/sim.log; \
	  grep -q '^SCAN PASS' $(1)/sim.log; }

check-scan: $(CHECK_DIR)/cells.v
	@failed=0; mkdir -p $(CHECK_DIR)/bct_bank $(CHECK_DIR)/bct_top; \
	{ $(call check_run,scan_bct_bank,SCAN PASS,\
	  $(call scan_netlist,$(CHECK_BANK_DEF),$(CHECK_BANK_LEF),$(CHECK_DIR)/bct_bank/netlist.v) && \
	  $(CHECK_PYTHON) scripts/scan_chains.py $(CHECK_DIR)/bct_bank/netlist.v --top bct_bank \
	    --bench $(CHECK_DIR)/bct_bank/scan_shift_tb.v --chains $(CHECK_DIR)/bct_bank/chains.txt && \
	  $(call scan_shift,$(CHECK_DIR)/bct_bank,$(CHECK_DIR)/bct_bank/netlist.v)); } || failed=1; \
	{ $(call check_run,scan_bct_top,SCAN PASS,\
	  $(call scan_netlist,$(CHECK_BANK_DEF),$(CHECK_BANK_LEF),$(CHECK_DIR)/bct_top/bank_netlist.v) && \
	  $(call scan_netlist,$(CHECK_TOP_DEF),$(CHECK_TOP_LEF),$(CHECK_DIR)/bct_top/netlist.v) && \
	  $(CHECK_PYTHON) scripts/scan_chains.py $(CHECK_DIR)/bct_top/netlist.v --top bct_top \
	    --block bct_bank=$(CHECK_DIR)/bct_top/bank_netlist.v \
	    --bench $(CHECK_DIR)/bct_top/scan_shift_tb.v --chains $(CHECK_DIR)/bct_top/chains.txt && \
	  $(call scan_shift,$(CHECK_DIR)/bct_top,$(CHECK_DIR)/bct_top/netlist.v $(CHECK_DIR)/bct_top/bank_netlist.v)); } \
	  || failed=1; \
	[ $$failed -eq 0 ]

# SPARE CELLS
# Only the layouts from release 1.4 on have spares, so OWN_CHECKS leaves this check out. Their callers add it with
# OWN_CHECKS='$(OWN_CHECKS) $(SPARE_OWN_CHECKS)'. The standard cells' LEF gives the sizes for the cell centres and the
# pin directions for the tie-off.
SPARE_OWN_CHECKS := check-spares
CHECK_BANK_SPARES ?= spare/bct_bank.spares
CHECK_TOP_SPARES ?= spare/bct_top.spares
# Change lists whose spares are in use, with the bound of the kinds used (specification, section Spare cells).
CHECK_BANK_SPARES_USED ?=
CHECK_CELL_LEF = $(foreach vt,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(call check_spares,DEF,PLAN,OPTIONS)
check_spares = $(CHECK_PYTHON) scripts/check_spares.py $(1) --plan $(2) \
	$(foreach lef,$(CHECK_CELL_LEF),--lef $(lef)) $(3)

check-spares:
	@failed=0; \
	{ $(call check_run,spares_bct_bank,PASS,$(call check_spares,$(CHECK_BANK_DEF),$(CHECK_BANK_SPARES),$(CHECK_BANK_SPARES_USED))); } \
	  || failed=1; \
	{ $(call check_run,spares_bct_top,PASS,$(call check_spares,$(CHECK_TOP_DEF),$(CHECK_TOP_SPARES),--block bct_bank)); } \
	  || failed=1; \
	[ $$failed -eq 0 ]

# FOUR-STATE RESET
# $(call reset_x,NAME,PLUSARGS)
reset_x = $(call check_run,$(1),RESET X PASS,\
	mkdir -p $(CHECK_DIR)/reset_x && \
	printf '%s\n' --timescale 1ns/1ps $(sort $(wildcard $(CHECK_RTL)/*.v)) $(sort $(wildcard models/*.v)) \
	  $(sort $(wildcard tb/cells/*.v)) $(CHECK_RESET_X_BENCH) > $(CHECK_DIR)/reset_x/files.f && \
	grep -E '\.s?v$$' $(CHECK_DIR)/reset_x/files.f | sed 's/^/read /' && \
	$(call sim_run,$(CHECK_DIR)/reset_x/files.f,reset_x_tb,1) $(2))

check-reset-x:
	@$(call reset_x,reset_x,)

# HIT LATENCY
# Reads the log of the testbench's latency run, which make bench writes.
check-hit-latency:
	@$(call check_run,hit_latency,PASS,$(CHECK_PYTHON) scripts/check_hit_latency.py $(CHECK_LATENCY_LOG))

# PIN ORDERS
pin-orders:
	@failed=0; \
	{ $(call check_run,pins_bct_bank,PASS,LEVEL=bct_bank OUTPUT_DIR=$(CHECK_PINS_DIR) DEF=$(CHECK_BANK_DEF) \
	  EXTRA_LEF='$(CHECK_BANK_LEF)' $(CHECK_OPENROAD_RUN) scripts/write_pin_orders.tcl); } || failed=1; \
	{ $(call check_run,pins_bct_top,PASS,LEVEL=bct_top OUTPUT_DIR=$(CHECK_PINS_DIR) DEF=$(CHECK_TOP_DEF) \
	  EXTRA_LEF='$(CHECK_TOP_LEF)' $(CHECK_OPENROAD_RUN) scripts/write_pin_orders.tcl); } || failed=1; \
	[ $$failed -eq 0 ]

# The committed copy for the neighbours. Each file's first line names its script and layout.
pin-orders-doc: pin-orders
	mkdir -p doc/pins
	cp $(foreach level,bct_bank bct_top,$(foreach edge,west east,$(CHECK_PINS_DIR)/$(level).$(edge).txt)) doc/pins/

# IR DROP OF BOTH LEVELS
# Reads the sign-off runs of both levels, so it follows them.
check-ir-sum:
	@$(call check_run,ir_sum,PASS,$(CHECK_PYTHON) scripts/check_ir_sum.py $(CHECK_IR_LEVELS) \
	  --liberty $(CHECK_TYPICAL_LIB))

# CLOCK TREE ACROSS THE LEVELS
check-clock-tree:
	@failed=0; \
	{ $(call check_run,clock_bct_bank,PASS,CLOCK=clk LIMIT_PS=$(CHECK_CLOCK_LIMIT_PS) CORNER=SS \
	  MACROS='fakeram_256x64 fakeram7_64x28' BLOCK_LIB=$(CHECK_BANK_VIEWS)/bct_bank_SS.lib \
	  SDC=$(CHECK_BANK_VIEWS)/bct_bank_SS.sdc SPEF=$(CHECK_BANK_SPEF) DEF=$(CHECK_BANK_DEF) \
	  EXTRA_LEF='$(CHECK_BANK_LEF)' $(CHECK_OPENROAD_RUN) scripts/check_clock_tree.tcl); } || failed=1; \
	{ $(call check_run,clock_bct_top,PASS,CLOCK=clk LIMIT_PS=$(CHECK_CLOCK_LIMIT_PS) CORNER=SS \
	  MACROS='fakeram7_256x32 fakeregfile_64x64' HARD_BLOCK=bct_bank BLOCK_LIB=$(CHECK_BANK_VIEWS)/bct_bank_SS.lib \
	  SDC=$(CHECK_TOP_SDC) SPEF=$(CHECK_TOP_SPEF) DEF=$(CHECK_TOP_DEF) \
	  EXTRA_LEF='$(CHECK_TOP_LEF)' $(CHECK_OPENROAD_RUN) scripts/check_clock_tree.tcl); } || failed=1; \
	[ $$failed -eq 0 ]

# CLOCK INSERTION BY SINK GROUP
# The top's clock arrivals at SS for each group of sinks, the banks' registers through their views. A group that
# finds no clock pin fails the report.
CHECK_CLOCK_GROUPS ?= volume_table=fakeram7_256x32 fifo=fakeregfile_64x64
clock_groups = CLOCK=clk CORNER=SS MACROS='fakeram7_256x32 fakeregfile_64x64' HARD_BLOCK=bct_bank \
	BLOCK_LIB=$(CHECK_BANK_VIEWS)/bct_bank_SS.lib MACRO_GROUPS='$(1)' SDC=$(CHECK_TOP_SDC) \
	SPEF=$(CHECK_TOP_SPEF) DEF=$(CHECK_TOP_DEF) EXTRA_LEF='$(CHECK_TOP_LEF)' \
	$(CHECK_OPENROAD_RUN) scripts/report_clock_groups.tcl

clock-groups:
	@$(call check_run,clock_groups,PASS,$(call clock_groups,$(CHECK_CLOCK_GROUPS)))

# BANK PINS IN CUT GCELLS
# Every signal pin of the banks must lie in a gcell of the top's global route that no bank edge cuts. Only the
# router reads its own database, so the check runs in the router's shell. GCELL_GRID=stored demands the grid that the
# router saved, and the default also takes a floorplan, whose grid it forms by the router's rule.
CHECK_GCELL_DB ?= $(BUILD)/bct_top/5_route.odb
CHECK_GCELL_GRID ?= auto
CHECK_GCELL_THREADS := 2

check-bank-gcells:
	@$(call check_run,bank_gcells,PASS,DB=$(CHECK_GCELL_DB) GCELL_GRID=$(CHECK_GCELL_GRID) \
	  $(call pnr_run,scripts/check_bank_gcells.tcl,$(CHECK_DIR)/bank_gcells.run.log,$(CHECK_GCELL_THREADS)) && \
	  cat $(CHECK_DIR)/bank_gcells.run.log)

# BAD INPUTS
# Each check is run once on an input that it must reject. The inputs are made here, in CHECK_BAD, and this target
# passes only when every check fails on its input.
CHECK_BAD := $(CHECK_DIR)/bad

define CHECK_BAD_DEF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_first INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) FS ;
- u_second INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) FS ;
- u_third INVx1_ASAP7_75t_R + PLACED ( 1620 0 ) FS ;
END COMPONENTS
PINS 2 ;
- lk_valid + NET lk_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 540 ) N ;
- hit_valid + NET hit_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 5400 540 ) N ;
END PINS
NETS 2 ;
- lk_valid ( PIN lk_valid ) ( u_first A ) ;
- hit_valid ( PIN hit_valid ) ( u_third Y ) ;
END NETS
END DESIGN
endef

# $(call check_bad_spared_def,DESIGN,SPARES): the rows of the crowded core (11.66 um2) with a flop for each number in
# DESIGN and a spare flop for each number in SPARES. Every flop fills 3.125% of the core.
define check_bad_spared_def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spared ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS $(words $(1) $(2)) ;
$(foreach n,$(1),- u_flop_$(n) SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;)
$(foreach n,$(2),- spare_g00_$(n) SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;)
END COMPONENTS
END DESIGN
endef

define CHECK_BAD_LATENCY
FIGURE hit_latency_bank0_cycles 10
FIGURE hit_latency_bank1_cycles 10
FIGURE hit_latency_bank2_cycles 12
FIGURE hit_latency_bank3_cycles 10
FIGURE hit_latency_cycles 12
BENCH PASS
endef

define CHECK_BAD_REPORT
{"figures": {"ir_drop_pct": 2.0}, "checks": {"ir": {"status": "fail", "items": []}}}
endef

# $(call check_bad_voltages,NET,RAIL,WORST): a voltage file of one net, in volts.
define check_bad_voltages
Instance,Terminal,Layer,X location,Y location,Voltage
u_first,$(1),M1,1.0,1.0,$(2)
u_second,$(1),M1,2.0,1.0,$(3)
u_third,$(1),M1,3.0,1.0,$(2)
endef

# $(call check_bad,NAME,COMMAND): passes when COMMAND fails with a FAIL line.
define check_bad
( $(2) ) > $(CHECK_BAD)/$(1).log 2>&1; status=$$?; \
if [ $$status -ne 0 ] && grep -q 'FAIL' $(CHECK_BAD)/$(1).log; then \
  echo "caught $(1): $$(grep 'FAIL' $(CHECK_BAD)/$(1).log | tail -n 1)"; \
else \
  echo "MISSED $(1), see $(CHECK_BAD)/$(1).log"; false; \
fi
endef

# $(call check_bad_for,NAME,COMMAND,PATTERN): as check_bad, and the log must show PATTERN, the reason for the failure.
define check_bad_for
$(call check_bad,$(1),$(2)) && \
if grep -q "$(3)" $(CHECK_BAD)/$(1).log; then echo "  for $$(grep -m 1 "$(3)" $(CHECK_BAD)/$(1).log)"; \
else echo "MISSED $(1): no line with '$(3)'"; false; fi
endef

# A scan flop whose scan enable is tied low captures its functional input while the chain shifts.
CHECK_BAD_SCAN = sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(CHECK_BAD)/scan/good.v > $(CHECK_BAD)/scan/netlist.v

# A spare scan flop of the small netlist in tests/checks with its D pin on a design net. The netlist as committed
# must pass first, with both spares exempt, so that the failure comes from the used spare alone.
CHECK_SCAN_SPARES := tests/checks/scan_spares.v
CHECK_SCAN_SPARE_FAULT := on no chain and not tied off, first spare_g00_0 .*D on first_q
CHECK_BAD_SCAN_SPARE = sed 's/\(spare_g00_0 (.CLK(clk_leaf), .D(\)spare_g00_lo/\1first_q/' $(CHECK_SCAN_SPARES) \
	> $(CHECK_BAD)/scan/spare.v

# $(call scan_spares_run,NETLIST,NAME)
scan_spares_run = $(CHECK_PYTHON) scripts/scan_chains.py $(1) --top scan_spares \
	--bench $(CHECK_BAD)/scan/$(2)_tb.v --chains $(CHECK_BAD)/scan/$(2)_chains.txt

# A view of the bank with no clock insertion delay, as one made before the bank's tree.
CHECK_BAD_VIEW = perl -0pe 's/(max_clock_tree_path\s*;\s*cell_rise\s*\(\w+\)\s*\{\s*values\s*\(")[^"]*/$${1}0.0/' \
	$(CHECK_BANK_VIEWS)/bct_bank_SS.lib > $(CHECK_BAD)/bct_bank_SS.lib

CHECK_BAD_FILES := $(CHECK_BAD)/crowded.def $(CHECK_BAD)/spared_high.def $(CHECK_BAD)/spared_low.def \
	$(CHECK_BAD)/latency.log $(CHECK_BAD)/bank/report.json \
	$(CHECK_BAD)/top/report.json \
	$(foreach level,bank top,$(foreach rail,VDD VSS,$(CHECK_BAD)/$(level)/ir/$(rail).voltage.csv))

$(CHECK_BAD)/folders:
	mkdir -p $(CHECK_BAD)/bank/ir $(CHECK_BAD)/top/ir $(CHECK_BAD)/scan
	touch $@

$(CHECK_BAD_FILES): scripts/checks.mk | $(CHECK_BAD)/folders

$(CHECK_BAD)/crowded.def:
	$(file >$@,$(CHECK_BAD_DEF))

# 17 flops are 53.1% and pass, the spare lifts them to 56.3%.
$(CHECK_BAD)/spared_high.def:
	$(file >$@,$(call check_bad_spared_def,$(shell seq 1 17),0))

# 16 flops are 50.0%, below the bound that the spare would close at 53.1%.
$(CHECK_BAD)/spared_low.def:
	$(file >$@,$(call check_bad_spared_def,$(shell seq 1 16),0))

$(CHECK_BAD)/latency.log:
	$(file >$@,$(CHECK_BAD_LATENCY))

$(CHECK_BAD)/%/report.json:
	$(file >$@,$(CHECK_BAD_REPORT))

$(CHECK_BAD)/bank/ir/VDD.voltage.csv:
	$(file >$@,$(call check_bad_voltages,VDD,0.7,0.686))

$(CHECK_BAD)/bank/ir/VSS.voltage.csv:
	$(file >$@,$(call check_bad_voltages,VSS,0.0,0.005))

$(CHECK_BAD)/top/ir/VDD.voltage.csv:
	$(file >$@,$(call check_bad_voltages,VDD,0.7,0.691))

$(CHECK_BAD)/top/ir/VSS.voltage.csv:
	$(file >$@,$(call check_bad_voltages,VSS,0.0,0.008))

own-checks-bad: $(CHECK_DIR)/cells.v $(CHECK_BAD_FILES)
	@failed=0; \
	{ $(call check_bad,utilization,DEF=$(CHECK_BAD)/crowded.def EXTRA_LEF= \
	  $(CHECK_OPENROAD_RUN) scripts/check_utilization.tcl); } || failed=1; \
	{ $(call check_bad,utilization_spares_high,DEF=$(CHECK_BAD)/spared_high.def EXTRA_LEF= \
	  $(CHECK_OPENROAD_RUN) scripts/check_utilization.tcl); } || failed=1; \
	{ $(call check_bad,utilization_spares_low,LOW_BOUND_WITHOUT_SPARES=1 DEF=$(CHECK_BAD)/spared_low.def EXTRA_LEF= \
	  $(CHECK_OPENROAD_RUN) scripts/check_utilization.tcl); } || failed=1; \
	{ $(call check_bad,slvt,DEF=$(CHECK_BAD)/crowded.def EXTRA_LEF= \
	  $(CHECK_OPENROAD_RUN) scripts/check_slvt.tcl); } || failed=1; \
	{ $(call check_bad,bank_gcells,DEF=$(CHECK_BAD)/crowded.def EXTRA_LEF= PLATFORM_DIR=$(CHECK_KIT) \
	  $(call pnr_run,scripts/check_bank_gcells.tcl,$(CHECK_BAD)/bank_gcells.run.log,$(CHECK_GCELL_THREADS))); } \
	  || failed=1; \
	{ $(call check_bad,pins,LEVEL=crowded OUTPUT_DIR=$(CHECK_BAD)/pins DEF=$(CHECK_BAD)/crowded.def EXTRA_LEF= \
	  $(CHECK_OPENROAD_RUN) scripts/write_pin_orders.tcl); } || failed=1; \
	{ $(call check_bad,hit_latency,$(CHECK_PYTHON) scripts/check_hit_latency.py $(CHECK_BAD)/latency.log); } \
	  || failed=1; \
	{ $(call check_bad,ir_sum,$(CHECK_PYTHON) scripts/check_ir_sum.py $(CHECK_BAD)/bank $(CHECK_BAD)/top \
	  --liberty $(CHECK_TYPICAL_LIB)); } || failed=1; \
	{ $(call check_bad,reset_x,$(call reset_x,reset_x_skipped,+skip_reset=core)); } || failed=1; \
	{ $(call check_bad,scan,\
	  $(call scan_netlist,$(CHECK_BANK_DEF),$(CHECK_BANK_LEF),$(CHECK_BAD)/scan/good.v) && $(CHECK_BAD_SCAN) && \
	  $(CHECK_PYTHON) scripts/scan_chains.py $(CHECK_BAD)/scan/netlist.v --top bct_bank \
	    --bench $(CHECK_BAD)/scan/scan_shift_tb.v --chains $(CHECK_BAD)/scan/chains.txt && \
	  $(call scan_shift,$(CHECK_BAD)/scan,$(CHECK_BAD)/scan/netlist.v)); } || failed=1; \
	{ $(call check_bad_for,scan_spare,\
	  $(call scan_spares_run,$(CHECK_SCAN_SPARES),spare_good) > $(CHECK_BAD)/scan/spare_good.log && \
	  $(CHECK_BAD_SCAN_SPARE) && $(call scan_spares_run,$(CHECK_BAD)/scan/spare.v,spare),$(CHECK_SCAN_SPARE_FAULT)); } \
	  || failed=1; \
	{ $(call check_bad,clock_tree,$(CHECK_BAD_VIEW) && \
	  CLOCK=clk LIMIT_PS=$(CHECK_CLOCK_LIMIT_PS) CORNER=SS MACROS='fakeram_256x64 fakeram7_64x28' \
	  BLOCK_LIB=$(CHECK_BAD)/bct_bank_SS.lib SDC=$(CHECK_BANK_VIEWS)/bct_bank_SS.sdc SPEF= DEF=$(CHECK_BANK_DEF) \
	  EXTRA_LEF='$(CHECK_BANK_LEF)' $(CHECK_OPENROAD_RUN) scripts/check_clock_tree.tcl); } || failed=1; \
	{ $(call check_bad,clock_groups,$(call clock_groups,$(CHECK_CLOCK_GROUPS) absent=fakeram_256x64)); } || failed=1; \
	[ $$failed -eq 0 ]

# The spared bank without the first group of its plan must fail on that group. The copy drops the group's
# components and their pins on the nets, and leaves the tie nets' routing in place.
CHECK_SPARES_BAD_DEF = perl -ne 'BEGIN { $$prefix = "spare_" . shift(@ARGV) . "_" } \
	if (/^COMPONENTS (\d+) ;/) { $$declared = $$1; $$inside = 1; next } \
	if ($$inside) { \
	  if (/^END COMPONENTS/) { \
	    $$count or die "no component of $$prefix* in the layout\n"; \
	    print "COMPONENTS ", $$declared - $$count, " ;\n", @kept, $$_; $$inside = 0; \
	  } elsif (/^\s*- \Q$$prefix\E/) { $$count++ } else { push @kept, $$_ } \
	  next; \
	} \
	s/\( \Q$$prefix\E\S+ \S+ \) ?//g if index($$_, $$prefix) >= 0; print'

check-spares-bad:
	@mkdir -p $(CHECK_BAD)
	@group=$$(awk '$$1 == "group" { print $$2; exit }' $(CHECK_BANK_SPARES)); \
	$(call check_bad_for,spares,[ -n "$$group" ] && \
	  $(CHECK_SPARES_BAD_DEF) $$group $(CHECK_BANK_DEF) > $(CHECK_BAD)/spares.def && \
	  $(call check_spares,$(CHECK_BAD)/spares.def,$(CHECK_BANK_SPARES),),^group $$group: missing)

# SPARE SCAN FLOP IN USE
# The spared bank's netlist with the D pin of its first spare scan flop moved to the output net of a design flop (the
# first QN connection, because spares leave theirs open) must fail the chain trace on that spare.
CHECK_SCAN_SPARE_LAYOUT_FAULT := on no chain and not tied off, first spare_[^ ]* (SDF[^ ]*, D on
CHECK_SCAN_SPARE_NET = grep -m 1 -o '\.QN([^)]*)' $(CHECK_BAD)/scan/spared.v | sed 's/^\.QN(//; s/)$$//'
CHECK_SCAN_SPARE_USED = perl -pe 'BEGIN { $$net = shift(@ARGV) } \
	$$inside = 1 if !$$done && /^\s*SDF\S* spare_\S+ \(/; \
	($$inside, $$done) = (0, 1) if $$inside && s/\.D\([^)]*\)/.D($$net)/; \
	END { $$done or die "no spare scan flop with a D pin\n" }'

check-scan-spares-bad:
	@mkdir -p $(CHECK_BAD)/scan
	@$(call check_bad_for,scan_spare_layout,\
	  $(call scan_netlist,$(CHECK_BANK_DEF),$(CHECK_BANK_LEF),$(CHECK_BAD)/scan/spared.v) && \
	  net=$$($(CHECK_SCAN_SPARE_NET)) && [ -n "$$net" ] && \
	  $(CHECK_SCAN_SPARE_USED) "$$net" $(CHECK_BAD)/scan/spared.v > $(CHECK_BAD)/scan/spared_used.v && \
	  $(CHECK_PYTHON) scripts/scan_chains.py $(CHECK_BAD)/scan/spared_used.v --top bct_bank \
	    --bench $(CHECK_BAD)/scan/spared_used_tb.v --chains $(CHECK_BAD)/scan/spared_used_chains.txt,\
	  $(CHECK_SCAN_SPARE_LAYOUT_FAULT))

# LAYOUT PICTURES
# Floorplan pictures of both final layouts, drawn from the DEF with the masters' sizes from their LEF into doc/images/
# for the documents. They read the layouts as they stand and never rebuild them.
LAYOUT_PICTURE_PYTHON = $(or $(PYTHON_EXE),python3)
LAYOUT_PICTURE_LEF = $(foreach vt,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: layout-image
layout-image:
	$(LAYOUT_PICTURE_PYTHON) scripts/layout_pictures.py $(CHECK_BANK_DEF) doc/images/bct_bank.png \
	  $(foreach lef,$(LAYOUT_PICTURE_LEF) $(CHECK_BANK_LEF),--lef $(lef))
	$(LAYOUT_PICTURE_PYTHON) scripts/layout_pictures.py $(CHECK_TOP_DEF) doc/images/bct_top.png \
	  --partition bct_bank=$(CHECK_BANK_DEF) \
	  $(foreach lef,$(LAYOUT_PICTURE_LEF) $(CHECK_TOP_LEF) $(CHECK_BANK_LEF),--lef $(lef))
