# RELEASE 1.4: SPARE CELLS IN THE ROUTED LAYOUTS
# The bank's spares go into the routed 1.2 bank and the top's into the routed 1.3 ECO top, which then holds the 1.4
# bank. Each level has a folder of its own, so that nothing here writes the 1.2 bank's folder, which the 1.2 top's
# stages and the 1.3 sign-off configuration read.
SPARE_BANK_BUILD = $(BUILD)/bct_bank_spare
SPARE_TOP_BUILD = $(BUILD)/bct_top_spare
SPARE_BANK_VIEWS = $(SPARE_BANK_BUILD)/views
SPARE_THREADS := 8
SPARE_STAGE := spare/stage.tcl
SPARE_TOUCHED := spare/touched_nets.py
SPARE_ROUTE_ARGS_BANK :=
SPARE_ROUTE_ARGS_TOP := -bottom_routing_layer M2 -top_routing_layer M7
SPARE_BANK_PLAN := spare/bct_bank.spares
SPARE_TOP_PLAN := spare/bct_top.spares

# The routed top that takes the spares, with its constraints and sources: the 1.3 ECO top unless a later floorplan
# names its own.
SPARE_TOP_BASE = $(ECO_BUILD)
SPARE_TOP_SDC = $(ECO_SDC)
SPARE_TOP_SOURCES = $(ECO_SRC)/sources.stamp

# BASES
# The released DEFs of the three layouts that the release starts from, which a clean build must give byte for byte.
SPARE_BASES := spare/bases.sha256

.PHONY: bases-identical
bases-identical:
	@failed=0; while read hash file; do \
	  actual=$$(sha256sum $(BUILD)/$$file 2>/dev/null | cut -c1-64); \
	  if [ "$$actual" = "$$hash" ]; then echo "same $$file $${hash:0:12}"; \
	  else echo "DIFFERENT $$file: $${actual:-missing} against $${hash:0:12}"; failed=1; fi; \
	done < <(grep -v '^#' $(SPARE_BASES)); \
	if [ $$failed -eq 0 ]; then echo "pass bases-identical"; else echo "FAIL bases-identical"; false; fi

# The spare stages run only in a make that may build layouts. The downstream targets of spare/checks.mk call make
# with SPARE_LAYOUT_READ_ONLY=1, so that they read the layouts as they stand and can start no stage.
ifeq ($(SPARE_LAYOUT_READ_ONLY),)

# BANK
SPARE_BANK_ENV = PLATFORM_DIR=$(KIT) FLOW_THREADS=$(SPARE_THREADS) SDC=$(BANK_SDC) DONT_USE='$(KIT_DONT_USE)' \
	CORNERS='$(BANK_LATE_CORNERS)' LEVEL_SETUP=$(BANK_FLOW)/setup.tcl SPARE_PLAN=$(SPARE_BANK_PLAN) \
	ROUTE_ARGS='$(SPARE_ROUTE_ARGS_BANK)'

$(SPARE_BANK_BUILD)/stage.stamp: $(BANK_BUILD)/6_final.def $(SPARE_BANK_PLAN) $(SPARE_STAGE) $(BANK_SDC) \
		$(BANK_FLOW)/setup.tcl flow/lib/kit.tcl FORCE
	$(call bank_stamp,$(SPARE_BANK_ENV))

$(SPARE_BANK_BUILD)/6_final.odb: $(SPARE_BANK_BUILD)/stage.stamp
	@mkdir -p $(SPARE_BANK_BUILD)/logs
	$(SPARE_BANK_ENV) INPUT_DB=$(BANK_BUILD)/6_final.odb OUTPUT_DB=$@ OUTPUT_DEF=$(SPARE_BANK_BUILD)/6_final.def \
		OUTPUT_NETLIST=$(SPARE_BANK_BUILD)/6_final.v OUTPUT_SPEF=$(SPARE_BANK_BUILD)/6_final.spef \
		OUTPUT_FIGURES=$(SPARE_BANK_BUILD)/figures.txt \
		$(call pnr_run,$(SPARE_STAGE),$(SPARE_BANK_BUILD)/logs/spare.log,$(SPARE_THREADS))
	python3 $(SPARE_TOUCHED) --base $(BANK_BUILD)/6_final.def --new $(SPARE_BANK_BUILD)/6_final.def \
		--output $(SPARE_BANK_BUILD)/touched_nets.txt

