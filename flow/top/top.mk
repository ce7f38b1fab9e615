# top level: the spine, with the four partitions as hardened blocks
XBAR_DIR = $(BUILD)/xbar
XBAR_SPINE_RTL = $(filter-out rtl/xbar_pkg.sv rtl/xbar_clock_gate.sv rtl/xbar_sync.sv rtl/xbar_bank_%,$(sort $(wildcard rtl/*.sv)))
XBAR_RTL = rtl/xbar_pkg.sv rtl/xbar_clock_gate.sv rtl/xbar_sync.sv $(XBAR_SPINE_RTL)
XBAR_SDC = constraints/xbar.sdc
XBAR_SYNTH_VTS = RVT LVT

# partition views for the top, from the partition's placed database until its routed views exist
XBAR_BANK_DB ?= $(BANK_DIR)/7_detail_place.odb
XBAR_BANK_LEF = $(XBAR_DIR)/bank/xbar_bank.lef
XBAR_BANK_LIB = $(XBAR_DIR)/bank/xbar_bank_ss.lib
export XBAR_DIR XBAR_SDC XBAR_BANK_LEF XBAR_BANK_LIB

.PHONY: xbar-synth xbar-bank-views xbar-floorplan xbar-pdn xbar-scan-swap xbar-global-place xbar-scan-stitch
.PHONY: xbar-detail-place xbar-place xbar-picture check-floorplan check-floorplan-cases
xbar-synth: $(XBAR_DIR)/1_synth.v
xbar-bank-views: $(XBAR_BANK_LEF)
xbar-floorplan: $(XBAR_DIR)/2_floorplan.odb
xbar-pdn: $(XBAR_DIR)/3_pdn.odb
xbar-scan-swap: $(XBAR_DIR)/4_scan_swap.odb
xbar-global-place: $(XBAR_DIR)/5_global_place.odb
xbar-scan-stitch: $(XBAR_DIR)/6_scan_stitch.odb
xbar-detail-place: $(XBAR_DIR)/7_detail_place.odb
xbar-picture: $(XBAR_DIR)/7_detail_place.png
xbar-place: xbar-detail-place xbar-picture

# synthesis at the slow corner with xbar_bank as a black box
XBAR_SYNTH_SETTINGS = $(TOOL_VERSIONS) $(THREADS) $(call cell_libs,$(XBAR_SYNTH_VTS),SS) $(DONT_USE_CELLS)

$(XBAR_DIR)/1_synth.md5: $(XBAR_RTL) $(XBAR_SDC) tools/synth.tcl FORCE
	$(call hash,$(XBAR_SYNTH_SETTINGS))

$(XBAR_DIR)/1_synth.v: $(XBAR_DIR)/1_synth.md5
	@mkdir -p $(XBAR_DIR)/logs
	SIGNOFF_MODE=func SYNTH_TOP=xbar SYNTH_RTL="$(XBAR_RTL)" SYNTH_SDC=$(XBAR_SDC) SYNTH_BLACKBOXES=xbar_bank \
	SYNTH_LIBS="$(call cell_libs,$(XBAR_SYNTH_VTS),SS) $(LIB_DIR)/fakeregfile_128x64.lib" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(XBAR_DIR)/synth \
	$(SYNTHESIZE) > $(XBAR_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(XBAR_DIR)/logs/1_synth.log; exit 1; }
	mv $@.tmp $@

# abstract and timing views of the partition, a corner at a time
$(XBAR_DIR)/bank/views.md5: $(XBAR_BANK_DB) $(BANK_SDC) flow/top/bank_views.tcl FORCE
	$(call hash,$(TOOL_VERSIONS) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(XBAR_BANK_LEF) $(XBAR_BANK_LIB) &: $(XBAR_DIR)/bank/views.md5
	@mkdir -p $(XBAR_DIR)/logs
	for corner in ss tt ff; do \
	  BANK_VIEWS_DB=$(XBAR_BANK_DB) BANK_VIEWS_CORNER=$$corner SIGNOFF_MODE=func \
	  $(LAYOUT) -log $(XBAR_DIR)/logs/bank_views_$$corner.log flow/top/bank_views.tcl > /dev/null \
	    || { tail -20 $(XBAR_DIR)/logs/bank_views_$$corner.log; exit 1; }; \
	done

# layout stages: flow/top/STAGE.tcl reads the database of the stage before and writes its own
XBAR_LAYOUT_SETTINGS = $(TOOL_VERSIONS) $(THREADS) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(SLVT_CELLS)
XBAR_COMMON = flow/top/settings.tcl flow/top/open.tcl $(XBAR_SDC) $(XBAR_BANK_LEF) $(XBAR_BANK_LIB)

define xbar_stage
$(XBAR_DIR)/$(1).md5: $(2) $(4) flow/top/$(3).tcl $(XBAR_COMMON) FORCE
	$$(call hash,$(XBAR_LAYOUT_SETTINGS))

$(XBAR_DIR)/$(1).odb: $(XBAR_DIR)/$(1).md5
	@mkdir -p $(XBAR_DIR)/logs $(XBAR_DIR)/reports
	SIGNOFF_MODE=func $(LAYOUT) -log $(XBAR_DIR)/logs/$(1).log flow/top/$(3).tcl > /dev/null \
	  || { tail -20 $(XBAR_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call xbar_stage,2_floorplan,$(XBAR_DIR)/1_synth.v,floorplan,flow/top/plan.tcl flow/top/pins.tcl))
$(eval $(call xbar_stage,3_pdn,$(XBAR_DIR)/2_floorplan.odb,pdn))
$(eval $(call xbar_stage,4_scan_swap,$(XBAR_DIR)/3_pdn.odb,scan_swap))
$(eval $(call xbar_stage,5_global_place,$(XBAR_DIR)/4_scan_swap.odb,global_place))
$(eval $(call xbar_stage,6_scan_stitch,$(XBAR_DIR)/5_global_place.odb,scan_stitch))
$(eval $(call xbar_stage,7_detail_place,$(XBAR_DIR)/6_scan_stitch.odb,detail_place))

# the DEF comes with the placed database; the picture is drawn by OpenROAD from it
$(XBAR_DIR)/7_detail_place.def: $(XBAR_DIR)/7_detail_place.odb

$(XBAR_DIR)/7_detail_place.png: $(XBAR_DIR)/7_detail_place.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -gui -threads $(THREADS) -no_init -no_splash -exit -log $(XBAR_DIR)/logs/picture.log \
	  flow/top/picture.tcl > /dev/null

# floorplan and scan targets of both placed levels, and the check seen to fail on a turned partition
FLOORPLAN_CHECK = openroad -threads $(THREADS) -no_init -no_splash -exit tests/check_floorplan.tcl

check-floorplan: $(XBAR_DIR)/7_detail_place.def $(BANK_DIR)/7_detail_place.def $(XBAR_BANK_LEF)
	status=0; \
	CHECK_LEVEL=bank CHECK_DEF=$(BANK_DIR)/7_detail_place.def $(FLOORPLAN_CHECK) || status=1; \
	CHECK_LEVEL=top CHECK_DEF=$(XBAR_DIR)/7_detail_place.def $(FLOORPLAN_CHECK) || status=1; \
	exit $$status

check-floorplan-cases: $(XBAR_DIR)/7_detail_place.def $(XBAR_BANK_LEF)
	sh tests/cases/wrong_orientation.sh $< $(XBAR_DIR)/cases
