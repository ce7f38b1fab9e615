# views of each level for its parent, in build/<level>/views: GDS, abstract, Liberty at three corners,
# routed netlist, SPEF and an SDC in plain numbers for each mode and corner
VIEWS_MODES = func shift
VIEWS_CORNERS = ss tt ff

.PHONY: level-views check-abstract check-abstract-cases

# GDS
$(BANK_VIEWS)/xbar_bank.gds: $(BANK_DIR)/final.gds
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(XBAR_VIEWS_DIR)/xbar.gds: $(XBAR_DIR)/final.gds
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

# SPEF: the kit has one set of extraction rules, so one extraction stands for every corner
$(foreach corner,$(VIEWS_CORNERS),$(BANK_VIEWS)/xbar_bank_$(corner).spef): $(BANK_VIEWS)/xbar_bank.spef
	ln -sf $(<F) $@

$(foreach corner,$(VIEWS_CORNERS),$(XBAR_VIEWS_DIR)/xbar_$(corner).spef): $(XBAR_VIEWS_DIR)/xbar.spef
	ln -sf $(<F) $@

# SDC in plain numbers, one session a mode and corner, each read again in a fresh session that
# must give the project's port slacks
VIEWS_SDC_SETTINGS = $(TOOL_VERSIONS) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
VIEWS_SDC_SCRIPTS = flow/views_open.tcl flow/views_sdc.tcl tests/views_sdc_check.tcl tools/tools.mk
XBAR_BANK_CORNER_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(XBAR_BANK_VIEWS)/xbar_bank_$(corner).lib)

# $(call views_sdc,LEVEL,FOLDER,DATABASE,SPEF,SDC,MODE,CORNER,OTHER INPUTS)
define views_sdc
$(2)/views_sdc/$(1)_$(6)_$(7).md5: $(3) $(4) $(5) $(8) $(VIEWS_SDC_SCRIPTS) FORCE
	$$(call hash,$(VIEWS_SDC_SETTINGS))

$(2)/views/$(1)_$(6)_$(7).sdc: $(2)/views_sdc/$(1)_$(6)_$(7).md5
	@mkdir -p $(2)/logs $(2)/views
	VIEWS_LEVEL=$(1) VIEWS_CORNER=$(7) SIGNOFF_MODE=$(6) VIEWS_DB=$(3) VIEWS_SPEF=$(4) VIEWS_SDC=$(5) \
	VIEWS_OUT=$$@.tmp VIEWS_SLACKS=$(2)/views_sdc/$(1)_$(6)_$(7).slacks XBAR_BANK_LIB=$(XBAR_BANK_LIB) \
	$$(LAYOUT) -log $(2)/logs/views_sdc_$(6)_$(7).log flow/views_sdc.tcl > /dev/null \
	  || { tail -20 $(2)/logs/views_sdc_$(6)_$(7).log; exit 1; }
	VIEWS_LEVEL=$(1) VIEWS_CORNER=$(7) SIGNOFF_MODE=$(6) VIEWS_DB=$(3) VIEWS_SPEF=$(4) VIEWS_PLAIN=$$@.tmp \
	VIEWS_SLACKS=$(2)/views_sdc/$(1)_$(6)_$(7).slacks VIEWS_REPORT=$(2)/views_sdc/$(1)_$(6)_$(7).check \
	XBAR_BANK_LIB=$(XBAR_BANK_LIB) \
	$$(LAYOUT) -log $(2)/logs/views_sdc_check_$(6)_$(7).log tests/views_sdc_check.tcl > /dev/null \
	  || { cat $(2)/views_sdc/$(1)_$(6)_$(7).check; tail -5 $(2)/logs/views_sdc_check_$(6)_$(7).log; exit 1; }
	mv $$@.tmp $$@
endef

