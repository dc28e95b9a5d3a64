# EQUIVALENCE OF THE RELEASE 1.5 BANK
# The bank's netlists after the metal-only change, with scan_en held low and scan_out taken off both sides, as in
# bank-equiv. Against the 1.5 RTL the job must pass. Against the 1.4 bank's final netlist the registers are paired
# by name, each judged by its own next state, and exactly the registers of METAL_EQUIV_POINTS must differ: the new
# register and the answer bit that it feeds. The spare flop keeps its name, and its 1.4 twin, tied, is what it is
# compared with.
METAL_EQUIV_LIBERTY = $(KIT_CELLS_SS) $(foreach macro,$(BANK_MACROS),$(KIT_LIB)/$(macro).lib)
METAL_EQUIV_HINTS = $(METAL_REPORTS)/synth/stages $(BANK_REPORTS)/synth/stages
METAL_EQUIV_POINTS := eco/mshr_stall.points
METAL_EQUIV_BUDGET_S ?= 1800

# $(call metal_equiv_job,DIR,GOLDEN LINE,CANDIDATE NETLIST,EXTRA KEYS): writes the job and runs it; the exit code is
# left in DIR/exit.
define metal_equiv_job
	test -f $(3) || { echo "missing input $(3)"; exit 1; }
	sed -E '/^ (FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$/d' $(3) \
		| $(call equiv_remove_output,scan_out) > $(1)/in/net.v
	{ \
		echo "input_paths:"; \
		echo "  - $(2)"; \
		echo "  - ['in/net.v', 'in/boxes']"; \
		echo "verilog_design1_top: 'bct_bank'"; \
		echo "verilog_design2_top: 'bct_bank'"; \
		echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(METAL_EQUIV_LIBERTY),'$(lib)')))]"; \
		echo "golden_x: free"; \
		echo "clock: ['clk']"; \
		echo "constants: {scan_en: 0}"; \
		$(4) \
		echo "threads: $(EQUIV_THREADS)"; \
		echo "budget_wall_s: $(METAL_EQUIV_BUDGET_S)"; \
		echo "max_reported_differences: 64"; \
		echo "report_json: report.json"; \
		echo "log_file: equiv.log"; \
	} > $(1)/job.yaml
	cd $$(realpath $(1)) && { /usr/bin/time -f '%e s, %M kB' -o time.txt $(call equiv_run,job.yaml) > run.log 2>&1; \
		echo $$? > exit; }; tail -n 3 run.log; \
		echo "equivalence of $(3): exit $$(cat exit) after $$(tail -n 1 time.txt)"
endef

# $(call metal_equiv_rtl,NETLIST,DIR)
define metal_equiv_rtl
	rm -rf $(2) && mkdir -p $(2)/in
	$(call synth_reference,bct_bank,$(2)/in/ref.v,$(METAL_EQUIV_LIBERTY),$(METAL_RTL_DIR),\
		--threads $(EQUIV_THREADS) --remove-port scan_out $(METAL_RTL_DIR)/bct_bank.v) > $(2)/ref.log 2>&1 \
		|| { cat $(2)/ref.log; exit 1; }
	cp $(2)/in/ref.v.boxes $(2)/in/boxes
	index=0; for hint in $(METAL_EQUIV_HINTS); do index=$$((index + 1)); \
		test -f $$hint/ladder.txt || { echo "no synthesis stages in $$hint to guide the proof"; exit 1; }; \
		cp -r $$hint $(2)/in/st$$index; done
	$(call metal_equiv_job,$(2),['in/ref.v'$(comma) 'in/boxes'],$(1),\
		echo "mode: replace"; echo "coarse_cells: true"; \
		echo "hints: [$$(cd $(2) && ls -d in/st* | sed "s/.*/'&'/" | paste -sd, -)]";)
	test "$$(cat $(2)/exit)" = 0
endef

.PHONY: metal-equiv-edited metal-equiv-final metal-equiv-base metal-equiv-points-bad

