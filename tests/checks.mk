include tools/checks.mk

CHECKS_DIR = $(BUILD)/checks
SCAN_DIR = $(CHECKS_DIR)/scan
RESET_DIR = $(CHECKS_DIR)/reset
CHECK_TIMEOUT = 600

.PHONY: check-scan check-scan-cases check-reset check-reset-cases

# $(call expect_failure,CASE,MESSAGE,FOLDER): the check must have failed, with MESSAGE in FOLDER/CASE.log
define expect_failure
if [ $$status -eq 0 ]; then echo "FAIL $(1): the check passed"; result=1; \
elif ! grep -Eq '$(2)' $(3)/$(1).log; then echo "FAIL $(1): the check failed, but not with '$(2)'"; result=1; \
else echo "PASS $(1): the check fails with '$(2)'"; fi
endef

# scan shift

# the newest of the stitched, the placed and the routed database of a level
latest_stitch = $(firstword $(shell ls -t $(1)/final.odb $(1)/7_detail_place.odb $(1)/6_scan_stitch.odb 2>/dev/null))
SCAN_BANK_DB ?= $(call latest_stitch,$(BANK_DIR))
SCAN_XBAR_DB ?= $(call latest_stitch,$(XBAR_DIR))
SCAN_DB_xbar_bank = $(SCAN_BANK_DB)
SCAN_DB_xbar = $(SCAN_XBAR_DB)
SCAN_CELLS = $(SCAN_DIR)/cells.v
SCAN_MACROS = models/fakeram_256x128.sv models/fakeregfile_128x64.sv

# The flow may rewrite a database while the check reads it, so the netlist is
# written from a copy, which is renewed only when its source has changed.
$(SCAN_DIR)/xbar_bank.odb $(SCAN_DIR)/xbar.odb: $(SCAN_DIR)/%.odb: FORCE
	@mkdir -p $(@D)
	@if [ -z "$(SCAN_DB_$*)" ]; then echo "FAIL $*: no stitched, placed or routed database"; exit 1; fi
	@cmp -s $(SCAN_DB_$*) $@ || { cp $(SCAN_DB_$*) $@.tmp && mv $@.tmp $@ && echo "$*: netlist from $(SCAN_DB_$*)"; }

$(SCAN_DIR)/%.v: $(SCAN_DIR)/%.odb tests/scan_netlist.tcl
	SCAN_DB=$< SCAN_NETLIST=$@.tmp $(LAYOUT) -log $(SCAN_DIR)/$*_netlist.log tests/scan_netlist.tcl > /dev/null \
	  || { tail -5 $(SCAN_DIR)/$*_netlist.log; exit 1; }
	mv $@.tmp $@

$(SCAN_CELLS): tests/scan_cells.py
	@mkdir -p $(@D)
	python3 tests/scan_cells.py $@.tmp $(SLOW_LIBS)
	mv $@.tmp $@

# $(call scan_shift,MODULE,CHAINS,TESTBENCH,NETLISTS,FOLDER): trace, then shift, as a shell
# fragment that sets status to 1 on any failure
define scan_shift
mkdir -p $(5); \
python3 tests/scan_trace.py --top $(1) --chains $(2) --plusargs $(5)/chains.f $(4) > $(5)/trace.log 2>&1 || status=1; \
cat $(5)/trace.log; \
printf '%s\n' $(SCAN_CELLS) $(SCAN_MACROS) $(4) tests/scan_chain_check.sv tests/$(3).sv > $(5)/files.f; \
cat $(5)/chains.f >> $(5)/files.f; \
start=$$(date +%s); \
timeout $(CHECK_TIMEOUT) $(call simulate_top,$(3),$(5)/files.f) > $(5)/simulation.log 2>&1 || status=1; \
grep -E '^(xbar|[0-9]+ passed, [0-9]+ failed)' $(5)/simulation.log || tail -5 $(5)/simulation.log; \
grep -q '^[1-9][0-9]* passed, 0 failed' $(5)/simulation.log || status=1; \
echo "$(1): shift simulation $$(( $$(date +%s) - start )) s"
endef

