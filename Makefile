# common settings; flow/top/top.mk uses the same names

# platform: ASAP7 from the installed flow scripts
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# Liberty by threshold flavour (RVT LVT SLVT) and corner (SS FF TT); SS is 0.63 V at 100 C
cell_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)
VT_FLAVOURS = RVT LVT SLVT
SLOW_LIBS = $(call cell_libs,$(VT_FLAVOURS),SS)
FAST_LIBS = $(call cell_libs,$(VT_FLAVOURS),FF)
TYPICAL_LIBS = $(call cell_libs,$(VT_FLAVOURS),TT)
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib

# cells that synthesis and repair never choose: the platform's small sizes, scan flops and clock gates
# (placed on purpose), DFFHQx4 (no scan twin), latches, falling-edge and asynchronous-reset flops
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
# SLVT cells, barred in synthesis and placement
SLVT_CELLS = *_ASAP7_75t_SL

# build folders and threads for every tool
BUILD = build
THREADS = 4

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS TRACKS_TCL RC_TCL SLOW_LIBS FAST_LIBS TYPICAL_LIBS MACRO_LIBS
export DONT_USE_CELLS SLVT_CELLS BUILD THREADS

include tools/tools.mk

.PHONY: FORCE
FORCE:

# $(call hash,SETTINGS) as the recipe of a .md5 file: the md5 of its prerequisites and the settings,
# rewritten only when it changes, so a stage reruns on new content and never on a new date alone
define hash
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } | md5sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# bank partition
BANK_DIR = $(BUILD)/xbar_bank
BANK_RTL = rtl/xbar_pkg.sv rtl/xbar_clock_gate.sv rtl/xbar_sync.sv $(sort $(wildcard rtl/xbar_bank*.sv))
BANK_SDC = constraints/xbar_bank.sdc
BANK_SYNTH_VTS = RVT LVT
BANK_EARLY_DIR = $(BUILD)/signoff/xbar_bank.early
export BANK_DIR BANK_SDC

.PHONY: bank-synth bank-floorplan bank-pdn bank-scan-swap bank-global-place bank-scan-stitch bank-detail-place
.PHONY: bank-place bank-picture bank-early
.PHONY: bank-clock-tree bank-global-route bank-detail-route bank-eco bank-antenna bank-fill bank-final
.PHONY: bank-gds bank-views bank-route bank-route-picture bank-signoff bank-equiv
bank-synth: $(BANK_DIR)/1_synth.v
bank-floorplan: $(BANK_DIR)/2_floorplan.odb
bank-pdn: $(BANK_DIR)/3_pdn.odb
bank-scan-swap: $(BANK_DIR)/4_scan_swap.odb
bank-global-place: $(BANK_DIR)/5_global_place.odb
bank-scan-stitch: $(BANK_DIR)/6_scan_stitch.odb
bank-detail-place: $(BANK_DIR)/7_detail_place.odb
bank-picture: $(BANK_DIR)/7_detail_place.png
bank-place: bank-detail-place bank-picture
bank-clock-tree: $(BANK_DIR)/8_clock_tree.odb
bank-global-route: $(BANK_DIR)/9_global_route.odb
bank-detail-route: $(BANK_DIR)/10_detail_route.odb
bank-eco: $(BANK_DIR)/11_eco.odb
bank-antenna: $(BANK_DIR)/12_antenna.odb
bank-fill: $(BANK_DIR)/13_fill.odb
bank-final: $(BANK_DIR)/final.odb
bank-gds: $(BANK_DIR)/final.gds
bank-views: $(BANK_DIR)/views/xbar_bank.lef
bank-route-picture: $(BANK_DIR)/final.png
bank-route: bank-gds bank-views bank-route-picture

# synthesis at the slow corner, RVT first
BANK_SYNTH_SETTINGS = $(TOOL_VERSIONS) $(THREADS) $(call cell_libs,$(BANK_SYNTH_VTS),SS) $(DONT_USE_CELLS)

$(BANK_DIR)/1_synth.md5: $(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call hash,$(BANK_SYNTH_SETTINGS))

$(BANK_DIR)/1_synth.v: $(BANK_DIR)/1_synth.md5
	@mkdir -p $(BANK_DIR)/logs
	SIGNOFF_MODE=func SYNTH_TOP=xbar_bank SYNTH_RTL="$(BANK_RTL)" SYNTH_SDC=$(BANK_SDC) \
	SYNTH_LIBS="$(call cell_libs,$(BANK_SYNTH_VTS),SS) $(LIB_DIR)/fakeram_256x128.lib" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(BANK_DIR)/synth \
	$(SYNTHESIZE) > $(BANK_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(BANK_DIR)/logs/1_synth.log; exit 1; }
	mv $@.tmp $@

