# flat timing across both levels and the targets that the sign-off command does not measure

MEASURE_DIR = $(BUILD)/measure
MEASURE_TIMEOUT = 1200
MEASURE_SIM_TIMEOUT = 3600
MEASURE_TIMER = timeout $(MEASURE_TIMEOUT) $(LAYOUT)

# routed inputs by default; MEASURE_INPUTS=placed measures the placed levels
# with estimated parasitics while the routed ones do not exist yet
MEASURE_INPUTS ?= routed
MEASURE_RUN = $(MEASURE_DIR)/$(MEASURE_INPUTS)
MEASURE_IN = $(MEASURE_RUN)/inputs

.PHONY: measure flat-timing measure-targets measure-latency measure-cases measure-inputs measure-buses

measure: flat-timing measure-targets measure-latency measure-buses

# inputs

# the sign-off run's layout and parasitics first, then the flow's own views
MEASURE_BANK_ROUTED = \
  'netlist=$(BANK_SIGNOFF_DIR)/layout/final.v def=$(BANK_SIGNOFF_DIR)/layout/final.def lef=$(BANK_DIR)/views/xbar_bank.lef \
   spef_slow=$(BANK_SIGNOFF_DIR)/parasitics/SS.spef spef_fast=$(BANK_SIGNOFF_DIR)/parasitics/FF.spef' \
  'netlist=$(BANK_DIR)/views/xbar_bank.v def=$(BANK_DIR)/final.def lef=$(BANK_DIR)/views/xbar_bank.lef \
   spef_slow=$(BANK_DIR)/views/xbar_bank.spef spef_fast=$(BANK_DIR)/views/xbar_bank.spef'
MEASURE_XBAR_ROUTED = \
  'netlist=$(XBAR_SIGNOFF_DIR)/layout/final.v def=$(XBAR_SIGNOFF_DIR)/layout/final.def \
   spef_slow=$(XBAR_SIGNOFF_DIR)/parasitics/SS.spef spef_fast=$(XBAR_SIGNOFF_DIR)/parasitics/FF.spef' \
  'netlist=$(XBAR_DIR)/final.v def=$(XBAR_DIR)/final.def spef_slow=$(XBAR_DIR)/final.spef spef_fast=$(XBAR_DIR)/final.spef'

# the newest placed database with a clock tree, else the placed one
placed_db = $(firstword $(wildcard $(1)/8_clock_tree.odb $(1)/8_cts.odb) $(1)/7_detail_place.odb)
MEASURE_BANK_PLACED = 'odb=$(call placed_db,$(BANK_DIR)) def=$(BANK_DIR)/7_detail_place.def lef=$(XBAR_DIR)/bank/xbar_bank.lef'
MEASURE_XBAR_PLACED = 'odb=$(call placed_db,$(XBAR_DIR)) def=$(XBAR_DIR)/7_detail_place.def'

# The placement gives one estimate, which both corners read.
define measure_estimate
if [ ! -f $(MEASURE_IN)/$(1).v ] || [ $(MEASURE_IN)/$(1).odb -nt $(MEASURE_IN)/$(1).v ]; then \
  ESTIMATE_DB=$(MEASURE_IN)/$(1).odb ESTIMATE_OUT=$(MEASURE_IN)/$(1).tmp \
  $(MEASURE_TIMER) -log $(MEASURE_IN)/$(1)_estimate.log tests/measure_estimate.tcl > /dev/null \
    || { tail -5 $(MEASURE_IN)/$(1)_estimate.log; exit 1; }; \
  cp $(MEASURE_IN)/$(1).tmp.spef $(MEASURE_IN)/$(1)_slow.spef; \
  mv $(MEASURE_IN)/$(1).tmp.spef $(MEASURE_IN)/$(1)_fast.spef; \
  mv $(MEASURE_IN)/$(1).tmp.v $(MEASURE_IN)/$(1).v; \
fi
endef

measure-inputs:
	@mkdir -p $(MEASURE_IN)