$(SPARE_BANK_BUILD)/6_final.def $(SPARE_BANK_BUILD)/6_final.v $(SPARE_BANK_BUILD)/6_final.spef: $(SPARE_BANK_BUILD)/6_final.odb

$(SPARE_BANK_BUILD)/gds.stamp: $(SPARE_BANK_BUILD)/stage.stamp $(BANK_FLOW)/gds.py FORCE
	$(call bank_stamp,$(BANK_GDS_ENV))

$(SPARE_BANK_BUILD)/6_final.gds: $(SPARE_BANK_BUILD)/gds.stamp $(SPARE_BANK_BUILD)/6_final.def
	$(BANK_GDS_ENV) DEF=$(SPARE_BANK_BUILD)/6_final.def GDS=$@.part $(LAYOUT_PYTHON) $(BANK_FLOW)/gds.py \
		> $(SPARE_BANK_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(SPARE_BANK_BUILD)/logs/gds.log; rm -f $@.part; false; }
	mv $@.part $@

# TOP
# The top reads the 1.4 bank's views, and its constraints are the patched ones of release 1.3.
SPARE_TOP_ENV = PLATFORM_DIR=$(KIT) FLOW_THREADS=$(SPARE_THREADS) BANK_DIR=$(SPARE_BANK_VIEWS) SDC=$(SPARE_TOP_SDC) \
	DONT_USE='$(TOP_DONT_USE)' CORNERS='$(TOP_LATE_CORNERS)' LEVEL_SETUP=$(TOP_FLOW)/setup.tcl \
	SPARE_PLAN=$(SPARE_TOP_PLAN) ROUTE_ARGS='$(SPARE_ROUTE_ARGS_TOP)'
SPARE_TOP_BANK_VIEWS = $(foreach corner,$(TOP_LATE_CORNERS),$(SPARE_BANK_VIEWS)/bct_bank_$(corner).lib) \
	$(SPARE_BANK_VIEWS)/bct_bank.lef

$(SPARE_TOP_BUILD)/stage.stamp: $(SPARE_TOP_BASE)/6_final.def $(SPARE_TOP_BANK_VIEWS) $(SPARE_TOP_SOURCES) \
		$(SPARE_TOP_PLAN) $(SPARE_STAGE) $(TOP_FLOW)/setup.tcl flow/lib/kit.tcl FORCE
	$(call bank_stamp,$(SPARE_TOP_ENV))

$(SPARE_TOP_BUILD)/6_final.odb: $(SPARE_TOP_BUILD)/stage.stamp
	@mkdir -p $(SPARE_TOP_BUILD)/logs
	@echo "spare top: bank views $(SPARE_TOP_BANK_VIEWS)"
	$(SPARE_TOP_ENV) INPUT_DB=$(SPARE_TOP_BASE)/6_final.odb OUTPUT_DB=$@ OUTPUT_DEF=$(SPARE_TOP_BUILD)/6_final.def \
		OUTPUT_NETLIST=$(SPARE_TOP_BUILD)/6_final.v OUTPUT_SPEF=$(SPARE_TOP_BUILD)/6_final.spef \
		OUTPUT_FIGURES=$(SPARE_TOP_BUILD)/figures.txt \
		$(call pnr_run,$(SPARE_STAGE),$(SPARE_TOP_BUILD)/logs/spare.log,$(SPARE_THREADS))
	python3 $(SPARE_TOUCHED) --base $(SPARE_TOP_BASE)/6_final.def --new $(SPARE_TOP_BUILD)/6_final.def \
		--output $(SPARE_TOP_BUILD)/touched_nets.txt