# layout stages: flow/bank/STAGE.tcl reads the database of the stage before and writes its own
BANK_LAYOUT_SETTINGS = $(TOOL_VERSIONS) $(THREADS) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(SLVT_CELLS)
BANK_COMMON = flow/bank/settings.tcl flow/bank/open.tcl $(BANK_SDC) tools/tools.mk

define bank_stage
$(BANK_DIR)/$(1).md5: $(2) flow/bank/$(3).tcl $(BANK_COMMON) FORCE
	$$(call hash,$(BANK_LAYOUT_SETTINGS))

$(BANK_DIR)/$(1).odb: $(BANK_DIR)/$(1).md5
	@mkdir -p $(BANK_DIR)/logs $(BANK_DIR)/reports
	SIGNOFF_MODE=func $(LAYOUT) -log $(BANK_DIR)/logs/$(1).log flow/bank/$(3).tcl > /dev/null \
	  || { tail -20 $(BANK_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call bank_stage,2_floorplan,$(BANK_DIR)/1_synth.v,floorplan))
$(eval $(call bank_stage,3_pdn,$(BANK_DIR)/2_floorplan.odb,pdn))
$(eval $(call bank_stage,4_scan_swap,$(BANK_DIR)/3_pdn.odb,scan_swap))
$(eval $(call bank_stage,5_global_place,$(BANK_DIR)/4_scan_swap.odb,global_place))
$(eval $(call bank_stage,6_scan_stitch,$(BANK_DIR)/5_global_place.odb,scan_stitch))
$(eval $(call bank_stage,7_detail_place,$(BANK_DIR)/6_scan_stitch.odb,detail_place))
$(eval $(call bank_stage,8_clock_tree,$(BANK_DIR)/7_detail_place.odb,clock_tree))
$(eval $(call bank_stage,9_global_route,$(BANK_DIR)/8_clock_tree.odb,global_route))
$(eval $(call bank_stage,10_detail_route,$(BANK_DIR)/9_global_route.odb,detail_route))
$(eval $(call bank_stage,11_eco,$(BANK_DIR)/10_detail_route.odb,eco))
$(eval $(call bank_stage,12_antenna,$(BANK_DIR)/11_eco.odb,antenna))
$(eval $(call bank_stage,13_fill,$(BANK_DIR)/12_antenna.odb,fill))
$(eval $(call bank_stage,final,$(BANK_DIR)/13_fill.odb,final))

# the final stage writes the DEF, the routed netlist and the SPEF beside its database
BANK_VIEWS = $(BANK_DIR)/views
$(BANK_DIR)/final.def $(BANK_VIEWS)/xbar_bank.v $(BANK_VIEWS)/xbar_bank.spef: $(BANK_DIR)/final.odb

# GDS: the kit's cells streamed into the routed DEF; the bank macros have no layout and stay empty cells
BANK_GDS_SETTINGS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BANK_CELL_GDS) $(BANK_EMPTY_CELLS)
BANK_CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
BANK_EMPTY_CELLS = fakeram_256x128

$(BANK_DIR)/final_gds.md5: $(BANK_DIR)/final.def flow/bank/gds.py FORCE
	$(call hash,$(BANK_GDS_SETTINGS))

$(BANK_DIR)/final.gds: $(BANK_DIR)/final_gds.md5
	klayout -zz -rd design=$(BANK_DIR)/final.def -rd output=$@.tmp -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd libraries="$(BANK_CELL_GDS)" \
	  -rd allow_empty="$(BANK_EMPTY_CELLS)" -r flow/bank/gds.py > $(BANK_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(BANK_DIR)/logs/gds.log; exit 1; }
	mv $@.tmp $@

# abstract and timing views, a corner a session
BANK_LEF = $(BANK_VIEWS)/xbar_bank.lef
BANK_LIBS = $(foreach corner,ss tt ff,$(BANK_VIEWS)/xbar_bank_$(corner).lib)

