BANK_SMOKE_DIR ?= $(BUILD)/bank_rtl
BANK_RTL := $(filter-out tests/%,$(shell cat tests/bank/files.f))

.PHONY: bank-lint bank-smoke

bank-lint:
	verilator --lint-only -Wall tests/bank/lint.vlt $(BANK_RTL) --top-module bct_bank

# The bench's sequence is kept in one C++ function. Split in two, its wait for the forked sends refers to a variable of
# the other half, and the build fails.
bank-smoke:
	mkdir -p $(BANK_SMOKE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH --output-split-cfuncs 0 tests/bank/lint.vlt \
	  -f tests/bank/files.f --top-module bct_bank_smoke_tb -Mdir $(BANK_SMOKE_DIR)/verilator -o smoke
	$(BANK_SMOKE_DIR)/verilator/smoke +lookups=4000