$(SPARE_TOP_BUILD)/6_final.def $(SPARE_TOP_BUILD)/6_final.v $(SPARE_TOP_BUILD)/6_final.spef: $(SPARE_TOP_BUILD)/6_final.odb

# Each bank takes the cell of the 1.4 bank's GDS, and the LEF of the 1.4 bank's views.
SPARE_TOP_GDS_ENV = $(subst $(TOP_VIEWS)/bct_bank.lef,$(SPARE_BANK_VIEWS)/bct_bank.lef,\
	$(subst bct_bank=$(BANK_BUILD)/6_final.gds,bct_bank=$(SPARE_BANK_BUILD)/6_final.gds,$(TOP_GDS_ENV)))

$(SPARE_TOP_BUILD)/gds.stamp: $(SPARE_TOP_BUILD)/stage.stamp $(TOP_FLOW)/gds.py FORCE
	$(call bank_stamp,$(SPARE_TOP_GDS_ENV))

$(SPARE_TOP_BUILD)/6_final.gds: $(SPARE_TOP_BUILD)/gds.stamp $(SPARE_TOP_BUILD)/6_final.def $(SPARE_BANK_BUILD)/6_final.gds
	@echo "spare top GDS: $(SPARE_TOP_GDS_ENV)"
	$(SPARE_TOP_GDS_ENV) DEF=$(SPARE_TOP_BUILD)/6_final.def GDS=$@.part $(LAYOUT_PYTHON) $(TOP_FLOW)/gds.py \
		> $(SPARE_TOP_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(SPARE_TOP_BUILD)/logs/gds.log; rm -f $@.part; false; }
	mv $@.part $@

endif

.PHONY: spare-bank spare-bank-gds spare-top spare-top-gds
spare-bank: $(SPARE_BANK_BUILD)/6_final.def
spare-bank-gds: $(SPARE_BANK_BUILD)/6_final.gds
spare-top: $(SPARE_TOP_BUILD)/6_final.def
spare-top-gds: $(SPARE_TOP_BUILD)/6_final.gds

-include spare/checks.mk

# SIGN-OFF RUNS
.PHONY: signoff-run-bank-spare signoff-run-top-spare
signoff-run-bank-spare:
	$(SIGNOFF) run signoff/bct_bank_spare.toml --out $(BUILD)/signoff/bct_bank_spare

signoff-run-top-spare:
	$(SIGNOFF) run signoff/bct_top_spare.toml --out $(BUILD)/signoff/bct_top_spare

# LAYOUT PICTURES
# Each 1.4 layout with its spares in red, for the documents. They read the layouts as they stand.
SPARE_PICTURE_DIR = $(BUILD)/spare/pictures

.PHONY: spare-layout-images
spare-layout-images:
	@mkdir -p $(SPARE_PICTURE_DIR)
	@for level in bank top; do \
	  def=$(BUILD)/bct_$${level}_spare/6_final.def; \
	  awk '/^COMPONENTS/ {on = 1; next} /^END COMPONENTS/ {on = 0} on && $$2 ~ /^spare_/ {print "added", $$2, $$3}' $$def \
	    > $(SPARE_PICTURE_DIR)/$$level.txt; \
	done
	$(LAYOUT_PICTURE_PYTHON) scripts/layout_pictures.py $(SPARE_BANK_BUILD)/6_final.def doc/images/bct_bank_spare.png \
	  --highlight $(SPARE_PICTURE_DIR)/bank.txt $(foreach lef,$(LAYOUT_PICTURE_LEF) $(CHECK_BANK_LEF),--lef $(lef))
	$(LAYOUT_PICTURE_PYTHON) scripts/layout_pictures.py $(SPARE_TOP_BUILD)/6_final.def doc/images/bct_top_spare.png \
	  --partition bct_bank=$(SPARE_BANK_BUILD)/6_final.def --highlight $(SPARE_PICTURE_DIR)/top.txt \
	  $(foreach lef,$(LAYOUT_PICTURE_LEF) $(CHECK_TOP_LEF) $(CHECK_BANK_LEF),--lef $(lef))