ifeq ($(MEASURE_INPUTS),placed)
	@python3 tests/measure_inputs.py $(MEASURE_IN) xbar_bank $(MEASURE_BANK_PLACED)
	@python3 tests/measure_inputs.py $(MEASURE_IN) xbar $(MEASURE_XBAR_PLACED)
	@$(call measure_estimate,xbar_bank)
	@$(call measure_estimate,xbar)
else ifeq ($(MEASURE_INPUTS),routed)
	@python3 tests/measure_inputs.py $(MEASURE_IN) xbar_bank $(MEASURE_BANK_ROUTED)
	@python3 tests/measure_inputs.py $(MEASURE_IN) xbar $(MEASURE_XBAR_ROUTED)
else
	@echo "FAIL inputs: MEASURE_INPUTS must be routed or placed, not $(MEASURE_INPUTS)"; exit 1
endif

# flat timing

FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast

# $(call flat_session,MODE,CORNER,FOLDER,PARTITION SDC[,ENVIRONMENT]): one timer session, as a shell fragment
define flat_session
mkdir -p $(3); rm -f $(3)/results.tsv; \
$(5) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_INPUTS=$(MEASURE_IN) FLAT_SDC=$(XBAR_SDC) FLAT_BANK_SDC=$(4) FLAT_OUT=$(3) \
  $(MEASURE_TIMER) -log $(3)/timer.log tests/flat_timing.tcl > /dev/null 2>&1 \
  || { echo "FAIL $(1) $(2): the timer stopped"; grep -E '^FAIL' $(3)/timer.log; tail -3 $(3)/timer.log; }
endef

flat-timing: measure-inputs
	@$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))),$(MEASURE_RUN)/flat/$(session),$(BANK_SDC));)
	@python3 tests/measure_report.py flat $(MEASURE_IN) $(addprefix $(MEASURE_RUN)/flat/,$(FLAT_SESSIONS)) \
	  > $(MEASURE_RUN)/flat/report.txt; status=$$?; cat $(MEASURE_RUN)/flat/report.txt; exit $$status

# floorplan, cells and clocks

# $(call measure_floorplan,LEVEL,DEF,LOG,BANK LEF): the floorplan check on a layout; its verdict is read from the log
define measure_floorplan
mkdir -p $(dir $(3)); \
CHECK_LEVEL=$(1) CHECK_DEF=$(2) XBAR_BANK_LEF=$(4) timeout $(MEASURE_TIMEOUT) $(FLOORPLAN_CHECK) > $(3) 2>&1 || true
endef

# $(call measure_clocks,CORNER,INPUTS,FOLDER): port register clocks in func, as a shell fragment
define measure_clocks
mkdir -p $(3); rm -f $(3)/clocks.tsv; \
FLAT_MODE=func FLAT_CORNER=$(1) FLAT_INPUTS=$(2) FLAT_SDC=$(XBAR_SDC) FLAT_OUT=$(3) \
  $(MEASURE_TIMER) -log $(3)/timer.log tests/measure_clocks.tcl > /dev/null 2>&1 \
  || { echo "FAIL clocks $(1): the timer stopped"; grep -E '^FAIL' $(3)/timer.log; tail -3 $(3)/timer.log; }
endef

MEASURE_TARGETS_DIR = $(MEASURE_RUN)/targets

measure-targets: measure-inputs
	@$(call measure_floorplan,bank,$(MEASURE_IN)/xbar_bank.def,$(MEASURE_TARGETS_DIR)/floorplan_bank.log,)
	@$(call measure_floorplan,top,$(MEASURE_IN)/xbar.def,$(MEASURE_TARGETS_DIR)/floorplan_top.log,$(MEASURE_IN)/xbar_bank.lef)
	@$(call measure_clocks,slow,$(MEASURE_IN),$(MEASURE_TARGETS_DIR)/clocks_slow)
	@$(call measure_clocks,fast,$(MEASURE_IN),$(MEASURE_TARGETS_DIR)/clocks_fast)
	@python3 tests/measure_report.py targets $(MEASURE_IN) --bank $(MEASURE_TARGETS_DIR)/floorplan_bank.log \
	  --top $(MEASURE_TARGETS_DIR)/floorplan_top.log --cells --clocks $(MEASURE_TARGETS_DIR)/clocks_slow $(MEASURE_TARGETS_DIR)/clocks_fast \
	  > $(MEASURE_TARGETS_DIR)/report.txt; status=$$?; cat $(MEASURE_TARGETS_DIR)/report.txt; exit $$status