BANK_PLAIN_SDCS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(BANK_VIEWS)/xbar_bank_$(mode)_$(corner).sdc))
XBAR_PLAIN_SDCS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(XBAR_VIEWS_DIR)/xbar_$(mode)_$(corner).sdc))
BANK_FINAL = $(BANK_DIR)/final.odb
XBAR_FINAL = $(XBAR_DIR)/final.odb
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc,xbar_bank,$(BANK_DIR),$(BANK_FINAL),$(BANK_VIEWS)/xbar_bank.spef,$(BANK_SDC),$(mode),$(corner),))))
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc,xbar,$(XBAR_DIR),$(XBAR_FINAL),$(XBAR_DIR)/final.spef,$(XBAR_SDC),$(mode),$(corner),$(XBAR_BANK_CORNER_LIBS)))))

# every view of both levels, and the abstracts held to their outlines
BANK_PARENT_VIEWS = $(BANK_VIEWS)/xbar_bank.gds $(BANK_LEF) $(BANK_LIBS) $(BANK_VIEWS)/xbar_bank.v \
  $(BANK_VIEWS)/xbar_bank.spef $(foreach corner,$(VIEWS_CORNERS),$(BANK_VIEWS)/xbar_bank_$(corner).spef) $(BANK_PLAIN_SDCS)
XBAR_PARENT_VIEWS = $(XBAR_VIEWS_DIR)/xbar.gds $(XBAR_VIEWS) \
  $(foreach corner,$(VIEWS_CORNERS),$(XBAR_VIEWS_DIR)/xbar_$(corner).spef) $(XBAR_PLAIN_SDCS)

level-views: $(BANK_PARENT_VIEWS) $(XBAR_PARENT_VIEWS) $(BANK_DIR)/final.def $(XBAR_DIR)/final.def
	@python3 tests/check_abstract.py $(BANK_LEF) $(BANK_DIR)/final.def
	@python3 tests/check_abstract.py $(XBAR_VIEWS_DIR)/xbar.lef $(XBAR_DIR)/final.def
	@for report in $(patsubst $(BANK_VIEWS)/%.sdc,$(BANK_DIR)/views_sdc/%.check,$(BANK_PLAIN_SDCS)) \
	  $(patsubst $(XBAR_VIEWS_DIR)/%.sdc,$(XBAR_DIR)/views_sdc/%.check,$(XBAR_PLAIN_SDCS)); do \
	  echo "$$report: $$(grep -c '^PASS' $$report) checks passed, $$(grep -c '^FAIL' $$report) failed"; \
	done

# the notch of the top stays open on every layer of its abstract
check-abstract: $(BANK_LEF) $(BANK_DIR)/final.def $(XBAR_VIEWS_DIR)/xbar.lef $(XBAR_DIR)/final.def
	@status=0; \
	python3 tests/check_abstract.py $(BANK_LEF) $(BANK_DIR)/final.def || status=1; \
	python3 tests/check_abstract.py $(XBAR_VIEWS_DIR)/xbar.lef $(XBAR_DIR)/final.def || status=1; \
	exit $$status

# the check seen to fail on the bounding box as obstruction, on one layer left uncut, and on an arm left open
ABSTRACT_CASES_DIR = $(XBAR_DIR)/abstract_cases

ABSTRACT_CASE_uncut = ^FAIL .*: layer M9: the obstruction covers [0-9.]+ um2 outside the outline
ABSTRACT_CASE_one_layer = ^FAIL .*: layer M9: the obstruction covers [0-9.]+ um2 outside the outline
ABSTRACT_CASE_open_l = ^FAIL .*: layer M4: [0-9.]+ um2 of the outline has no obstruction

check-abstract-cases: $(XBAR_VIEWS_DIR)/xbar.lef $(XBAR_DIR)/final.def
	@mkdir -p $(ABSTRACT_CASES_DIR)
	@result=0; \
	$(foreach case,uncut one_layer open_l,\
	python3 tests/check_abstract.py $(XBAR_VIEWS_DIR)/xbar.lef $(XBAR_DIR)/final.def --case $(case) \
	  $(ABSTRACT_CASES_DIR)/$(case).lef || exit 1; \
	python3 tests/check_abstract.py $(ABSTRACT_CASES_DIR)/$(case).lef $(XBAR_DIR)/final.def \
	  > $(ABSTRACT_CASES_DIR)/$(case).log 2>&1; status=$$?; \
	$(call expect_failure,$(case),$(ABSTRACT_CASE_$(case)),$(ABSTRACT_CASES_DIR));) \
	exit $$result

