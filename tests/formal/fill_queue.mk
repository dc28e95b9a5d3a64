# FILL QUEUE PROOF
# Proves on the whole top that no fill queue of the ingress ever holds an entry, by k-induction and again by PDR,
# covers a routed fill into each queue, and reruns the property with every bank's fill_ready one register late,
# where it must fail on a stored entry.
FILL_QUEUE_DIR     ?= $(BUILD)/formal/fill_queue
FILL_QUEUE_RTL     ?= rtl
FILL_QUEUE_CUTS    ?= w:u_top.flush_tag
FILL_QUEUE_SBY     := tests/formal/fill_queue/fill_queue.sby
FILL_QUEUE_TIMEOUT ?= 900
FILL_QUEUE_TASKS   := proof:PASS pdr:PASS reach:PASS late:FAIL
SBY ?= sby

.PHONY: formal-fill-queue

formal-fill-queue:
	rm -rf $(FILL_QUEUE_DIR)
	mkdir -p $(FILL_QUEUE_DIR)/late
	perl -0pe 's/\n(  always \@\(posedge clk\) begin\n    if \(!rst_n\) begin\n      fill_ready <= 1.b0;)/\n  reg open_late;\n\n  always \@(posedge clk) begin\n    open_late <= open;\n  end\n\n$$1/; s/fill_ready <= open;/fill_ready <= open_late;/' \
	  $(FILL_QUEUE_RTL)/bct_bank_mshr.v > $(FILL_QUEUE_DIR)/late/bct_bank_mshr.v
	@[ "$$(grep -c 'open_late' $(FILL_QUEUE_DIR)/late/bct_bank_mshr.v)" = 3 ] \
	  || { echo "FAIL formal-fill-queue: the late copy of bct_bank_mshr.v was not made"; exit 1; }
	sed -e 's|@ROOT@|$(CURDIR)|g' -e 's|@RTL@|$(abspath $(FILL_QUEUE_RTL))|g' \
	  -e 's|@CUTS@|$(if $(FILL_QUEUE_CUTS),cutpoint $(FILL_QUEUE_CUTS))|' \
	  -e 's|@LATE@|$(abspath $(FILL_QUEUE_DIR))/late/bct_bank_mshr.v|g' \
	  $(FILL_QUEUE_SBY) > $(FILL_QUEUE_DIR)/fill_queue.sby
	@cd $(FILL_QUEUE_DIR) && start=$$(date +%s); \
	timeout $(FILL_QUEUE_TIMEOUT) $(SBY) -j 4 -f fill_queue.sby $(foreach task,$(FILL_QUEUE_TASKS),$(word 1,$(subst :, ,$(task)))) \
	  > sby.log 2>&1; \
	echo "$$(( $$(date +%s) - start )) s for all tasks, see $(FILL_QUEUE_DIR)/sby.log"; \
	failed=0; \
	for run in $(FILL_QUEUE_TASKS); do \
	  task=$${run%%:*}; expected=$${run##*:}; \
	  status=$$(cut -d' ' -f1 fill_queue_$$task/status 2>/dev/null); \
	  seconds=$$(grep -o 'Elapsed clock time.*(\([0-9]*\))' fill_queue_$$task/logfile.txt 2>/dev/null | grep -o '([0-9]*)' | tr -d '()'); \
	  if [ "$$status" != "$$expected" ]; then \
	    echo "FAIL fill queue $$task: $${status:-no status}, expected $$expected"; failed=1; \
	  elif [ $$task = late ] && ! grep -q -E 'failed assertion fill_queue_check\.bank[0-3]_(fill_taken|no_push|count_zero|empty)' fill_queue_late/logfile.txt; then \
	    echo "FAIL fill queue late: the counterexample shows no stored entry"; failed=1; \
	  else \
	    echo "PASS fill queue $$task: $$status as expected, $${seconds:-?} s"; \
	  fi; \
	done; \
	exit $$failed