# read latency on the netlists

MEASURE_CELLS = $(MEASURE_DIR)/cells.v
MEASURE_MACROS = models/fakeram_256x128.sv models/fakeregfile_128x64.sv
MEASURE_BENCH = tb/xbar_model.sv tb/xbar_traffic.sv tb/xbar_apb_master.sv tb/xbar_tb.sv

$(MEASURE_CELLS): tests/scan_cells.py
	@mkdir -p $(@D)
	python3 tests/scan_cells.py $@.tmp $(SLOW_LIBS)
	mv $@.tmp $@

# $(call measure_latency,BANK NETLIST,TOP NETLIST,FOLDER): the latency run of the testbench, as a shell fragment
define measure_latency
mkdir -p $(3); rm -f $(3)/simulation.log; \
python3 tests/latency_models.py $(3)/physical.v --models $(MEASURE_CELLS) $(MEASURE_MACROS) --netlists $(1) $(2) \
  > $(3)/models.log 2>&1 || { cat $(3)/models.log; exit 1; }; \
printf '%s\n' $(MEASURE_CELLS) $(3)/physical.v $(MEASURE_MACROS) $(1) $(2) $(MEASURE_BENCH) +test=latency > $(3)/files.f; \
timeout $(MEASURE_SIM_TIMEOUT) $(call simulate_top,xbar_tb,$(3)/files.f) > $(3)/simulation.log 2>&1 || true
endef

MEASURE_LATENCY_DIR = $(MEASURE_RUN)/latency

measure-latency: measure-inputs $(MEASURE_CELLS)
	@$(call measure_latency,$(MEASURE_IN)/xbar_bank.v,$(MEASURE_IN)/xbar.v,$(MEASURE_LATENCY_DIR))
	@python3 tests/measure_report.py latency $(MEASURE_IN) $(MEASURE_LATENCY_DIR)/simulation.log \
	  > $(MEASURE_LATENCY_DIR)/report.txt; status=$$?; cat $(MEASURE_LATENCY_DIR)/report.txt; exit $$status

# each measurement seen to fail once on a spoilt input

MEASURE_CASES_DIR = $(MEASURE_RUN)/cases

