# CHECKS AND VIEWS OF THE RELEASE 1.5 LAYOUTS
# The 1.5 top is the routed 1.4 top, unchanged, holding the 1.5 bank: its folder holds copies of the 1.4 top's final
# files, which must equal them, and a GDS of its own. The release 1.4 targets of spare/checks.mk run again with every
# setting that names a layout, a sign-off run or the sources pointed at release 1.5 (METAL_AS_SPARE), so that each
# step's log names the 1.5 files. Outputs go under METAL_DIR and the 1.5 bank's views.
METAL_TOP_BUILD = $(BUILD)/bct_top_metal
METAL_DIR = $(BUILD)/metal
METAL_BANK_SIGNOFF_DIR = $(BUILD)/signoff/bct_bank_metal
METAL_TOP_SIGNOFF_DIR = $(BUILD)/signoff/bct_top_metal
# Bound of a spare kind that a change has used (specification, section Spare cells).
METAL_USED_BOUND := 80

METAL_AS_SPARE = SPARE_LAYOUT_READ_ONLY=1 SPARE_RELEASE=1.5 SPARE_BANK_BUILD=$(METAL_BANK_BUILD) \
	SPARE_TOP_BUILD=$(METAL_TOP_BUILD) SPARE_BANK_SIGNOFF_DIR=$(METAL_BANK_SIGNOFF_DIR) \
	SPARE_TOP_SIGNOFF_DIR=$(METAL_TOP_SIGNOFF_DIR) SPARE_DIR=$(METAL_DIR) SPARE_SRC=$(STALL_SRC) \
	SPARE_SRC_FILES='$(STALL_SOURCES)' \
	CHECK_BANK_SPARES_USED='--used $(METAL_CHANGES) --used-bound $(METAL_USED_BOUND)'

# BASES
# The released DEFs of the five layouts that the release starts from.
METAL_BASES := eco/bases.sha256

.PHONY: metal-bases-identical
metal-bases-identical:
	@$(MAKE) --no-print-directory bases-identical SPARE_BASES=$(METAL_BASES)

# TOP OF RELEASE 1.5
METAL_TOP_COPIES = $(foreach suffix,odb def v spef,$(METAL_TOP_BUILD)/6_final.$(suffix))

$(METAL_TOP_COPIES): $(METAL_TOP_BUILD)/6_final.%: $(BUILD)/bct_top_spare/6_final.%
	@mkdir -p $(@D)
	cp $< $@

METAL_TOP_GDS_ENV = $(subst $(TOP_VIEWS)/bct_bank.lef,$(METAL_BANK_BUILD)/views/bct_bank.lef,\
	$(subst bct_bank=$(BANK_BUILD)/6_final.gds,bct_bank=$(METAL_BANK_BUILD)/6_final.gds,$(TOP_GDS_ENV)))

$(METAL_TOP_BUILD)/gds.stamp: $(METAL_TOP_BUILD)/6_final.def $(METAL_BANK_BUILD)/6_final.gds \
		$(METAL_BANK_BUILD)/views/bct_bank.lef $(TOP_FLOW)/gds.py FORCE
	$(call bank_stamp,$(METAL_TOP_GDS_ENV))

$(METAL_TOP_BUILD)/6_final.gds: $(METAL_TOP_BUILD)/gds.stamp
	@mkdir -p $(METAL_TOP_BUILD)/logs
	@echo "1.5 top GDS: $(METAL_TOP_GDS_ENV)"
	$(METAL_TOP_GDS_ENV) DEF=$(METAL_TOP_BUILD)/6_final.def GDS=$@.part $(LAYOUT_PYTHON) $(TOP_FLOW)/gds.py \
		> $(METAL_TOP_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(METAL_TOP_BUILD)/logs/gds.log; rm -f $@.part; false; }
	mv $@.part $@

# The top's own files and the bank's abstract must be those of release 1.4.
.PHONY: metal-top-gds metal-unchanged
metal-top-gds: $(METAL_TOP_BUILD)/6_final.gds $(METAL_TOP_COPIES)

