MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_NAMES := xbar_messages xbar_pipeline

# seeded faults that each model must report
MODEL_MUTANTS := xbar_messages.1 xbar_messages.2 xbar_messages.3 xbar_messages.4 xbar_messages.5 xbar_messages.6 \
                 xbar_pipeline.1 xbar_pipeline.2 xbar_pipeline.3 xbar_pipeline.4 xbar_pipeline.5

.PHONY: model model-mutants model-sizing
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when it ends and says so; a time-out or a crash fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || (grep -v 'states explored in' $@.tmp | tail -40; false)
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@
	@grep -A2 'State Space Explored' $@ | tail -1

model-mutants:
	@mkdir -p $(MODEL_BUILD)/mutants
	@for mutant in $(MODEL_MUTANTS); do \
	  name=$${mutant%.*}; number=$${mutant##*.}; \
	  base=$(MODEL_BUILD)/mutants/$$name.$$number; \
	  sed "s/MUTATION: 0;/MUTATION: $$number;/" model/$$name.m > $$base.m || exit 1; \
	  rumur --threads $(MODEL_THREADS) --pack-state off --output $$base.c $$base.m || exit 1; \
	  cc -O2 -mcx16 -o $$base.bin $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base.bin > $$base.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ] || ! grep -q 'error(s) found' $$base.log; then \
	    echo "$$mutant: not reported"; exit 1; \
	  fi; \
	  echo "$$mutant: $$(awk '/liveness property/ { print; exit } /error trace for the error/ { getline; getline; print; exit }' $$base.log | sed 's/^[[:space:]]*//')"; \
	done

model-sizing: $(MODEL_BUILD)/sizing/xbar_sizing
	$< +cycles=200000 +seed=1 | tee $(MODEL_BUILD)/sizing/xbar_sizing.log

$(MODEL_BUILD)/sizing/xbar_sizing: model/sizing/xbar_sizing.sv
	@mkdir -p $(MODEL_BUILD)/sizing
	verilator --binary -j $(MODEL_THREADS) --top-module xbar_sizing -Mdir $(MODEL_BUILD)/sizing/obj $< -o xbar_sizing
	cp $(MODEL_BUILD)/sizing/obj/xbar_sizing $@
