# MODEL CHECKING

MODEL_BUILD ?= build/model
MODEL_TIME_LIMIT ?= 300
MODEL_THREADS ?= 2
MODELS := mshr_protocol bank_pipeline

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

.PHONY: model $(addprefix model-,$(MODELS))
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c)

# Every model runs even when an earlier one fails, and the target fails if any did.
model:
	@status=0; \
	for name in $(MODELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-$$name || status=1; \
	done; \
	exit $$status

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or a missing summary fails like an error found.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%.bin
	@echo "model $*: running, limit $(MODEL_TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -A 2 'error trace for' $(MODEL_BUILD)/$*.log || true; \
	grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$*.log | tail -n 1; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, not finished in $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status, $$seconds s), see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS in $$seconds s"

# VARIANTS
# A variant is a copy of a model with some constants changed, made in MODEL_BUILD. Its target names the result it
# must give, and fails on any other. A variant that must fail runs on one thread, so that its trace is the shortest
# and the same on every run.
MODEL_CHECK = RUMUR='$(RUMUR)' MODEL_THREADS='$(MODEL_THREADS)' MODEL_CC='$(MODEL_CC)' MODEL_CFLAGS='$(MODEL_CFLAGS)' \
	bash model/check_model.sh

# Three core resets and no READ rule at the backend, which is the third-reset case of review row R3-1. The copy must
# find a stale completion taken as a fill. It has two blocks instead of three, because on the whole model the search
# came close to the time limit before it found the fault.
NORULE_MODEL = $(MODEL_BUILD)/norule/mshr_protocol_norule.m

.PHONY: model-mshr-protocol-norule
model-mshr-protocol-norule: MODEL_THREADS = 1
model-mshr-protocol-norule:
	@mkdir -p $(dir $(NORULE_MODEL))
	sed -e 's/^  MAX_RESETS: 1;/  MAX_RESETS: 3;/' -e 's/^  BACKEND_HOLDS_READS: true;/  BACKEND_HOLDS_READS: false;/' \
		-e 's/^  BLOCKS: 3; /  BLOCKS: 2; /' model/mshr_protocol.m > $(NORULE_MODEL)
	@changed=$$(diff model/mshr_protocol.m $(NORULE_MODEL) | grep -c '^>'); \
	if [ $$changed -ne 3 ]; then echo "model mshr_protocol_norule: FAIL, $$changed of 3 constants changed"; exit 1; fi
	@$(MODEL_CHECK) $(NORULE_MODEL) $(MODEL_TIME_LIMIT) "completion of a READ from before a core reset accepted as a fill"
