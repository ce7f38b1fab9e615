# throughput workload of the testbench on several seeds and one long run, outside CI

THROUGHPUT_DIR = $(BUILD)/throughput
THROUGHPUT_SEEDS = 1 2 3 4 5 6 7 8 9 10
THROUGHPUT_LONG_SEED = 1
THROUGHPUT_PHASE = 4000
THROUGHPUT_LONG_PHASE = 40000
THROUGHPUT_MIN_GBPS = 17.0
THROUGHPUT_TIMEOUT = 3600
THROUGHPUT_TB_DIR ?= tb
THROUGHPUT_FILES = $(RESET_MODELS) $(RESET_RTL) $(foreach file,xbar_model xbar_traffic xbar_apb_master xbar_tb,$(THROUGHPUT_TB_DIR)/$(file).sv)
THROUGHPUT_RUNS = $(foreach seed,$(THROUGHPUT_SEEDS),seed-$(seed)) long-$(THROUGHPUT_LONG_SEED)
THROUGHPUT_LOGS = $(foreach run,$(THROUGHPUT_RUNS),$(THROUGHPUT_DIR)/$(run).log)

.PHONY: throughput

$(THROUGHPUT_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(THROUGHPUT_FILES) > $@.tmp
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# one thread a run, so that make -j spreads the runs; the exit status ends the log
$(THROUGHPUT_LOGS): THREADS = 1

$(THROUGHPUT_DIR)/seed-%.log: $(THROUGHPUT_DIR)/files.f FORCE
	@echo "throughput: seed $*, $(THROUGHPUT_PHASE)-cycle phases"
	@timeout $(THROUGHPUT_TIMEOUT) $(call simulate_top,xbar_tb,$<) +test=workload +seed=$* \
	  +phase_cycles=$(THROUGHPUT_PHASE) +period_ns=0.938 > $@.tmp 2>&1; echo "exit status $$?" >> $@.tmp; mv $@.tmp $@

$(THROUGHPUT_DIR)/long-%.log: $(THROUGHPUT_DIR)/files.f FORCE
	@echo "throughput: seed $*, $(THROUGHPUT_LONG_PHASE)-cycle phases"
	@timeout $(THROUGHPUT_TIMEOUT) $(call simulate_top,xbar_tb,$<) +test=workload +seed=$* \
	  +phase_cycles=$(THROUGHPUT_LONG_PHASE) +period_ns=0.938 > $@.tmp 2>&1; echo "exit status $$?" >> $@.tmp; mv $@.tmp $@

# fails when a run is below the target or did not end in BENCH PASS with its figures
throughput: $(THROUGHPUT_LOGS)
	@python3 tests/throughput_table.py --min-gbps $(THROUGHPUT_MIN_GBPS) \
	  --command "make throughput" $^ > $(THROUGHPUT_DIR)/table.txt; status=$$?; \
	cat $(THROUGHPUT_DIR)/table.txt; exit $$status
