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
.PHONY: bank-clock-tree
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

# the DEF comes with the placed database; the picture is drawn by OpenROAD from it
$(BANK_DIR)/7_detail_place.def: $(BANK_DIR)/7_detail_place.odb

$(BANK_DIR)/7_detail_place.png: $(BANK_DIR)/7_detail_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -threads $(THREADS) -no_init -no_splash -exit -log $(BANK_DIR)/logs/picture.log flow/picture.tcl > /dev/null

# constraints and taps of the placed partition against its limits
bank-early: $(BANK_DIR)/7_detail_place.def
	signoff run signoff/xbar_bank.toml -j $(THREADS) --early $< --out $(BANK_EARLY_DIR)

-include flow/top/top.mk
include tests/checks.mk

# continuous integration: the function at both levels, both levels placed and held to the
# floorplan, the placed partition's netlist proved against the RTL, and early sign-off
CI_DIR = $(BUILD)/ci
.PHONY: ci ci-function ci-flow ci-early
ci: ci-function ci-flow ci-early

ci-function:
	signoff run signoff/xbar.toml -j $(THREADS) --only lock,design,bench,mutants --out $(CI_DIR)/xbar
	signoff run signoff/xbar_bank.toml -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/xbar_bank

ci-flow: bank-place xbar-place check-floorplan check-floorplan-cases

ci-early: ci-flow
	signoff run signoff/xbar_bank.toml -j $(THREADS) --early $(BANK_DIR)/7_detail_place.def \
	  --out $(CI_DIR)/xbar_bank.early
	signoff run signoff/xbar.toml -j $(THREADS) -D bank_views=$(XBAR_BANK_PLACED_VIEWS) \
	  --early $(XBAR_DIR)/7_detail_place.def --out $(CI_DIR)/xbar.early