$(BANK_VIEWS)/views.md5: $(BANK_DIR)/final.odb $(BANK_VIEWS)/xbar_bank.spef $(BANK_SDC) flow/bank/views.tcl tools/tools.mk FORCE
	$(call hash,$(TOOL_VERSIONS) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(BANK_LEF) $(BANK_LIBS) &: $(BANK_VIEWS)/views.md5
	@mkdir -p $(BANK_DIR)/logs
	for corner in ss tt ff; do \
	  BANK_VIEWS_CORNER=$$corner SIGNOFF_MODE=func $(LAYOUT) -log $(BANK_DIR)/logs/views_$$corner.log flow/bank/views.tcl > /dev/null \
	    || { tail -20 $(BANK_DIR)/logs/views_$$corner.log; exit 1; }; \
	done

$(BANK_DIR)/final.png: $(BANK_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -threads $(THREADS) -no_init -no_splash -exit -log $(BANK_DIR)/logs/final_picture.log flow/picture.tcl > /dev/null

# the DEF comes with the placed database; the picture is drawn by OpenROAD from it
$(BANK_DIR)/7_detail_place.def: $(BANK_DIR)/7_detail_place.odb

$(BANK_DIR)/7_detail_place.png: $(BANK_DIR)/7_detail_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -threads $(THREADS) -no_init -no_splash -exit -log $(BANK_DIR)/logs/picture.log flow/picture.tcl > /dev/null

# constraints and taps of the placed partition against its limits
bank-early: $(BANK_DIR)/7_detail_place.def
	signoff run signoff/xbar_bank.toml -j $(THREADS) --early $< --out $(BANK_EARLY_DIR)

# The whole sign-off of the routed partition, one whole run on the machine at a time. Its cores
# are set apart from THREADS, which the layout stages' results depend on.
SIGNOFF_JOBS ?= $(THREADS)
# SIGNOFF_RELEASE=1 makes each whole run a release run: every check, the release bars, nothing
# open, and the figures held to runs/signoff.csv instead of written to it
SIGNOFF_RELEASE ?=
SIGNOFF_FLAGS = $(if $(SIGNOFF_RELEASE),--release,--record)
BANK_SIGNOFF_DIR = $(BUILD)/signoff/xbar_bank
bank-signoff: $(BANK_DIR)/final.def $(BANK_DIR)/final.gds
	flock /tmp/xbar-signoff.lock signoff run signoff/xbar_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BANK_SIGNOFF_DIR)

# equivalence of the last placed netlist with the RTL, in functional mode with scan_out left out
include tools/equiv.mk
BANK_EQUIV_DIR = $(BANK_DIR)/equiv
BANK_EQUIV_STAGE = 7_detail_place

$(BANK_EQUIV_DIR)/$(BANK_EQUIV_STAGE).v: $(BANK_DIR)/$(BANK_EQUIV_STAGE).odb flow/bank/netlist.tcl
	@mkdir -p $(BANK_EQUIV_DIR)
	BANK_NETLIST_STAGE=$(BANK_EQUIV_STAGE) BANK_NETLIST=$@.tmp BANK_NETLIST_REMOVE=scan_out SIGNOFF_MODE=func \
	$(LAYOUT) -log $(BANK_DIR)/logs/equiv_netlist.log flow/bank/netlist.tcl > /dev/null \
	  || { tail -20 $(BANK_DIR)/logs/equiv_netlist.log; exit 1; }
	mv $@.tmp $@

bank-equiv: $(BANK_EQUIV_DIR)/$(BANK_EQUIV_STAGE).v
	EQUIV_TOP=xbar_bank EQUIV_RTL="$(BANK_RTL)" EQUIV_NETLIST=$< EQUIV_STAGES=$(BANK_DIR)/synth/stages \
	EQUIV_LIBS="$(call cell_libs,$(VT_FLAVOURS),SS) $(LIB_DIR)/fakeram_256x128.lib" EQUIV_BLACKBOXES=fakeram_256x128 \
	EQUIV_CLOCKS=clk EQUIV_HOLD=scan_en=0 EQUIV_REMOVE=scan_out EQUIV_DIR=$(BANK_EQUIV_DIR)/run \
	$(EQUIVALENCE_CHECK)

-include flow/top/top.mk
include flow/views.mk
include tests/checks.mk
include tests/measure.mk
include tests/throughput.mk
include tests/power.mk
include tests/gates.mk
include model/model.mk

# continuous integration: the function at both levels, both levels placed and held to the
# floorplan, the placed partition proved equal to its RTL, early sign-off of each placed level and the
# clock edges at the gated memory pins; independent targets, so make -j runs them side by side
CI_DIR = $(BUILD)/ci
.PHONY: ci ci-function-top ci-function-bank ci-gate-edges ci-flow ci-early-bank ci-early-top
ci: ci-function-top ci-function-bank ci-gate-edges ci-early-bank ci-early-top

ci-function-top:
	signoff run signoff/xbar.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/xbar

ci-function-bank:
	signoff run signoff/xbar_bank.toml -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/xbar_bank

ci-gate-edges:
	$(MAKE) check-gate-edges

# the top is placed on views of the placed partition, so CI need not route it
CI_BANK_VIEWS = XBAR_BANK_VIEWS=$(XBAR_BANK_PLACED_VIEWS)

ci-flow:
	$(MAKE) bank-place
	$(MAKE) bank-equiv
	$(MAKE) xbar-place check-floorplan check-floorplan-cases $(CI_BANK_VIEWS)

ci-early-bank: ci-flow
	signoff run signoff/xbar_bank.toml -j $(THREADS) --early $(BANK_DIR)/7_detail_place.def \
	  --out $(CI_DIR)/xbar_bank.early

ci-early-top: ci-flow
	signoff run signoff/xbar.toml -j $(THREADS) -D bank_views=$(XBAR_BANK_PLACED_VIEWS) \
	  --early $(XBAR_DIR)/7_detail_place.def --out $(CI_DIR)/xbar.early

# every level from a clean checkout to GDS, the whole sign-off of both levels, then the project's
# own checks and the power table on the delivered design; each step runs even when one before it
# fails, and the target fails if any did
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) bank-route || status=1; \
	$(MAKE) bank-signoff || status=1; \
	$(MAKE) xbar-route XBAR_BANK_VIEWS=$(BANK_DIR)/views || status=1; \
	$(MAKE) xbar-signoff XBAR_BANK_VIEWS=$(BANK_DIR)/views || status=1; \
	$(MAKE) check-scan || status=1; \
	$(MAKE) check-reset || status=1; \
	$(MAKE) -k measure XBAR_BANK_VIEWS=$(BANK_DIR)/views || status=1; \
	$(MAKE) status-crossings XBAR_BANK_VIEWS=$(BANK_DIR)/views || status=1; \
	$(MAKE) power-table || status=1; \
	exit $$status

