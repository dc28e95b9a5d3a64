# SOURCES OF THE LAYOUTS
# The tree holds the release 1.3 and 1.5 patches in its sources. The copy in STALL_SRC is the tree's RTL, bench and
# constraints as they stand, which the hand-off steps and the gate-level stall run read, with one hash of them in its
# stamp. The patches that made the 1.5 sources from the 1.2 ones stay in eco/ and are applied at release 1.6.
STALL_SRC = $(BUILD)/stall/src
STALL_SOURCES := $(sort $(wildcard rtl/*.v)) tb/bct_top_tb.sv $(sort $(wildcard constraints/bct_top.*.sdc))

$(STALL_SRC)/sources.stamp: $(STALL_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(STALL_SOURCES)) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(STALL_SRC)/patched: $(STALL_SRC)/sources.stamp
	rm -rf $(STALL_SRC)/rtl $(STALL_SRC)/tb $(STALL_SRC)/constraints
	mkdir -p $(STALL_SRC)/tb $(STALL_SRC)/constraints
	cp -r rtl $(STALL_SRC)/rtl
	cp tb/bct_top_tb.sv $(STALL_SRC)/tb/
	cp $(filter constraints/%,$(STALL_SOURCES)) $(STALL_SRC)/constraints/
	touch $@

.PHONY: stall-sources
stall-sources: $(STALL_SRC)/patched

-include eco/stall_bench.mk