measure-cases: measure-inputs $(MEASURE_CELLS)
	@mkdir -p $(MEASURE_CASES_DIR)
	@result=0; \
	python3 tests/cases/flat_tight_take.py $(BANK_SDC) $(MEASURE_CASES_DIR)/tight_take.sdc || exit 1; \
	{ $(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))),$(MEASURE_CASES_DIR)/tight_take/$(session),$(MEASURE_CASES_DIR)/tight_take.sdc);) \
	  python3 tests/measure_report.py flat $(MEASURE_IN) $(addprefix $(MEASURE_CASES_DIR)/tight_take/,$(FLAT_SESSIONS)); } \
	  > $(MEASURE_CASES_DIR)/tight_take.log 2>&1; status=$$?; \
	$(call expect_failure,tight_take,^ret_take +input +max +at most 300 .*FAIL$$,$(MEASURE_CASES_DIR)); \
	{ $(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))),$(MEASURE_CASES_DIR)/top_reference/$(session),$(BANK_SDC),FLAT_TOP_REFERENCE=all);) \
	  python3 tests/measure_report.py flat $(MEASURE_IN) $(addprefix $(MEASURE_CASES_DIR)/top_reference/,$(FLAT_SESSIONS)); } \
	  > $(MEASURE_CASES_DIR)/top_reference.log 2>&1; status=$$?; \
	$(call expect_failure,top_reference,^(func|shift) +(slow|fast) +clk +.* FAIL$$,$(MEASURE_CASES_DIR)); \
	python3 tests/cases/targets_cases.py $(MEASURE_IN) $(MEASURE_CASES_DIR)/targets || exit 1; \
	{ $(call measure_floorplan,bank,$(MEASURE_CASES_DIR)/targets/utilization/xbar_bank.def,$(MEASURE_CASES_DIR)/targets/utilization/floorplan_bank.log,); \
	  python3 tests/measure_report.py targets $(MEASURE_CASES_DIR)/targets/utilization --bank $(MEASURE_CASES_DIR)/targets/utilization/floorplan_bank.log; } \
	  > $(MEASURE_CASES_DIR)/utilization.log 2>&1; status=$$?; \
	$(call expect_failure,utilization,^utilization +xbar_bank +[0-9.]+% .*FAIL$$,$(MEASURE_CASES_DIR)); \
	{ $(call measure_floorplan,top,$(MEASURE_CASES_DIR)/targets/channel/xbar.def,$(MEASURE_CASES_DIR)/targets/channel/floorplan_top.log,$(MEASURE_CASES_DIR)/targets/channel/xbar_bank.lef); \
	  python3 tests/measure_report.py targets $(MEASURE_CASES_DIR)/targets/channel --top $(MEASURE_CASES_DIR)/targets/channel/floorplan_top.log; } \
	  > $(MEASURE_CASES_DIR)/channel.log 2>&1; status=$$?; \
	$(call expect_failure,channel,^column gap left +xbar +1[2-4]\.[0-9]+ um .*FAIL$$,$(MEASURE_CASES_DIR)); \
	python3 tests/measure_report.py targets $(MEASURE_CASES_DIR)/targets/slvt --cells > $(MEASURE_CASES_DIR)/slvt.log 2>&1; status=$$?; \
	$(call expect_failure,slvt,^SLVT share +xbar_bank +[0-9.]+% .*FAIL$$,$(MEASURE_CASES_DIR)); \
	{ $(call measure_clocks,slow,$(MEASURE_CASES_DIR)/targets/clock,$(MEASURE_CASES_DIR)/targets/clock/slow); \
	  python3 tests/measure_report.py targets $(MEASURE_CASES_DIR)/targets/clock --clocks $(MEASURE_CASES_DIR)/targets/clock/slow; } \
	  > $(MEASURE_CASES_DIR)/clock.log 2>&1; status=$$?; \
	$(call expect_failure,clock,^slow +u_bank0 +clk .*u_return.ret_valid.3.* FAIL$$,$(MEASURE_CASES_DIR)); \
	{ $(call measure_clocks,slow,$(MEASURE_CASES_DIR)/targets/rob_clock,$(MEASURE_CASES_DIR)/targets/rob_clock/slow); \
	  python3 tests/measure_report.py targets $(MEASURE_CASES_DIR)/targets/rob_clock --clocks $(MEASURE_CASES_DIR)/targets/rob_clock/slow; } \
	  > $(MEASURE_CASES_DIR)/rob_clock.log 2>&1; status=$$?; \
	$(call expect_failure,rob_clock,^slow +top +u_cpu.u_rob_ram0.u_macro/wclk( +[-0-9.]+){3} +[1-9][0-9]{2}\.[0-9] +FAIL$$,$(MEASURE_CASES_DIR)); \
	$(call expect_failure,rob_clock,^slow +top +u_host.u_rob_ram1.u_macro/rclk +- +- +no arrival +- +FAIL$$,$(MEASURE_CASES_DIR)); \
	mkdir -p $(MEASURE_CASES_DIR)/latency; \
	python3 tests/cases/latency_extra_stages.py $(MEASURE_IN)/xbar.v $(MEASURE_CASES_DIR)/latency/xbar.v || exit 1; \
	printf 'case\tlatency\txbar.v spoilt by tests/cases/latency_extra_stages.py\t0\n' > $(MEASURE_CASES_DIR)/latency/case.sources; \
	{ $(call measure_latency,$(MEASURE_IN)/xbar_bank.v,$(MEASURE_CASES_DIR)/latency/xbar.v,$(MEASURE_CASES_DIR)/latency); \
	  python3 tests/measure_report.py latency $(MEASURE_CASES_DIR)/latency $(MEASURE_CASES_DIR)/latency/simulation.log; } \
	  > $(MEASURE_CASES_DIR)/latency.log 2>&1; status=$$?; \
	$(call expect_failure,latency,^uncontended read latency +[0-9]+ to 1[2-9] cycles +at most 11 +FAIL$$,$(MEASURE_CASES_DIR)); \
	exit $$result