# length and slack of each crossing from a port's idle flag to its synchronizer, on the routed top
STATUS_CROSSINGS = $(BUILD)/measure/crossings.tsv
.PHONY: status-crossings
status-crossings:
	@mkdir -p $(dir $(STATUS_CROSSINGS))
	XBAR_DIR=$(XBAR_DIR) CROSSINGS_REPORT=$(STATUS_CROSSINGS) SIGNOFF_MODE=func \
	$(LAYOUT) -log $(dir $(STATUS_CROSSINGS))/crossings.log tests/status_crossings.tcl > /dev/null \
	  || { tail -5 $(dir $(STATUS_CROSSINGS))/crossings.log; exit 1; }
	cat $(STATUS_CROSSINGS)

# hand-off views of this release; earlier releases are built from their own commits
.PHONY: views
views: level-views

# More draws of the sign-off's DRC windows on a routed level, each run in a folder of its own,
# then the windows that they and the level's whole run judged together, e.g.
#   make drc-seeds DRC_LEVEL=xbar DRC_SEEDS="2 3 4" DRC_JOBS=7
DRC_LEVEL ?= xbar
DRC_SEEDS ?= 2 3 4
DRC_JOBS ?= $(THREADS)
DRC_DIR = $(BUILD)/signoff/drc
DRC_WHOLE = $(if $(filter xbar,$(DRC_LEVEL)),$(XBAR_SIGNOFF_DIR),$(BANK_SIGNOFF_DIR))
DRC_VIEWS = $(if $(filter xbar,$(DRC_LEVEL)),-D bank_views=$(BANK_DIR)/views)
.PHONY: drc-seeds drc-seed-runs
drc-seed-runs:
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$(DRC_LEVEL).toml -j $(DRC_JOBS) $(DRC_VIEWS) --only drc --seed $$seed \
	    --out $(DRC_DIR)/$(DRC_LEVEL)-seed$$seed || exit 1; \
	done
drc-seeds: drc-seed-runs
	$(PYTHON_EXE) tests/drc_windows.py $(DRC_WHOLE) $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/$(DRC_LEVEL)-seed$(seed))
