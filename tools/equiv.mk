# EQUIVALENCE OF THE PLACED BANK
# The last netlist of the bank's flow, with its scan flops and chains, is proved against the RTL with scan_en held
# low. The RTL ties scan_out low and the chains drive it in the netlist, so scan_out is taken off both sides.
# eqcheck refuses a path through a symbolic link and inputs in its own folder: it runs in the resolved job folder,
# with its inputs in in/. Only exit code 0 is a proof. Exit 2 (no answer) can hide a real difference.
BANK_EQUIV = $(BUILD)/ci/equiv_bct_bank
BANK_EQUIV_DEF = $(BANK_BUILD)/3_place.def
BANK_EQUIV_LIBERTY = $(KIT_CELLS_SS) $(foreach macro,$(BANK_MACROS),$(KIT_LIB)/$(macro).lib)
EQUIV_THREADS ?= 8
EQUIV_BUDGET_S ?= 1800
comma := ,
space := $(subst x, ,x)

# Moves one output of the netlist's top module from its port list to a plain wire. Fails unless it finds the port
# exactly once in the list and once among the declarations.
define equiv_remove_output
awk -v port=$(1) '{ text[NR] = $$0 } \
END { \
	for (line = 1; line <= NR; line++) { \
		if (text[line] ~ "^ +" port ",$$") { drop[line] = 1; listed++ } \
		else if (text[line] ~ "^ +" port "\\);$$") { drop[line] = 1; sub(/,$$/, ");", text[line - 1]); listed++ } \
		else if (text[line] ~ "^ output (\\[[0-9]+:0\\] )?" port ";$$") { sub(/output/, "wire", text[line]); declared++ } \
	} \
	for (line = 1; line <= NR; line++) if (!drop[line]) print text[line]; \
	if (listed != 1 || declared != 1) { print "port " port ": " listed + 0 " in the list, " declared + 0 " declared" > "/dev/stderr"; exit 1 } \
}'
endef

.PHONY: bank-equiv

bank-equiv: $(BANK_EQUIV_DEF)
	rm -rf $(BANK_EQUIV)
	mkdir -p $(BANK_EQUIV)/in

	PLATFORM_DIR=$(KIT) EXTRA_LEF='$(foreach macro,$(BANK_MACROS),$(KIT_LEF)/$(macro).lef)' DEF=$(BANK_EQUIV_DEF) \
	OUTPUT=$(BANK_EQUIV)/placed.v $(call pnr_run,scripts/write_netlist.tcl,$(BANK_EQUIV)/netlist.log,$(EQUIV_THREADS))
	$(call equiv_remove_output,scan_out) $(BANK_EQUIV)/placed.v > $(BANK_EQUIV)/in/net.v

	$(call synth_reference,bct_bank,$(BANK_EQUIV)/in/ref.v,$(BANK_EQUIV_LIBERTY),rtl,--remove-port scan_out $(BANK_RTL)) \
		> $(BANK_EQUIV)/ref.log 2>&1 || { cat $(BANK_EQUIV)/ref.log; false; }
	cp -r $(BANK_REPORTS)/synth/stages $(BANK_EQUIV)/in/st
	test -f $(BANK_EQUIV)/in/st/ladder.txt || { echo "no synthesis stages in $(BANK_EQUIV)/in/st to guide the proof"; false; }

	{ \
		echo "input_paths:"; \
		echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
		echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
		echo "verilog_design1_top: 'bct_bank'"; \
		echo "verilog_design2_top: 'bct_bank'"; \
		echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(BANK_EQUIV_LIBERTY),'$(lib)')))]"; \
		echo "mode: replace"; \
		echo "golden_x: free"; \
		echo "coarse_cells: true"; \
		echo "clock: ['clk']"; \
		echo "constants: {scan_en: 0}"; \
		echo "hints: ['in/st']"; \
		echo "threads: $(EQUIV_THREADS)"; \
		echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
		echo "report_json: report.json"; \
		echo "log_file: equiv.log"; \
	} > $(BANK_EQUIV)/job.yaml

	cd $$(realpath $(BANK_EQUIV)) && $(call equiv_run,job.yaml) > run.log 2>&1; status=$$?; \
		tail -n 3 run.log; echo "equivalence of $(BANK_EQUIV_DEF) and the RTL: exit $$status"; test $$status -eq 0

# EQUIVALENCE FAULT
# The same job on a copy of the netlist with one AND gate turned into an OR gate must end as not equivalent (exit 1).
BANK_EQUIV_FAULT = $(BUILD)/ci/equiv_bct_bank_fault

.PHONY: bank-equiv-fault

