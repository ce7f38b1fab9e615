# release 1.1: port idle status as a functional ECO on the routed top of release 1.0

# patched copy of the RTL, testbench and reference model
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/status.patch
ECO_PATCHED = $(sort $(wildcard rtl/*.sv tb/*.sv tests/*.sv))

.PHONY: eco-src eco-synth eco-edits eco-place eco-route eco-signoff eco-design
eco-src: $(ECO_SRC)/patched.stamp

$(ECO_SRC)/patched.md5: $(ECO_PATCH) $(ECO_PATCHED) FORCE
	$(call hash,)

$(ECO_SRC)/patched.stamp: $(ECO_SRC)/patched.md5
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp tests/*.sv $(ECO_SRC)/tests/
	patch -s -d $(ECO_SRC) -p1 < $(ECO_PATCH)
	touch $@

# synthesis of the patched top, with the settings of release 1.0
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(XBAR_RTL))
eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.md5: $(ECO_SRC)/patched.md5 $(XBAR_SDC) tools/synth.tcl FORCE
	$(call hash,$(XBAR_SYNTH_SETTINGS))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.md5 $(ECO_SRC)/patched.stamp
	@mkdir -p $(ECO_DIR)/logs
	SIGNOFF_MODE=func SYNTH_TOP=xbar SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(XBAR_SDC) SYNTH_BLACKBOXES=xbar_bank \
	SYNTH_LIBS="$(call cell_libs,$(XBAR_SYNTH_VTS),SS) $(LIB_DIR)/fakeregfile_128x64.lib" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(ECO_DIR)/synth \
	$(SYNTHESIZE) > $(ECO_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1; }
	mv $@.tmp $@

# release 1.0's own folder, whatever XBAR_DIR names in the runs of the ECO's later stages
ECO_START_DIR = $(BUILD)/xbar
ECO_START_ROUTED = 11_eco.odb

# the cells, nets and connections that the patched netlist adds to release 1.0's
ECO_CHANGED = u_apb.read_data* u_apb.pslverr*
eco-edits: $(ECO_DIR)/edits.tcl

$(ECO_DIR)/edits.md5: $(ECO_DIR)/1_synth.v $(ECO_START_DIR)/1_synth.v eco/cone.py $(XBAR_BANK_LEF) FORCE
	$(call hash,$(ECO_CHANGED))

$(ECO_DIR)/edits.tcl: $(ECO_DIR)/edits.md5
	python3 eco/cone.py --old $(ECO_START_DIR)/1_synth.v --new $(ECO_DIR)/1_synth.v --changed "$(ECO_CHANGED)" \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) $(XBAR_BANK_LEF) --out $@.tmp --report $(ECO_DIR)/edits.txt
	mv $@.tmp $@

# the ECO stage on release 1.0's routed database; fill, final reports and GDS are release 1.0's
# own stages, run in the ECO's folder
ECO_LAYOUT_DIR = $(BUILD)/xbar_eco
ECO_START = $(ECO_START_DIR)/$(ECO_START_ROUTED)
eco-place: $(ECO_LAYOUT_DIR)/11_status.odb

$(ECO_LAYOUT_DIR)/start.def: $(ECO_START)
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	ECO_START=$< ECO_START_DEF=$@.tmp $(LAYOUT) -log $(ECO_LAYOUT_DIR)/logs/start.log flow/top/status_def.tcl > /dev/null \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/start.log; exit 1; }
	mv $@.tmp $@

$(ECO_LAYOUT_DIR)/11_status.md5: $(ECO_START) $(ECO_DIR)/edits.tcl flow/top/status_eco.tcl $(XBAR_COMMON) $(XBAR_LATE) FORCE
	$(call hash,$(XBAR_LAYOUT_SETTINGS))

$(ECO_LAYOUT_DIR)/11_status.odb: $(ECO_LAYOUT_DIR)/11_status.md5
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	SIGNOFF_MODE=func ECO_START=../$(notdir $(ECO_START_DIR))/$(ECO_START_ROUTED) ECO_EDITS=$(ECO_DIR)/edits.tcl ECO_OUT=$@ XBAR_DIR=$(ECO_LAYOUT_DIR) \
	$(LAYOUT) -log $(ECO_LAYOUT_DIR)/logs/11_status.log flow/top/status_eco.tcl > /dev/null \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/11_status.log; exit 1; }

ECO_TOP = XBAR_DIR=$(ECO_LAYOUT_DIR) XBAR_ROUTED=11_status.odb

eco-route: $(ECO_LAYOUT_DIR)/11_status.odb $(ECO_LAYOUT_DIR)/start.def
	$(MAKE) xbar-final xbar-gds xbar-route-picture $(ECO_TOP)

# sign-off of the changed top against the start database
ECO_SIGNOFF_DIR = $(BUILD)/signoff/xbar_eco

eco-design: $(ECO_SRC)/patched.stamp

eco-signoff: eco-src
	flock /tmp/xbar-signoff.lock signoff run signoff/xbar_eco.toml -j $(SIGNOFF_JOBS) -D bank_views=$(XBAR_BANK_VIEWS) \
	  $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR)

# hand-off views of the release: 1.1 is the ECO's top by default, RELEASE=1.0 gives release 1.0's as released
RELEASE ?= 1.1
.PHONY: views eco-checks eco-measure ci-function-eco

views:
ifeq ($(RELEASE),1.0)
	$(MAKE) level-views
else ifeq ($(RELEASE),1.1)
	$(MAKE) eco-route
	$(MAKE) level-views $(ECO_TOP) INTEGRATION_DIR=$(BUILD)/integration-eco INTEGRATION_SIGNOFF=$(ECO_SIGNOFF_DIR)/report.json
else
	@echo "views: RELEASE must be 1.0 or 1.1, not $(RELEASE)"; exit 1
endif

# the project's own checks on the delivered top: scan shift through every chain, the reset check
# on the patched RTL and the routed netlists, flat timing, targets, latency and buses
ECO_CHECK_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(BANK_RTL) $(filter-out $(BANK_RTL),$(XBAR_RTL)))
ECO_CHECKS = $(ECO_TOP) XBAR_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) CHECKS_DIR=$(BUILD)/checks-eco \
  MEASURE_DIR=$(BUILD)/measure-eco RESET_RTL="$(ECO_CHECK_RTL)" RESET_TB_DIR=$(ECO_SRC)/tests

eco-checks: eco-src
	status=0; \
	$(MAKE) check-scan $(ECO_CHECKS) || status=1; \
	$(MAKE) check-reset $(ECO_CHECKS) || status=1; \
	$(MAKE) -k measure $(ECO_CHECKS) || status=1; \
	exit $$status

# continuous integration of the patched design
ci-function-eco: eco-src
	signoff run signoff/xbar_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/xbar_eco

# length and slack of each crossing from a port's idle flag to its synchronizer, on the routed top
ECO_CROSSINGS = $(BUILD)/measure-eco/crossings.tsv
.PHONY: eco-crossings
eco-crossings:
	@mkdir -p $(dir $(ECO_CROSSINGS))
	XBAR_DIR=$(ECO_LAYOUT_DIR) CROSSINGS_REPORT=$(ECO_CROSSINGS) SIGNOFF_MODE=func \
	$(LAYOUT) -log $(dir $(ECO_CROSSINGS))/crossings.log tests/status_crossings.tcl > /dev/null \
	  || { tail -5 $(dir $(ECO_CROSSINGS))/crossings.log; exit 1; }
	cat $(ECO_CROSSINGS)

# DRC windows that the ECO touched, against those that the ECO's whole run and any further draws
# (make drc-seed-runs DRC_LEVEL=xbar_eco) judged
.PHONY: eco-windows
eco-windows:
	$(PYTHON_EXE) tests/eco_windows.py $(ECO_LAYOUT_DIR)/start.def $(ECO_LAYOUT_DIR)/final.def $(ECO_SIGNOFF_DIR) \
	  $(sort $(wildcard $(DRC_DIR)/xbar_eco-seed*))

# the testbench's throughput workload on the patched RTL, ten seeds and one long run
.PHONY: eco-throughput
eco-throughput: eco-src
	$(MAKE) throughput THROUGHPUT_DIR=$(BUILD)/throughput-eco RESET_RTL="$(ECO_CHECK_RTL)" THROUGHPUT_TB_DIR=$(ECO_SRC)/tb

# picture of the touched area: the spine and the band, with the cells and nets that the ECO added
ECO_PICTURE = $(ECO_LAYOUT_DIR)/status.png
ECO_PICTURE_AREA = 150 90 300 420
.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

$(ECO_LAYOUT_DIR)/added.txt: $(ECO_LAYOUT_DIR)/start.def $(ECO_LAYOUT_DIR)/final.def eco/added_cells.py
	python3 eco/added_cells.py $^ > $@.tmp
	mv $@.tmp $@

$(ECO_PICTURE): $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/added.txt flow/top/status_picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_CELLS=$(ECO_LAYOUT_DIR)/added.txt PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	openroad -gui -threads $(THREADS) -no_init -no_splash -exit -log $(ECO_LAYOUT_DIR)/logs/status_picture.log \
	  flow/top/status_picture.tcl > /dev/null

# the integration figures of release 1.1, from the ECO's views and its whole sign-off
ECO_INTEGRATION_RUNS ?= run eco-02 (top of release 1.1) and run bank-06 (partition)
.PHONY: eco-integration-figures
eco-integration-figures:
	$(MAKE) integration-figures $(ECO_TOP) INTEGRATION_DIR=$(BUILD)/integration-eco \
	  INTEGRATION_SIGNOFF=$(ECO_SIGNOFF_DIR)/report.json INTEGRATION_RUNS="$(ECO_INTEGRATION_RUNS)"
