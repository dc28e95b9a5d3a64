# RELEASE 1.3 PROTOCOL MODEL
# The flush tag is a patch for the protocol model, applied to a copy like the RTL patch. The patched model must pass,
# and two broken copies must fail on the FLUSH_DONE check: a backend that may accept K + 1 later FLUSHes, and a
# power-up reset given while a FLUSH_DONE is owed.
ECO_MODEL = $(BUILD)/eco/model
ECO_MODEL_PATCH := eco/model.patch
ECO_MODEL_SOURCE = $(ECO_MODEL)/mshr_protocol_eco.m
ECO_MODEL_FAULT := FLUSH_DONE of an earlier FLUSH taken

.PHONY: eco-model eco-model-bound-fault eco-model-reset-fault eco-model-source

eco-model-source:
	rm -rf $(ECO_MODEL)/src
	mkdir -p $(ECO_MODEL)/src/model
	cp model/mshr_protocol.m $(ECO_MODEL)/src/model/
	patch -s -d $(ECO_MODEL)/src -p1 < $(ECO_MODEL_PATCH)
	cp $(ECO_MODEL)/src/model/mshr_protocol.m $(ECO_MODEL_SOURCE)

eco-model: eco-model-source
	@$(MODEL_CHECK) $(ECO_MODEL_SOURCE) $(MODEL_TIME_LIMIT)

eco-model-bound-fault eco-model-reset-fault: MODEL_THREADS = 1

eco-model-bound-fault: eco-model-source
	sed 's/^  K: 3;/  K: 4;/' $(ECO_MODEL_SOURCE) > $(ECO_MODEL)/mshr_protocol_eco_bound.m
	@changed=$$(diff $(ECO_MODEL_SOURCE) $(ECO_MODEL)/mshr_protocol_eco_bound.m | grep -c '^>'); \
	if [ $$changed -ne 1 ]; then echo "model mshr_protocol_eco_bound: FAIL, the bound was not found"; exit 1; fi
	@$(MODEL_CHECK) $(ECO_MODEL)/mshr_protocol_eco_bound.m $(MODEL_TIME_LIMIT) "$(ECO_MODEL_FAULT)"

eco-model-reset-fault: eco-model-source
	sed 's/^  resets < MAX_RESETS & !FlushDoneOwed()$$/  resets < MAX_RESETS/' $(ECO_MODEL_SOURCE) \
		> $(ECO_MODEL)/mshr_protocol_eco_reset.m
	@changed=$$(diff $(ECO_MODEL_SOURCE) $(ECO_MODEL)/mshr_protocol_eco_reset.m | grep -c '^>'); \
	if [ $$changed -ne 1 ]; then echo "model mshr_protocol_eco_reset: FAIL, the reset guard was not found"; exit 1; fi
	@$(MODEL_CHECK) $(ECO_MODEL)/mshr_protocol_eco_reset.m $(MODEL_TIME_LIMIT) "$(ECO_MODEL_FAULT)"
