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

# $(call reset_xcheck,RTL,FOLDER): a shell fragment that sets status to 1 on any failure
define reset_xcheck
mkdir -p $(2); \
printf '%s\n' $(RESET_MODELS) $(1) tests/reset_xcheck_tb.sv > $(2)/files.f; \
timeout $(CHECK_TIMEOUT) $(call simulate_top,reset_xcheck_tb,$(2)/files.f) > $(2)/simulation.log 2>&1 || status=1; \
grep -E '^(PASS|FAIL|first X|note|[0-9]+ passed, [0-9]+ failed)' $(2)/simulation.log || tail -5 $(2)/simulation.log; \
grep -q '^[1-9][0-9]* passed, 0 failed' $(2)/simulation.log || status=1
endef

check-reset:
	@status=0; \
	$(call reset_xcheck,$(RESET_RTL),$(RESET_DIR)); \
	if [ $$status -ne 0 ]; then echo "check-reset: FAIL"; else echo "check-reset: PASS"; fi; \
	exit $$status

check-reset-cases:
	@mkdir -p $(RESET_DIR)/cases
	@result=0; \
	python3 tests/cases/reset_rsp_valid.py rtl $(RESET_DIR)/cases/rtl || exit 1; \
	status=0; \
	{ $(call reset_xcheck,$(patsubst rtl/%,$(RESET_DIR)/cases/rtl/%,$(RESET_RTL)),$(RESET_DIR)/cases/rsp_valid); } \
	  > $(RESET_DIR)/cases/rsp_valid.log 2>&1; \
	grep -E '^(FAIL|first X|[0-9]+ passed)' $(RESET_DIR)/cases/rsp_valid.log; \
	$(call expect_failure,rsp_valid,^FAIL host_rsp_valid is x,$(RESET_DIR)/cases); \
	exit $$result