check-scan: $(SCAN_DIR)/xbar_bank.v $(SCAN_DIR)/xbar.v $(SCAN_CELLS)
	@status=0; \
	$(call scan_shift,xbar_bank,1,scan_shift_bank_tb,$(SCAN_DIR)/xbar_bank.v,$(SCAN_DIR)/bank); \
	$(call scan_shift,xbar,5,scan_shift_top_tb,$(SCAN_DIR)/xbar_bank.v $(SCAN_DIR)/xbar.v,$(SCAN_DIR)/top); \
	if [ $$status -ne 0 ]; then echo "check-scan: FAIL"; else echo "check-scan: PASS"; fi; \
	exit $$status

check-scan-cases: $(SCAN_DIR)/xbar_bank.v $(SCAN_DIR)/xbar.v $(SCAN_CELLS)
	@mkdir -p $(SCAN_DIR)/cases
	@result=0; \
	python3 tests/cases/scan_swapped_inputs.py $(SCAN_DIR)/xbar_bank.v $(SCAN_DIR)/cases/swapped_inputs.v || exit 1; \
	status=0; \
	{ $(call scan_shift,xbar_bank,1,scan_shift_bank_tb,$(SCAN_DIR)/cases/swapped_inputs.v,$(SCAN_DIR)/cases/swapped_inputs); } \
	  > $(SCAN_DIR)/cases/swapped_inputs.log 2>&1; \
	grep -E '^(FAIL|traced|xbar)' $(SCAN_DIR)/cases/swapped_inputs.log; \
	$(call expect_failure,swapped_inputs,^FAIL xbar_bank: [0-9]+ scan flops or blocks of xbar_bank on no chain,$(SCAN_DIR)/cases); \
	python3 tests/cases/scan_enable_cut.py $(SCAN_DIR)/xbar.v $(SCAN_DIR)/cases/enable_cut.v || exit 1; \
	status=0; \
	{ $(call scan_shift,xbar,5,scan_shift_top_tb,$(SCAN_DIR)/xbar_bank.v $(SCAN_DIR)/cases/enable_cut.v,$(SCAN_DIR)/cases/enable_cut); } \
	  > $(SCAN_DIR)/cases/enable_cut.log 2>&1; \
	grep -E '^(FAIL|xbar|[0-9]+ passed)' $(SCAN_DIR)/cases/enable_cut.log; \
	$(call expect_failure,enable_cut,^xbar chain 4: length [0-9]+. inversions [0-9]+. FAIL,$(SCAN_DIR)/cases); \
	exit $$result

# reset from X