# figures of the integration notes, written as a generated include of doc/integration.rst
.PHONY: integration-figures
INTEGRATION_DIR = $(BUILD)/integration
INTEGRATION_RUNS ?= run top-10 (top) and run bank-05 (partition)
INTEGRATION_SIGNOFF ?= $(XBAR_SIGNOFF_DIR)/report.json
INTEGRATION_WRAPPER = $(INTEGRATION_DIR)/xbar_parent.v
INTEGRATION_CLOCKS = $(foreach corner,$(VIEWS_CORNERS),$(INTEGRATION_DIR)/clocks_$(corner)/clocks.tsv)
# the Liberty views are written in func, where scan_en holds the chains still, so only func is timed from them
INTEGRATION_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(INTEGRATION_DIR)/liberty_func_$(corner)/liberty.tsv)

$(INTEGRATION_WRAPPER): $(XBAR_VIEWS_DIR)/xbar.v tests/integration_figures.py
	@mkdir -p $(@D)
	python3 tests/integration_figures.py wrapper $< $@

$(INTEGRATION_DIR)/clocks_%/clocks.tsv: $(XBAR_FINAL) $(XBAR_DIR)/final.spef $(XBAR_SDC) $(XBAR_BANK_CORNER_LIBS) \
  flow/views_open.tcl tests/integration_timing.tcl
	@mkdir -p $(@D)
	INTEGRATION_TASK=clocks INTEGRATION_OUT=$(@D) VIEWS_LEVEL=xbar VIEWS_CORNER=$* SIGNOFF_MODE=func \
	VIEWS_DB=$(XBAR_FINAL) VIEWS_SPEF=$(XBAR_DIR)/final.spef VIEWS_SDC=$(XBAR_SDC) XBAR_BANK_LIB=$(XBAR_BANK_LIB) \
	$(LAYOUT) -log $(@D)/timer.log tests/integration_timing.tcl > /dev/null || { tail -5 $(@D)/timer.log; exit 1; }

# $(call integration_liberty,MODE,CORNER)
define integration_liberty
$(INTEGRATION_DIR)/liberty_$(1)_$(2)/liberty.tsv: $(XBAR_VIEWS_DIR)/xbar_$(2).lib $(XBAR_VIEWS_DIR)/xbar_$(1)_$(2).sdc \
  $(INTEGRATION_WRAPPER) tests/integration_timing.tcl
	@mkdir -p $$(@D)
	INTEGRATION_TASK=liberty INTEGRATION_OUT=$$(@D) VIEWS_CORNER=$(2) SIGNOFF_MODE=$(1) \
	INTEGRATION_VIEWS=$(XBAR_VIEWS_DIR) INTEGRATION_WRAPPER=$(INTEGRATION_WRAPPER) INTEGRATION_SLACKS=$(XBAR_DIR)/views_sdc \
	$$(LAYOUT) -log $$(@D)/timer.log tests/integration_timing.tcl > /dev/null || { tail -5 $$(@D)/timer.log; exit 1; }
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call integration_liberty,func,$(corner))))

integration-figures: $(XBAR_DIR)/final.def $(INTEGRATION_CLOCKS) $(INTEGRATION_LIBERTY) $(XBAR_PLAIN_SDCS) $(BANK_PLAIN_SDCS)
	python3 tests/integration_figures.py report --def $(XBAR_DIR)/final.def \
	  --clocks $(dir $(INTEGRATION_CLOCKS)) --liberty $(dir $(INTEGRATION_LIBERTY)) \
	  --plain $(XBAR_DIR)/views_sdc --plain-bank $(BANK_DIR)/views_sdc --signoff $(INTEGRATION_SIGNOFF) \
	  --runs "$(INTEGRATION_RUNS)" > $(INTEGRATION_DIR)/integration_figures.rst
	cp $(INTEGRATION_DIR)/integration_figures.rst doc/integration_figures.rst
