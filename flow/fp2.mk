# THE SECOND FLOORPLAN
# Both levels are laid out from the tree's sources (STALL_SRC, a copy of them) with the bank widened into the west
# strip and the die unchanged (specification, section Second floorplan). Each stage is the flow's own rule, run in a
# sub-make whose variables point it at the folders, sources and outline below. The spare stage then puts the spares
# into both routed layouts, as at release 1.4.
FP2_BANK_BUILD = $(BUILD)/bct_bank_fp2
FP2_TOP_BUILD = $(BUILD)/bct_top_fp2
FP2_BANK_SPARE_BUILD = $(BUILD)/bct_bank_fp2_spare
FP2_TOP_SPARE_BUILD = $(BUILD)/bct_top_fp2_spare

# The runs are pinned to six threads, so that two builds give the same layouts.
FP2_THREADS := 6

# OUTLINE
# 513 gcells of 0.57 um (and 5,415 sites), with the west strip at 41 gcells, so that both pin edges of every bank lie
# on gcell lines. The east strip keeps 16.266 um of its 16.524, because the FIFO leaves little room beside it.
FP2_BANK_WIDTH := 292.41
FP2_WEST_STRIP := 23.37

# Up to five detailed-route calls for the top. At 72% one short stayed after five calls at the channel's west end,
# and at 80% the first call ends clean.
FP2_TOP_ROUTE_CALLS := 5

# The top's placement targets 80% in place of 72%, so that the ingress and the ring interface stay in the narrower
# west strip: at 72% they spread along the north channel, whose west end then ran out of tracks.
FP2_TOP_PLACE_DENSITY := 0.80

# SETTINGS OF THE SUB-MAKES
FP2_BANK_VARS = BANK_BUILD=$(FP2_BANK_BUILD) BANK_RTL_DIR=$(STALL_SRC)/rtl BANK_WIDTH=$(FP2_BANK_WIDTH) \
	BANK_THREADS=$(FP2_THREADS)
FP2_TOP_VARS = $(FP2_BANK_VARS) TOP_BUILD=$(FP2_TOP_BUILD) TOP_RTL_DIR=$(STALL_SRC)/rtl \
	TOP_SDC=$(STALL_SRC)/constraints/bct_top.func.sdc TOP_BANK_WIDTH=$(FP2_BANK_WIDTH) TOP_WEST_STRIP=$(FP2_WEST_STRIP) \
	TOP_THREADS=$(FP2_THREADS) TOP_ROUTE_CALLS=$(FP2_TOP_ROUTE_CALLS) TOP_PLACE_DENSITY=$(FP2_TOP_PLACE_DENSITY)
FP2_BANK_SPARE_VARS = $(FP2_BANK_VARS) SPARE_BANK_BUILD=$(FP2_BANK_SPARE_BUILD) SPARE_BANK_PLAN=spare/bct_bank_fp2.spares \
	SPARE_THREADS=$(FP2_THREADS)
FP2_TOP_SPARE_VARS = $(FP2_BANK_SPARE_VARS) SPARE_TOP_BUILD=$(FP2_TOP_SPARE_BUILD) \
	SPARE_TOP_BASE=$(FP2_TOP_BUILD) SPARE_TOP_SDC=$(STALL_SRC)/constraints/bct_top.func.sdc \
	SPARE_TOP_SOURCES=$(STALL_SRC)/sources.stamp SPARE_TOP_PLAN=spare/bct_top.spares SPARE_THREADS=$(FP2_THREADS)

.PHONY: fp2 fp2-sources fp2-bank fp2-bank-spare fp2-top fp2-top-spare

fp2-sources: $(STALL_SRC)/patched

# BANK
# Synthesis to GDS and the views, in BANK_BUILD's rules.
fp2-bank: fp2-sources
	$(MAKE) --no-print-directory $(FP2_BANK_VARS) bank-gds bank-views

fp2-bank-spare: fp2-bank
	$(MAKE) --no-print-directory $(FP2_BANK_SPARE_VARS) spare-bank-gds spare-bank-views

# TOP
# The top's stages read the views of the bank without spares, and the spare stage retimes it on the views of the bank
# with spares, as at release 1.4.
fp2-top: fp2-bank
	$(MAKE) --no-print-directory $(FP2_TOP_VARS) top-gds

fp2-top-spare: fp2-top fp2-bank-spare
	$(MAKE) --no-print-directory $(FP2_TOP_SPARE_VARS) spare-top-gds

fp2: fp2-bank-spare fp2-top-spare

# RELEASED LAYOUTS
# The four fp2 layouts must equal the DEFs of the build that the release record describes, in the form of
# bases-identical.
FP2_RELEASED := flow/fp2.sha256

.PHONY: fp2-identical
fp2-identical:
	@$(MAKE) --no-print-directory bases-identical SPARE_BASES=$(FP2_RELEASED)

# FROZEN STARTS
# The sign-off compares the ports, pins, pin order and outline of both levels with the release 1.6 layouts. Those are
# built from the sources of the commit that release 1.6 marks (its 1.2 sources and patches), by that commit's own make
# in a folder of its own, and must equal the released DEFs. The commit must be in the clone's history.
FP2_START_COMMIT := 50486fff209b3dcba8283847f61338d3be50bad6
FP2_START = $(BUILD)/start-1.6
FP2_START_TREE = $(FP2_START)/tree
FP2_START_RELEASED := flow/start-1.6.sha256

.PHONY: fp2-start fp2-start-identical
fp2-start:
	@mkdir -p $(FP2_START_TREE)
	@if [ "$$(cat $(FP2_START)/commit 2>/dev/null)" != $(FP2_START_COMMIT) ]; then \
	  git archive $(FP2_START_COMMIT) | tar -x -C $(FP2_START_TREE) && echo $(FP2_START_COMMIT) > $(FP2_START)/commit; \
	fi
	+env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FP2_START_TREE) BUILD=build fp2

