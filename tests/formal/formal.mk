# MUTANT PROOFS
# Each proof builds a miter or a lemma from the RTL and a generated copy with one mutant, and runs SymbiYosys on it.
# The target fails unless every proof ends as expected: equivalent or proved for a mutant or lemma, refuted for the
# fault that shows its setup can fail.
FORMAL_DIR    := $(BUILD)/formal
FORMAL_PROOFS ?= $(filter bank%,$(shell python3 tests/formal/proofs.py --list)) \
	$(shell python3 tests/formal/proofs.py --list --rtl rtl --patched)

.PHONY: formal formal-attempts

# The tree's sources hold the flush tag of release 1.3 and the bank's stall flag of release 1.5.
formal:
	python3 tests/formal/proofs.py --build $(FORMAL_DIR) --rtl rtl --patched --stall $(FORMAL_PROOFS)

# Setups that did not finish inside their time limit; they stay runnable by name and are expected to fail.
formal-attempts:
	python3 tests/formal/proofs.py --build $(FORMAL_DIR)/attempts --rtl rtl --patched --stall --attempts
