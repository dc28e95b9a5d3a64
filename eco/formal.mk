# PROOFS ON THE PATCHED RTL
# The proofs of the top's surviving mutants, run on the patched copy of the RTL with the flush tag connected in the
# environments. Each proof and each fault must end as listed, as at release 1.2.
ECO_FORMAL_DIR = $(BUILD)/eco/formal
ECO_FORMAL_PROOFS ?=

.PHONY: eco-formal eco-formal-fill-queue

eco-formal: $(ECO_SRC)/patched
	python3 tests/formal/proofs.py --build $(ECO_FORMAL_DIR) --rtl $(ECO_SRC)/rtl --patched $(ECO_FORMAL_PROOFS)

# The ingress compares each FLUSH_DONE with the flush tag, which is cut free beside flush_sent, so a FLUSH_DONE may
# carry any tag and arrive at any time.
eco-formal-fill-queue: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory formal-fill-queue FILL_QUEUE_DIR=$(ECO_FORMAL_DIR)/fill_queue \
	  FILL_QUEUE_RTL=$(ECO_SRC)/rtl FILL_QUEUE_CUTS=w:u_top.flush_tag

# PROOFS ON THE RELEASE 1.5 RTL
# Every proof of a surviving mutant, with the lemmas they rest on and the faults that show each setup can fail, run on
# the sources of release 1.5: the 1.3 patched top and the 1.5 bank. Sign-off's draws on the 1.5 levels leave the same
# survivors as at 1.4 (bank 18, 28 and 107, top 5, 9, 97 and 99).
STALL_FORMAL_DIR = $(BUILD)/stall/formal
STALL_FORMAL_PROOFS = $(filter bank%,$(shell python3 tests/formal/proofs.py --list)) $(PATCHED_FORMAL_PROOFS)
PATCHED_FORMAL_PROOFS = $(shell python3 tests/formal/proofs.py --list --rtl rtl --patched)

.PHONY: stall-formal stall-formal-fill-queue

stall-formal: $(BUILD)/stall/src/patched
	python3 tests/formal/proofs.py --build $(STALL_FORMAL_DIR) --rtl $(BUILD)/stall/src/rtl --patched --stall \
		$(sort $(STALL_FORMAL_PROOFS))

stall-formal-fill-queue: $(BUILD)/stall/src/patched
	$(MAKE) --no-print-directory formal-fill-queue FILL_QUEUE_DIR=$(STALL_FORMAL_DIR)/fill_queue \
	  FILL_QUEUE_RTL=$(BUILD)/stall/src/rtl FILL_QUEUE_CUTS=w:u_top.flush_tag