fp2-start-identical:
	@$(MAKE) --no-print-directory bases-identical SPARE_BASES=$(FP2_START_RELEASED) BUILD=$(FP2_START_TREE)/build

# FLOORPLAN CHECK
# The placed fp2 bank through the bank's floorplan and scan check, for CI.
.PHONY: fp2-bank-check
fp2-bank-check: fp2-sources
	$(MAKE) --no-print-directory $(FP2_BANK_VARS) bank-check

# CHECKS OF THE SECOND FLOORPLAN
# The own checks that the floorplan is derived against, on the fp2 layouts with spares: utilization at both levels,
# the bank pins' gcells on the top's global route, and the spares' distance bound.
FP2_DIR = $(BUILD)/fp2
FP2_CHECK_VARS = CHECK_DIR=$(FP2_DIR)/checks CHECK_BANK_DEF=$(FP2_BANK_SPARE_BUILD)/6_final.def \
	CHECK_TOP_DEF=$(FP2_TOP_SPARE_BUILD)/6_final.def CHECK_BANK_VIEWS=$(FP2_BANK_SPARE_BUILD)/views \
	CHECK_BANK_SPARES=spare/bct_bank_fp2.spares CHECK_GCELL_DB=$(FP2_TOP_BUILD)/5_route.odb

.PHONY: fp2-checks fp2-strips fp2-channel fp2-layout-images
fp2-checks:
	@failed=0; for target in check-utilization check-bank-gcells check-spares; do \
	  $(MAKE) --no-print-directory $(FP2_CHECK_VARS) $$target || failed=1; \
	done; [ $$failed -eq 0 ]

# STRIPS AND NORTH CHANNEL
# The row fill of both strips and the nets that cross the north channel, on the 1.5.1 top and on the fp2 top, as the
# top closure measured them.
FP2_BASE_TOP = $(BUILD)/bct_top_metal
FP2_BASE_BANK_VIEWS = $(BUILD)/bct_bank_metal/views
FP2_CHANNEL_CUTS := 30 60 100 150 200 250 290 310 314

fp2-strips:
	@mkdir -p $(FP2_DIR)
	@for level in base fp2; do \
	  if [ $$level = base ]; then def=$(FP2_BASE_TOP)/6_final.def; views=$(FP2_BASE_BANK_VIEWS); \
	  else def=$(FP2_TOP_SPARE_BUILD)/6_final.def; views=$(FP2_BANK_SPARE_BUILD)/views; fi; \
	  echo "== $$level $$def"; \
	  DEF=$$def EXTRA_LEF="$(CHECK_KIT)/lef/fakeram7_256x32.lef $(CHECK_KIT)/lef/fakeregfile_64x64.lef $$views/bct_bank.lef" \
	    $(CHECK_OPENROAD_RUN) scripts/strip_fill.tcl > $(FP2_DIR)/strips_$$level.log 2>&1 || exit 1; \
	  grep '^strip' $(FP2_DIR)/strips_$$level.log || { echo "FAIL strip fill: no figures for $$def"; exit 1; }; \
	done

fp2-channel:
	@mkdir -p $(FP2_DIR)
	$(CHECK_PYTHON) scripts/channel_crossings.py $(FP2_BASE_TOP)/6_final.def --bottom 250.29 --top 255.42 \
	  --cuts $(FP2_CHANNEL_CUTS) --tracks 267 > $(FP2_DIR)/channel_base.txt
	$(CHECK_PYTHON) scripts/channel_crossings.py $(FP2_TOP_SPARE_BUILD)/6_final.def --bottom 250.29 --top 255.42 \
	  --cuts $(FP2_CHANNEL_CUTS) --tracks 267 > $(FP2_DIR)/channel_fp2.txt
	cat $(FP2_DIR)/channel_base.txt $(FP2_DIR)/channel_fp2.txt

# LAYOUT PICTURES
# Both fp2 levels with their spares in red, for the documents.
fp2-layout-images:
	@mkdir -p $(FP2_DIR)/pictures
	@for level in bank top; do \
	  awk '/^COMPONENTS/ {on = 1; next} /^END COMPONENTS/ {on = 0} on && $$2 ~ /^spare_/ {print "added", $$2, $$3}' \
	    $(BUILD)/bct_$${level}_fp2_spare/6_final.def > $(FP2_DIR)/pictures/$$level.txt; \
	done
	$(LAYOUT_PICTURE_PYTHON) scripts/layout_pictures.py $(FP2_BANK_SPARE_BUILD)/6_final.def doc/images/bct_bank_fp2.png \
	  --highlight $(FP2_DIR)/pictures/bank.txt $(foreach lef,$(LAYOUT_PICTURE_LEF) $(CHECK_BANK_LEF),--lef $(lef))
	$(LAYOUT_PICTURE_PYTHON) scripts/layout_pictures.py $(FP2_TOP_SPARE_BUILD)/6_final.def doc/images/bct_top_fp2.png \
	  --partition bct_bank=$(FP2_BANK_SPARE_BUILD)/6_final.def --highlight $(FP2_DIR)/pictures/top.txt \
	  $(foreach lef,$(LAYOUT_PICTURE_LEF) $(CHECK_KIT)/lef/fakeram7_256x32.lef $(CHECK_KIT)/lef/fakeregfile_64x64.lef \
	  $(FP2_BANK_SPARE_BUILD)/views/bct_bank.lef $(CHECK_BANK_LEF),--lef $(lef))

include flow/fp2_checks.mk