bank-equiv-fault:
	test -f $(BANK_EQUIV)/job.yaml || { echo "no equivalence job in $(BANK_EQUIV): run bank-equiv first"; false; }
	rm -rf $(BANK_EQUIV_FAULT)
	mkdir -p $(BANK_EQUIV_FAULT)/in
	cp $(BANK_EQUIV)/job.yaml $(BANK_EQUIV_FAULT)/
	cp -r $(BANK_EQUIV)/in/ref.v $(BANK_EQUIV)/in/ref.v.boxes $(BANK_EQUIV)/in/st $(BANK_EQUIV_FAULT)/in/
	sed -E '0,/^ AND2x2_ASAP7_75t_[A-Z]+ /s// OR2x2_ASAP7_75t_R /' $(BANK_EQUIV)/in/net.v > $(BANK_EQUIV_FAULT)/in/net.v
	! cmp -s $(BANK_EQUIV)/in/net.v $(BANK_EQUIV_FAULT)/in/net.v
	cd $$(realpath $(BANK_EQUIV_FAULT)) && $(call equiv_run,job.yaml) > run.log 2>&1; status=$$?; \
		tail -n 1 run.log; echo "equivalence with one gate changed: exit $$status, 1 expected"; test $$status -eq 1

# EQUIVALENCE OF THE TOP
# A netlist of the top, by default the routed one, is proved against the RTL of TOP_EQUIV_RTL_DIR with scan_en held
# low. The banks and the memories are black boxes on both sides and are compared at their pins, so the bank's Liberty
# view is read as its box. The RTL ties the top's own chains low at scan_out and the banks drive the rest, so
# scan_out is taken off both sides. The netlist's fillers, decaps and taps have no pins and are dropped from the copy.
# Both clocks are listed, and with two clocks the pulse and crossing guard (control_rule) has to be off. Glitches on
# clocks and clears and the clock domain crossings are therefore not checked here.
TOP_EQUIV_NETLIST ?= $(BUILD)/bct_top/6_final.v
TOP_EQUIV_RTL_DIR ?= rtl
TOP_EQUIV_DIR ?= $(BUILD)/ci/equiv_bct_top
# Folders of synthesis stages that guide the search, one or more.
TOP_EQUIV_HINTS ?= $(TOP_REPORTS)/synth/stages
TOP_EQUIV_LIBERTY = $(KIT_CELLS_SS) $(TOP_VIEWS)/bct_bank_SS.lib $(foreach macro,$(TOP_MACROS),$(KIT_LIB)/$(macro).lib)
TOP_EQUIV_BUDGET_S ?= 1800

# $(call top_equiv_job,NETLIST,RTL_DIR,DIR): writes and runs the job, and leaves its exit code in DIR/exit.
define top_equiv_job
	rm -rf $(3)
	mkdir -p $(3)/in
	for input in $(1) $(2)/bct_top.v $(TOP_VIEWS)/bct_bank_SS.lib $(addsuffix /ladder.txt,$(TOP_EQUIV_HINTS)); do \
		test -e $$input || { echo "missing input $$input"; exit 1; }; \
	done

	sed -E '/^ (FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$/d' $(1) \
		| $(call equiv_remove_output,scan_out) > $(3)/in/net.v

	$(call synth_reference,bct_top,$(3)/in/ref.v,$(TOP_EQUIV_LIBERTY),$(2),\
		--threads $(EQUIV_THREADS) --remove-port scan_out $(2)/bct_top.v) > $(3)/ref.log 2>&1 \
		|| { cat $(3)/ref.log; exit 1; }
	index=0; for hint in $(TOP_EQUIV_HINTS); do index=$$((index + 1)); cp -r $$hint $(3)/in/st$$index; done
	test -f $(3)/in/st1/ladder.txt || { echo "no synthesis stages in $(3)/in/st1 to guide the proof"; exit 1; }

	{ \
		echo "input_paths:"; \
		echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
		echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
		echo "verilog_design1_top: 'bct_top'"; \
		echo "verilog_design2_top: 'bct_top'"; \
		echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip \
			$(foreach lib,$(TOP_EQUIV_LIBERTY),'$(realpath $(lib))')))]"; \
		echo "mode: replace"; \
		echo "golden_x: free"; \
		echo "coarse_cells: true"; \
		echo "clock: ['clk', 'ring_clk']"; \
		echo "control_rule: off"; \
		echo "constants: {scan_en: 0}"; \
		echo "hints: [$$(cd $(3) && ls -d in/st* | sed "s/.*/'&'/" | paste -sd, -)]"; \
		echo "threads: $(EQUIV_THREADS)"; \
		echo "budget_wall_s: $(TOP_EQUIV_BUDGET_S)"; \
		echo "report_json: report.json"; \
		echo "log_file: equiv.log"; \
	} > $(3)/job.yaml

	cd $$(realpath $(3)) && { /usr/bin/time -f '%e s, %M kB' -o time.txt $(call equiv_run,job.yaml) > run.log 2>&1; \
		echo $$? > exit; }; tail -n 3 run.log; \
		echo "equivalence of $(1) and $(2): exit $$(cat exit) after $$(tail -n 1 time.txt)"
endef

.PHONY: top-equiv top-equiv-points top-equiv-points-fault eco-equiv eco-equiv-base

