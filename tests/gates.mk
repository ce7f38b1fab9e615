# clock edges at the gated memory clock pins, on the RTL under the testbench

GATE_EDGES_DIR ?= $(BUILD)/gate-edges
# a copy of the repository whose design and testbench are simulated, with this tree's checker
GATE_EDGES_SOURCE ?= .
GATE_EDGES_RUNS = workload random
GATE_EDGES_PLUSARGS_workload = +test=workload +phase_cycles=1000
GATE_EDGES_PLUSARGS_random = +test=random +seed=1

# $(call gate_edges_run,RUN): a shell fragment that sets status to 1 on any failure
define gate_edges_run
timeout $(CHECK_TIMEOUT) $(call simulate_top,xbar_tb,$(GATE_EDGES_DIR)/files.f) $(GATE_EDGES_PLUSARGS_$(1)) \
  > $(GATE_EDGES_DIR)/$(1).log 2>&1; code=$$?; echo $$code > $(GATE_EDGES_DIR)/$(1).rc; \
echo "$(1): $(GATE_EDGES_PLUSARGS_$(1))"; \
grep -E '^(gate edges|BENCH)' $(GATE_EDGES_DIR)/$(1).log || tail -5 $(GATE_EDGES_DIR)/$(1).log; \
if [ $$code -eq 124 ]; then echo "FAIL $(1): the simulation timed out after $(CHECK_TIMEOUT) s"; status=1; \
elif grep -q '^gate edges FAIL' $(GATE_EDGES_DIR)/$(1).log; then echo "FAIL $(1): faults at the gated clock pins"; status=1; \
elif [ $$code -ne 0 ]; then echo "FAIL $(1): the simulation exited with $$code"; status=1; \
elif ! grep -q '^gate edges PASS' $(GATE_EDGES_DIR)/$(1).log; then echo "FAIL $(1): no PASS line in $(GATE_EDGES_DIR)/$(1).log"; status=1; fi
endef

.PHONY: check-gate-edges
check-gate-edges:
	@rm -rf $(GATE_EDGES_DIR); mkdir -p $(GATE_EDGES_DIR)
	@echo $(GATE_EDGES_RUNS) > $(GATE_EDGES_DIR)/runs.txt
	@status=0; \
	python3 -c 'import json, os, sys; design = json.load(open(os.path.join(sys.argv[1], "designs/xbar.json"))); \
	  print("\n".join(os.path.join(sys.argv[1], name) for name in design["files"] + design["bench"]["files"]))' \
	  $(GATE_EDGES_SOURCE) > $(GATE_EDGES_DIR)/design.f || status=1; \
	if [ $$status -eq 0 ]; then \
	  { printf '%s\n' $(wildcard $(GATE_EDGES_SOURCE)/models/*.sv); cat $(GATE_EDGES_DIR)/design.f; echo tests/gate_edges.sv; } > $(GATE_EDGES_DIR)/files.f; \
	  $(foreach run,$(GATE_EDGES_RUNS),$(call gate_edges_run,$(run));) \
	else echo "FAIL: no file list from $(GATE_EDGES_SOURCE)/designs/xbar.json"; fi; \
	if [ $$status -ne 0 ]; then echo "check-gate-edges: FAIL"; else echo "check-gate-edges: PASS"; fi; \
	exit $$status