metal-unchanged: $(METAL_TOP_COPIES) $(METAL_BANK_BUILD)/views/bct_bank.lef
	@failed=0; \
	for pair in $(foreach suffix,def v spef,$(SPARE_TOP_BUILD)/6_final.$(suffix):$(METAL_TOP_BUILD)/6_final.$(suffix)) \
		$(SPARE_BANK_BUILD)/views/bct_bank.lef:$(METAL_BANK_BUILD)/views/bct_bank.lef; do \
		if cmp -s $${pair%%:*} $${pair##*:}; then echo "same $${pair##*:} $$(sha256sum < $${pair##*:} | cut -c1-12)"; \
		else echo "DIFFERENT $${pair##*:} from $${pair%%:*}"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "pass metal-unchanged"; else echo "FAIL metal-unchanged"; false; fi

# HELD WIRES
# Every line of the 1.5 bank's DEF outside the changed nets must be the 1.4 bank's, and a copy with one held wire
# lengthened must fail.
.PHONY: metal-held metal-held-bad
metal-held:
	python3 scripts/check_metal_def.py $(METAL_BASE)/6_final.def $(METAL_BANK_BUILD)/6_final.def \
		--nets $(METAL_BANK_BUILD)/changed_nets.txt

metal-held-bad:
	@mkdir -p $(METAL_DIR)/bad
	sed '0,/^      + ROUTED M3 ( 14013 15273 ) ( \* 15435 )/s//      + ROUTED M3 ( 14013 15273 ) ( * 15471 )/' \
		$(METAL_BANK_BUILD)/6_final.def > $(METAL_DIR)/bad/held.def
	! cmp -s $(METAL_DIR)/bad/held.def $(METAL_BANK_BUILD)/6_final.def
	! python3 scripts/check_metal_def.py $(METAL_BASE)/6_final.def $(METAL_DIR)/bad/held.def \
		--nets $(METAL_BANK_BUILD)/changed_nets.txt
	@echo "pass metal-held-bad: a held wire lengthened by 36 nm fails the check"

# LINE ENDS
# No line end of a changed net may run beside a wire on an adjacent M4 or M5 track for less than 44 nm, nor end
# closer than the tip-to-tip spacing. The bad input is the 1.5 bank (make metal-1.5), which must fail on exactly its
# two M4 places.
METAL_LINE_ENDS_CHECK = $(LAYOUT_PYTHON) scripts/metal_line_ends.py --check $(METAL_LINE_END_LEFS)

.PHONY: metal-line-ends metal-line-ends-bad
metal-line-ends:
	@mkdir -p $(METAL_DIR)
	$(METAL_LINE_ENDS_CHECK) --def $(METAL_BANK_BUILD)/6_final.def --nets $(METAL_BANK_BUILD)/changed_nets.txt \
		--output /dev/null --report $(METAL_DIR)/line_ends.txt

metal-line-ends-bad:
	@mkdir -p $(METAL_DIR)/bad
	@test -f $(METAL_1_5_BUILD)/6_final.def || { echo "FAIL metal-line-ends-bad: no 1.5 bank, run make metal-1.5"; false; }
	@if $(METAL_LINE_ENDS_CHECK) --def $(METAL_1_5_BUILD)/6_final.def --nets $(METAL_1_5_BUILD)/changed_nets.txt \
		--output /dev/null --report $(METAL_DIR)/bad/line_ends.txt > $(METAL_DIR)/bad/line_ends.log; then \
		echo "FAIL metal-line-ends-bad: the check passed the 1.5 bank"; false; \
	elif [ "$$(grep -c '^\(UNFIXED\|extended\) M4' $(METAL_DIR)/bad/line_ends.txt)" = 2 ] \
		&& grep -q '^UNFIXED M4 _04813_ bar (150.400 to ' $(METAL_DIR)/bad/line_ends.txt \
		&& grep -q '^extended M4 _15315_ bar (149.644 to ' $(METAL_DIR)/bad/line_ends.txt; then \
		cat $(METAL_DIR)/bad/line_ends.txt; echo "pass metal-line-ends-bad: the 1.5 bank fails on its two places"; \
	else \
		cat $(METAL_DIR)/bad/line_ends.txt; echo "FAIL metal-line-ends-bad: the check failed for another reason"; false; \
	fi

# VIEWS AND DOWNSTREAM STEPS
metal_as_spare = $(MAKE) --no-print-directory $(1) $(METAL_AS_SPARE)

.PHONY: metal-bank-views metal-flat-timing metal-budgets metal-own-checks metal-views metal-check-views-sdc \
	metal-model-vs-flat metal-clock-groups metal-spares-bad signoff-run-bank-metal signoff-run-top-metal

metal-bank-views:
	@+$(call metal_as_spare,spare-bank-views)

metal-flat-timing metal-budgets metal-own-checks metal-views metal-check-views-sdc metal-model-vs-flat \
		metal-clock-groups:
	@mkdir -p $(METAL_DIR)/logs
	@+$(call metal_as_spare,$(patsubst metal-%,spare-%,$@))

signoff-run-bank-metal:
	$(SIGNOFF) run signoff/bct_bank_metal.toml --out $(METAL_BANK_SIGNOFF_DIR)

signoff-run-top-metal:
	$(SIGNOFF) run signoff/bct_top_metal.toml --out $(METAL_TOP_SIGNOFF_DIR)

# The spare check on the 1.5 bank must fail when the change list is not given (the used spares are not tied) and
# when the used kinds are held to the plain bound.
metal-spares-bad:
	@mkdir -p $(METAL_DIR)/bad
	@failed=0; \
	for case in 'no-list:not spare_c4_lo:' 'plain-bound:over 45 um:--used $(METAL_CHANGES) --used-bound 45'; do \
		name=$${case%%:*}; rest=$${case#*:}; reason=$${rest%%:*}; options=$${rest#*:}; \
		$(CHECK_PYTHON) scripts/check_spares.py $(METAL_BANK_BUILD)/6_final.def --plan spare/bct_bank.spares \
			$(foreach lef,$(CHECK_CELL_LEF),--lef $(lef)) $$options > $(METAL_DIR)/bad/$$name.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -q "$$reason" $(METAL_DIR)/bad/$$name.log; then \
			echo "caught $$name: $$(grep -m1 "$$reason" $(METAL_DIR)/bad/$$name.log)"; \
		else \
			echo "MISSED $$name: exit $$status, see $(METAL_DIR)/bad/$$name.log"; failed=1; \
		fi; \
	done; \
	exit $$failed

# SIGN-OFF STEPS OF RELEASE 1.5
METAL_SIGNOFF_STEPS := metal-unchanged metal-held metal-held-bad metal-line-ends metal-line-ends-bad metal-equiv-final metal-equiv-base \
	metal-equiv-points-bad metal-flat-timing metal-budgets metal-own-checks metal-spares-bad metal-views \
	metal-check-views-sdc metal-model-vs-flat

# LAYOUT PICTURE
# The 1.5 bank with the spares that the change list uses in red. It reads the layout as it stands.
.PHONY: metal-layout-image
metal-layout-image:
	@mkdir -p $(METAL_DIR)/pictures
	awk '!/^#/ && $$1 ~ /^spare_/ {print "used", $$1}' $(METAL_CHANGES) | sort -u > $(METAL_DIR)/pictures/bank.txt
	$(LAYOUT_PICTURE_PYTHON) scripts/layout_pictures.py $(METAL_BANK_BUILD)/6_final.def doc/images/bct_bank_metal.png \
	  --highlight $(METAL_DIR)/pictures/bank.txt $(foreach lef,$(LAYOUT_PICTURE_LEF) $(CHECK_BANK_LEF),--lef $(lef))