# worst slack of each spine bus on the routed top alone, a report for the plan's bus table

measure-buses: $(XBAR_DIR)/final.odb
	@mkdir -p $(MEASURE_RUN)/buses
	@BUS_DB=$(XBAR_DIR)/final.odb BUS_SPEF=$(XBAR_DIR)/final.spef SIGNOFF_MODE=func \
	  $(MEASURE_TIMER) -log $(MEASURE_RUN)/buses/timer.log tests/bus_slack.tcl > /dev/null 2>&1 \
	  || { echo "FAIL buses: the timer stopped"; tail -3 $(MEASURE_RUN)/buses/timer.log; exit 1; }
	@sed -n '/^bus /,$$p' $(MEASURE_RUN)/buses/timer.log | grep -v '^\[' > $(MEASURE_RUN)/buses/report.txt
	@cat $(MEASURE_RUN)/buses/report.txt; ! grep -q '^FAIL' $(MEASURE_RUN)/buses/report.txt

# cells of each level by unit, synthesized and routed, for the plan (doc/cells.rst); reads the
# netlists of CELL_TABLE_FROM (a build folder, by default this one) and builds nothing
CELL_TABLE_FROM ?= $(BUILD)
CELL_TABLE = doc/cells.rst

.PHONY: cell-table cell-table-cases
cell-table:
	python3 tests/cell_table.py $(CELL_TABLE) --lef $(CELL_LEFS) $(MACRO_LEFS) $(CELL_TABLE_FROM)/xbar_bank/views/xbar_bank.lef \
	  --level xbar_bank $(CELL_TABLE_FROM)/xbar_bank/1_synth.v $(CELL_TABLE_FROM)/xbar_bank/views/xbar_bank.v $(CELL_TABLE_FROM)/xbar_bank/final.def \
	  --level xbar $(CELL_TABLE_FROM)/xbar/1_synth.v $(CELL_TABLE_FROM)/xbar/final.v \
	  --estimate xbar_bank=21000 xbar=16000 --name-as $(CELL_TABLE_FROM)=build

# the cell table seen to fail on a missing and on an empty netlist
CELL_TABLE_CASES_DIR = $(BUILD)/cell-table-cases
# $(call cell_table_case,CASE): the table of the partition with CASE.v as its synthesized netlist
define cell_table_case
python3 tests/cell_table.py $(CELL_TABLE_CASES_DIR)/cells.rst --lef $(CELL_LEFS) $(MACRO_LEFS) \
  --level xbar_bank $(CELL_TABLE_CASES_DIR)/$(1).v $(CELL_TABLE_FROM)/xbar_bank/views/xbar_bank.v \
  > $(CELL_TABLE_CASES_DIR)/$(1).log 2>&1; status=$$?
endef

cell-table-cases:
	@mkdir -p $(CELL_TABLE_CASES_DIR); rm -f $(CELL_TABLE_CASES_DIR)/*; : > $(CELL_TABLE_CASES_DIR)/empty.v; result=0; \
	$(call cell_table_case,missing); \
	$(call expect_failure,missing,^FAIL cell table: no netlist .*/missing.v$$,$(CELL_TABLE_CASES_DIR)); \
	$(call cell_table_case,empty); \
	$(call expect_failure,empty,^FAIL cell table: the netlist .*/empty.v is empty$$,$(CELL_TABLE_CASES_DIR)); \
	if [ -e $(CELL_TABLE_CASES_DIR)/cells.rst ]; then echo "FAIL: a failing run left a table"; result=1; fi; \
	exit $$result