top-equiv:
	$(call top_equiv_job,$(TOP_EQUIV_NETLIST),$(TOP_EQUIV_RTL_DIR),$(TOP_EQUIV_DIR))
	test "$$(cat $(TOP_EQUIV_DIR)/exit)" = 0

# POINTS LEFT UNPROVED
# The same job has to end as not equivalent (exit 1), and the points that it can't prove have to lie in the flush
# logic. The equivalence checker names only the first point that differs, and a job with free registers names an
# output or a bank pin far from the cause. The list is therefore made on copies in which every register that both
# sides hold is cut (its output a new input, its data pin a new output), so that each register is judged by its own
# next state, as in a check that pairs registers by name. Each run names the first point that differs (the hook
# tools/hooks/equiv_point.sh), which is taken off before the next run, until the job passes. That took 38 runs of
# about 12 s for the 1.3 change. These runs have no hints, which the new ports would not fit. Registers that synthesis
# removed (the ladder's "removed") and the scan lockup latches, which scan_en at 0 leaves unread, are no points.
TOP_EQUIV_IGNORE := scan_lockup_*
TOP_EQUIV_CUT_CELLS := --inverter INVx1_ASAP7_75t_R --buffer BUFx2_ASAP7_75t_R
TOP_EQUIV_POINT_RUN = $(abspath tools/hooks/equiv_point.sh) $(call equiv_run,job.yaml)

top-equiv-points:
	$(call top_equiv_job,$(TOP_EQUIV_NETLIST),$(TOP_EQUIV_RTL_DIR),$(TOP_EQUIV_DIR))
	test "$$(cat $(TOP_EQUIV_DIR)/exit)" = 1 || { echo "exit 1 (not equivalent) expected"; false; }

	cat $(TOP_EQUIV_DIR)/in/st*/ladder.txt | awk -F '\t' '$$2 == "removed" { print $$1 }' | sort -u > $(TOP_EQUIV_DIR)/absent.txt
	$(CHECK_PYTHON) scripts/equiv_cut_points.py --job $(TOP_EQUIV_DIR) --work $(TOP_EQUIV_DIR)/points \
		--run '$(TOP_EQUIV_POINT_RUN)' --points $(TOP_EQUIV_DIR)/points.txt --log $(TOP_EQUIV_DIR)/points.log \
		$(TOP_EQUIV_CUT_CELLS) --ignore '$(TOP_EQUIV_IGNORE)' --absent-file $(TOP_EQUIV_DIR)/absent.txt
	$(CHECK_PYTHON) scripts/check_flush_points.py $(TOP_EQUIV_DIR)/points.txt

# A copy of the list with one register of the lookup path added, and an empty list, must both fail the flush check.
TOP_EQUIV_POINTS_FAULT := u_ingress.sweep_active

top-equiv-points-fault:
	test -s $(TOP_EQUIV_DIR)/points.txt || { echo "no list in $(TOP_EQUIV_DIR): run top-equiv-points first"; false; }
	{ cat $(TOP_EQUIV_DIR)/points.txt; printf '%s\tcut\n' $(TOP_EQUIV_POINTS_FAULT); } > $(TOP_EQUIV_DIR)/points_fault.txt
	! $(CHECK_PYTHON) scripts/check_flush_points.py $(TOP_EQUIV_DIR)/points_fault.txt
	: > $(TOP_EQUIV_DIR)/points_empty.txt
	! $(CHECK_PYTHON) scripts/check_flush_points.py $(TOP_EQUIV_DIR)/points_empty.txt

# RELEASE 1.3
# The ECO netlist has to be equal to the patched RTL and differ from the 1.2 RTL in the flush logic alone.
# Most of the ECO netlist comes from the base's synthesis and the new logic from the patched RTL's, so both guide the
# search. With the base's stages alone the job on the ECO netlist ended without an answer (exit 2) after 667 s.
ECO_EQUIV_NETLIST = $(BUILD)/bct_top_eco/6_final.v
ECO_EQUIV_HINTS = $(TOP_REPORTS)/synth/stages $(ECO_REPORTS)/synth/stages

eco-equiv: eco-sources
	$(MAKE) --no-print-directory top-equiv TOP_EQUIV_NETLIST=$(ECO_EQUIV_NETLIST) TOP_EQUIV_RTL_DIR=$(ECO_SRC)/rtl \
		TOP_EQUIV_DIR=$(BUILD)/ci/equiv_bct_top_eco TOP_EQUIV_HINTS='$(ECO_EQUIV_HINTS)'

eco-equiv-base:
	$(MAKE) --no-print-directory top-equiv-points TOP_EQUIV_NETLIST=$(ECO_EQUIV_NETLIST) TOP_EQUIV_RTL_DIR=rtl \
		TOP_EQUIV_DIR=$(BUILD)/ci/equiv_bct_top_eco_base TOP_EQUIV_HINTS='$(ECO_EQUIV_HINTS)'