# The edited netlist is proved before the changed nets are routed: the routing stage waits for this proof. Its stamp
# holds the content of the netlist and of the 1.5 RTL, so the proof is made again only when one of them changes.
$(METAL_BANK_BUILD)/equiv_edited.stamp: $(METAL_BANK_BUILD)/edited.v $(METAL_SYNTH) $(STALL_SRC)/patched FORCE
	@{ sha256sum $(METAL_BANK_BUILD)/edited.v $(sort $(wildcard $(METAL_RTL_DIR)/bct_bank*.v)); \
		echo '$(METAL_EQUIV_LIBERTY) $(METAL_EQUIV_BUDGET_S)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(METAL_BANK_BUILD)/equiv_edited.pass: $(METAL_BANK_BUILD)/equiv_edited.stamp
	$(call metal_equiv_rtl,$(METAL_BANK_BUILD)/edited.v,$(METAL_BANK_BUILD)/equiv_edited)
	cp $(METAL_BANK_BUILD)/equiv_edited/run.log $@

metal-equiv-edited: $(METAL_BANK_BUILD)/equiv_edited.pass

metal-equiv-final: $(STALL_SRC)/patched $(METAL_SYNTH)
	$(call metal_equiv_rtl,$(METAL_BANK_BUILD)/6_final.v,$(METAL_BANK_BUILD)/equiv_final)

# The 1.4 netlist is the golden. The first run must fail; the points are then listed one run at a time (the hook
# tools/hooks/equiv_point.sh names each), and the last run must prove the rest equal.
METAL_EQUIV_BASE = $(METAL_BANK_BUILD)/equiv_base
METAL_EQUIV_POINT_RUN = $(abspath tools/hooks/equiv_point.sh) $(call equiv_run,job.yaml)

metal-equiv-base:
	rm -rf $(METAL_EQUIV_BASE) && mkdir -p $(METAL_EQUIV_BASE)/in
	sed -E '/^ (FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$/d' $(METAL_BASE)/6_final.v \
		| $(call equiv_remove_output,scan_out) > $(METAL_EQUIV_BASE)/in/base.v
	: > $(METAL_EQUIV_BASE)/in/boxes
	$(call metal_equiv_job,$(METAL_EQUIV_BASE),['in/base.v'$(comma) 'in/boxes'],$(METAL_BANK_BUILD)/6_final.v,\
		echo "registers: paired";)
	test "$$(cat $(METAL_EQUIV_BASE)/exit)" = 1 || { echo "exit 1 (not equivalent) expected"; false; }
	$(CHECK_PYTHON) scripts/equiv_register_points.py --job $(METAL_EQUIV_BASE) --golden in/base.v --candidate in/net.v \
		--run '$(METAL_EQUIV_POINT_RUN)' --points $(METAL_EQUIV_BASE)/points.txt
	$(CHECK_PYTHON) scripts/check_equiv_points.py $(METAL_EQUIV_BASE)/points.txt $(METAL_EQUIV_POINTS)

# The points check must fail on a list with one point left out and on one with a point added.
metal-equiv-points-bad:
	test -f $(METAL_EQUIV_BASE)/points.txt || { echo "no list in $(METAL_EQUIV_BASE): run metal-equiv-base first"; false; }
	grep -v '^#' $(METAL_EQUIV_POINTS) | sed 1d > $(METAL_EQUIV_BASE)/points_short.txt
	! $(CHECK_PYTHON) scripts/check_equiv_points.py $(METAL_EQUIV_BASE)/points.txt $(METAL_EQUIV_BASE)/points_short.txt
	{ cat $(METAL_EQUIV_POINTS); echo 'u_config.cfg_out_data[7]$$_DFFE_PP_'; } > $(METAL_EQUIV_BASE)/points_long.txt
	! $(CHECK_PYTHON) scripts/check_equiv_points.py $(METAL_EQUIV_BASE)/points.txt $(METAL_EQUIV_BASE)/points_long.txt
	@echo "pass metal-equiv-points-bad: both wrong lists fail"
