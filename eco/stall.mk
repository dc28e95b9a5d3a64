# RELEASE 1.5: MSHR STALL FLAG, AS A METAL-ONLY ECO OF THE 1.4 BANK
# The bank's patch goes onto a copy of the release 1.3 sources, after their patches, in a folder of its own. The
# 1.2 RTL and the 1.3 patches stay as they are.
STALL_SRC = $(BUILD)/stall/src
STALL_RTL_PATCH := eco/mshr_stall.patch
STALL_TB_PATCH := eco/mshr_stall_tb.patch
STALL_SOURCES := $(ECO_SOURCES) $(ECO_RTL_PATCH) $(ECO_SDC_PATCH) $(wildcard $(ECO_TB_PATCH)) $(STALL_RTL_PATCH) \
	$(wildcard $(STALL_TB_PATCH))

# PATCHED SOURCES
$(STALL_SRC)/sources.stamp: $(STALL_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(STALL_SOURCES)) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(STALL_SRC)/patched: $(STALL_SRC)/sources.stamp
	rm -rf $(STALL_SRC)/rtl $(STALL_SRC)/tb $(STALL_SRC)/constraints
	mkdir -p $(STALL_SRC)/tb $(STALL_SRC)/constraints
	cp -r rtl $(STALL_SRC)/rtl
	cp tb/bct_top_tb.sv $(STALL_SRC)/tb/
	cp constraints/bct_top.func.sdc constraints/bct_top.shift.sdc $(STALL_SRC)/constraints/
	patch -s -d $(STALL_SRC) -p1 < $(ECO_RTL_PATCH)
	patch -s -d $(STALL_SRC) -p1 < $(ECO_SDC_PATCH)
	if [ -f $(ECO_TB_PATCH) ]; then patch -s -d $(STALL_SRC) -p1 < $(ECO_TB_PATCH); fi
	patch -s -d $(STALL_SRC) -p1 < $(STALL_RTL_PATCH)
	if [ -f $(STALL_TB_PATCH) ]; then patch -s -d $(STALL_SRC) -p1 < $(STALL_TB_PATCH); fi
	touch $@

.PHONY: stall-sources
stall-sources: $(STALL_SRC)/patched

-include eco/stall_bench.mk