RESET_RTL = $(BANK_RTL) $(filter-out $(BANK_RTL),$(XBAR_RTL))
RESET_MODELS = $(wildcard models/*.sv)
RESET_TB_DIR ?= tests

# routed netlists, the sign-off run's first and then the flow's own; the top links the partition's.
# The RTL's clock gate model is left out, because the Liberty models already hold the kit's gates.
RESET_BANK_NETLIST ?= $(firstword $(wildcard $(BANK_SIGNOFF_DIR)/layout/final.v) $(BANK_DIR)/views/xbar_bank.v)
RESET_XBAR_NETLIST ?= $(firstword $(wildcard $(XBAR_SIGNOFF_DIR)/layout/final.v) $(XBAR_DIR)/final.v)
RESET_CELLS = $(SCAN_CELLS)
RESET_MACROS = $(filter-out models/ICG%,$(RESET_MODELS))

# $(call reset_xcheck,RTL,FOLDER): a shell fragment that sets status to 1 on any failure
define reset_xcheck
mkdir -p $(2); \
printf '%s\n' $(RESET_MODELS) $(1) $(RESET_TB_DIR)/reset_xcheck_tb.sv > $(2)/files.f; \
timeout $(CHECK_TIMEOUT) $(call simulate_top,reset_xcheck_tb,$(2)/files.f) > $(2)/simulation.log 2>&1 || status=1; \
grep -E '^(PASS|FAIL|first X|note|[0-9]+ passed, [0-9]+ failed)' $(2)/simulation.log || tail -5 $(2)/simulation.log; \
grep -q '^[1-9][0-9]* passed, 0 failed' $(2)/simulation.log || status=1
endef

# $(call reset_netlist,TESTBENCH,NETLISTS,FOLDER,LEVEL,SECONDS): a shell fragment that sets status to 1
# on any failure, including a missing netlist, a cell without a model, a simulator that stops or
# runs out of time, and a log without its passing count
define reset_netlist
mkdir -p $(3); rm -f $(3)/files.f $(3)/simulation.log $(3)/usage.txt; ok=1; \
echo "$(4): netlists $(strip $(2))"; \
[ -n "$(strip $(2))" ] || { echo "FAIL $(4): no netlist named"; ok=0; }; \
for netlist in $(2); do [ -s $$netlist ] || { echo "FAIL $(4): no netlist $$netlist"; ok=0; }; done; \
if [ $$ok -eq 1 ]; then \
  python3 tests/latency_models.py $(3)/physical.v --models $(RESET_CELLS) $(RESET_MACROS) --netlists $(2) \
    > $(3)/models.log 2>&1 || { echo "FAIL $(4): $$(tail -1 $(3)/models.log)"; ok=0; }; \
fi; \
if [ $$ok -eq 1 ]; then \
  printf '%s\n' $(RESET_CELLS) $(3)/physical.v $(RESET_MACROS) $(2) $(RESET_TB_DIR)/$(1).sv > $(3)/files.f; \
  usage=; [ -x /usr/bin/time ] && usage="/usr/bin/time -f %e_%M -o $(3)/usage.txt"; \
  $$usage timeout $(5) $(call simulate_top,$(1),$(3)/files.f) > $(3)/simulation.log 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL|first X|note|[0-9]+ passed, [0-9]+ failed)' $(3)/simulation.log || tail -5 $(3)/simulation.log; \
  if [ $$code -eq 124 ]; then echo "FAIL $(4): the simulation timed out after $(5) s"; ok=0; \
  elif [ $$code -ne 0 ]; then echo "FAIL $(4): the simulation exited with $$code"; ok=0; \
  elif ! grep -q '^[1-9][0-9]* passed, 0 failed' $(3)/simulation.log; then echo "FAIL $(4): no passing count in $(3)/simulation.log"; ok=0; fi; \
  if [ -s $(3)/usage.txt ]; then \
    echo "$(4): reset simulation $$(tail -1 $(3)/usage.txt | awk -F_ '{printf "%.1f s, %.0f MB at most", $$1, $$2 / 1024}')"; \
  fi; \
fi; \
[ $$ok -eq 1 ] || status=1
endef

check-reset: $(RESET_CELLS)
	@status=0; \
	echo "rtl: $(words $(RESET_RTL)) files of rtl/"; \
	$(call reset_xcheck,$(RESET_RTL),$(RESET_DIR)); \
	$(call reset_netlist,reset_xcheck_bank_tb,$(RESET_BANK_NETLIST),$(RESET_DIR)/bank,xbar_bank,$(CHECK_TIMEOUT)); \
	$(call reset_netlist,reset_xcheck_tb,$(RESET_BANK_NETLIST) $(RESET_XBAR_NETLIST),$(RESET_DIR)/top,xbar,$(CHECK_TIMEOUT)); \
	if [ $$status -ne 0 ]; then echo "check-reset: FAIL"; else echo "check-reset: PASS"; fi; \
	exit $$status

# each run seen to fail once: the RTL and each routed netlist with one reset taken off, and a
# netlist that does not load, one that is missing and a run out of time
RESET_CASES = $(RESET_DIR)/cases

check-reset-cases: $(RESET_CELLS)
	@mkdir -p $(RESET_CASES)
	@result=0; \
	python3 tests/cases/reset_rsp_valid.py rtl $(RESET_CASES)/rtl || exit 1; \
	status=0; \
	{ $(call reset_xcheck,$(patsubst rtl/%,$(RESET_CASES)/rtl/%,$(RESET_RTL)),$(RESET_CASES)/rsp_valid); } \
	  > $(RESET_CASES)/rsp_valid.log 2>&1; \
	grep -E '^(FAIL|first X|[0-9]+ passed)' $(RESET_CASES)/rsp_valid.log; \
	$(call expect_failure,rsp_valid,^FAIL host_rsp_valid is x,$(RESET_CASES)); \
	python3 tests/cases/reset_netlist_cut.py $(RESET_BANK_NETLIST) $(RESET_CASES)/ret_valid_cut.v --cells $(RESET_CELLS) \
	  --flop '^u_return\.ret_valid\[0\]\$$' --reset '^rst_n_q\$$' || exit 1; \
	status=0; \
	{ $(call reset_netlist,reset_xcheck_bank_tb,$(RESET_CASES)/ret_valid_cut.v,$(RESET_CASES)/ret_valid_cut,xbar_bank,$(CHECK_TIMEOUT)); } \
	  > $(RESET_CASES)/ret_valid_cut.log 2>&1; \
	grep -E '^(FAIL|first X|[0-9]+ passed)' $(RESET_CASES)/ret_valid_cut.log; \
	$(call expect_failure,ret_valid_cut,^FAIL ret_valid\[0\] is x,$(RESET_CASES)); \
	python3 tests/cases/reset_netlist_cut.py $(RESET_XBAR_NETLIST) $(RESET_CASES)/output_valid_cut.v --cells $(RESET_CELLS) \
	  --flop '^u_host\.u_output\.valid\[1\]\$$' --reset '^u_host\.reset_n\$$' || exit 1; \
	status=0; \
	{ $(call reset_netlist,reset_xcheck_tb,$(RESET_BANK_NETLIST) $(RESET_CASES)/output_valid_cut.v,$(RESET_CASES)/output_valid_cut,xbar,$(CHECK_TIMEOUT)); } \
	  > $(RESET_CASES)/output_valid_cut.log 2>&1; \
	grep -E '^(FAIL|first X|[0-9]+ passed)' $(RESET_CASES)/output_valid_cut.log; \
	$(call expect_failure,output_valid_cut,^FAIL host_rsp_valid is x,$(RESET_CASES)); \
	head -c $$(( $$(stat -c %s $(RESET_BANK_NETLIST)) / 2 )) $(RESET_BANK_NETLIST) > $(RESET_CASES)/truncated.v; \
	status=0; \
	{ $(call reset_netlist,reset_xcheck_bank_tb,$(RESET_CASES)/truncated.v,$(RESET_CASES)/truncated,xbar_bank,$(CHECK_TIMEOUT)); } \
	  > $(RESET_CASES)/truncated.log 2>&1; \
	grep -E '^(FAIL|[0-9]+ passed)' $(RESET_CASES)/truncated.log; \
	$(call expect_failure,truncated,^FAIL xbar_bank: the simulation exited with [1-9],$(RESET_CASES)); \
	status=0; \
	{ $(call reset_netlist,reset_xcheck_bank_tb,$(RESET_CASES)/missing.v,$(RESET_CASES)/missing,xbar_bank,$(CHECK_TIMEOUT)); } \
	  > $(RESET_CASES)/missing.log 2>&1; \
	grep -E '^(FAIL|[0-9]+ passed)' $(RESET_CASES)/missing.log; \
	$(call expect_failure,missing,^FAIL xbar_bank: no netlist,$(RESET_CASES)); \
	status=0; \
	{ $(call reset_netlist,reset_xcheck_tb,$(RESET_BANK_NETLIST) $(RESET_XBAR_NETLIST),$(RESET_CASES)/time_out,xbar,1); } \
	  > $(RESET_CASES)/time_out.log 2>&1; \
	grep -E '^(FAIL|[0-9]+ passed)' $(RESET_CASES)/time_out.log; \
	$(call expect_failure,time_out,^FAIL xbar: the simulation timed out,$(RESET_CASES)); \
	exit $$result
