# RELEASE 1.3: FLUSH TAG, AS AN ECO OF THE ROUTED TOP
# The 1.2 sources stay as they are. The change is a patch for the top's RTL and one for the bench, applied to a copy
# under ECO_SRC, and the stages below work on the routed 1.2 top.
ECO_BUILD = $(BUILD)/bct_top_eco
ECO_SRC = $(BUILD)/eco/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch

# PATCHED SOURCES
# The copy is made again only when a source or a patch changes its content.
ECO_SOURCES := $(sort $(wildcard rtl/*.v)) tb/bct_top_tb.sv

$(ECO_SRC)/sources.stamp: $(ECO_SOURCES) $(ECO_RTL_PATCH) $(wildcard $(ECO_TB_PATCH)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(ECO_SRC)/patched: $(ECO_SRC)/sources.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)/tb
	cp -r rtl $(ECO_SRC)/rtl
	cp tb/bct_top_tb.sv $(ECO_SRC)/tb/
	patch -s -d $(ECO_SRC) -p1 < $(ECO_RTL_PATCH)
	if [ -f $(ECO_TB_PATCH) ]; then patch -s -d $(ECO_SRC) -p1 < $(ECO_TB_PATCH); fi
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched
-include eco/bench.mk
