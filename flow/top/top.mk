# top level: the spine, with the four partitions as hardened blocks
XBAR_DIR = $(BUILD)/xbar
XBAR_SPINE_RTL = $(filter-out rtl/xbar_pkg.sv rtl/xbar_clock_gate.sv rtl/xbar_sync.sv rtl/xbar_bank_%,$(sort $(wildcard rtl/*.sv)))
XBAR_RTL = rtl/xbar_pkg.sv rtl/xbar_clock_gate.sv rtl/xbar_sync.sv $(XBAR_SPINE_RTL)
XBAR_SDC = constraints/xbar.sdc
XBAR_SYNTH_VTS = RVT LVT

# partition views for the top: the routed partition's own; before it is routed, those made here
# from its placed database (XBAR_BANK_VIEWS=$(XBAR_DIR)/bank)
XBAR_BANK_DB ?= $(BANK_DIR)/7_detail_place.odb
XBAR_BANK_PLACED_VIEWS = $(XBAR_DIR)/bank
XBAR_BANK_VIEWS ?= $(BANK_DIR)/views
XBAR_BANK_LEF = $(XBAR_BANK_VIEWS)/xbar_bank.lef
XBAR_BANK_LIB = $(XBAR_BANK_VIEWS)/xbar_bank_ss.lib
XBAR_BANK_FAST_LIB = $(XBAR_BANK_VIEWS)/xbar_bank_ff.lib
XBAR_BANK_GDS = $(BANK_DIR)/final.gds
export XBAR_DIR XBAR_SDC XBAR_BANK_LEF XBAR_BANK_LIB

.PHONY: xbar-synth xbar-bank-views xbar-floorplan xbar-pdn xbar-scan-swap xbar-global-place xbar-scan-stitch
.PHONY: xbar-detail-place xbar-place xbar-picture check-floorplan check-floorplan-cases
xbar-synth: $(XBAR_DIR)/1_synth.v
xbar-bank-views: $(XBAR_BANK_PLACED_VIEWS)/xbar_bank.lef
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
$(XBAR_BANK_PLACED_VIEWS)/views.md5: $(XBAR_BANK_DB) $(BANK_SDC) flow/top/bank_views.tcl FORCE
	$(call hash,$(TOOL_VERSIONS) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(addprefix $(XBAR_BANK_PLACED_VIEWS)/,xbar_bank.lef xbar_bank_ss.lib xbar_bank_tt.lib xbar_bank_ff.lib) &: \
  $(XBAR_BANK_PLACED_VIEWS)/views.md5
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

# clock tree to final database, at the slow and fast corners
XBAR_LATE = flow/top/reports.tcl $(XBAR_BANK_FAST_LIB) $(FAST_LIBS)
XBAR_ROUTED ?= 11_eco.odb
export XBAR_ROUTED

.PHONY: xbar-cts xbar-global-route xbar-detail-route xbar-eco xbar-fill xbar-final xbar-gds xbar-views xbar-route
.PHONY: xbar-route-picture xbar-signoff
xbar-cts: $(XBAR_DIR)/8_cts.odb
xbar-global-route: $(XBAR_DIR)/9_global_route.odb
xbar-detail-route: $(XBAR_DIR)/10_detail_route.odb
xbar-eco: $(XBAR_DIR)/11_eco.odb
xbar-fill: $(XBAR_DIR)/12_fill.odb
xbar-final: $(XBAR_DIR)/final.odb
xbar-gds: $(XBAR_DIR)/final.gds
xbar-route-picture: $(XBAR_DIR)/final.png
xbar-route: xbar-final xbar-gds xbar-views xbar-route-picture

$(eval $(call xbar_stage,8_cts,$(XBAR_DIR)/7_detail_place.odb,cts,$(XBAR_LATE)))
$(eval $(call xbar_stage,9_global_route,$(XBAR_DIR)/8_cts.odb,global_route,$(XBAR_LATE)))
$(eval $(call xbar_stage,10_detail_route,$(XBAR_DIR)/9_global_route.odb,detail_route,$(XBAR_LATE)))
$(eval $(call xbar_stage,11_eco,$(XBAR_DIR)/10_detail_route.odb,eco,$(XBAR_LATE)))
$(eval $(call xbar_stage,12_fill,$(XBAR_DIR)/$(XBAR_ROUTED),fill))
$(eval $(call xbar_stage,final,$(XBAR_DIR)/12_fill.odb,final,$(XBAR_LATE)))

# DEF, netlist and SPEF come with the final database
$(XBAR_DIR)/final.def $(XBAR_DIR)/final.v $(XBAR_DIR)/final.spef: $(XBAR_DIR)/final.odb

# GDS: the top's DEF streamed with the kit's cells and the partition's own GDS merged in
XBAR_GDS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(XBAR_BANK_LEF)
XBAR_GDS_FILES = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(XBAR_BANK_GDS)

$(XBAR_DIR)/final_gds.md5: $(XBAR_DIR)/final.def $(XBAR_GDS_LEFS) $(XBAR_GDS_FILES) flow/top/gds.py FORCE
	$(call hash,$(shell klayout -v))

$(XBAR_DIR)/final.gds: $(XBAR_DIR)/final_gds.md5
	klayout -zz -rd design_def=$(XBAR_DIR)/final.def -rd lefs="$(XBAR_GDS_LEFS)" -rd gds="$(XBAR_GDS_FILES)" \
	  -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@.tmp -r flow/top/gds.py \
	  > $(XBAR_DIR)/logs/gds.log 2>&1 || { tail -20 $(XBAR_DIR)/logs/gds.log; exit 1; }
	mv $@.tmp $@

# views for the parent: abstract, Liberty a corner a session, netlist and SPEF
XBAR_VIEWS_DIR = $(XBAR_DIR)/views
XBAR_VIEWS = $(addprefix $(XBAR_VIEWS_DIR)/,xbar.lef xbar_ss.lib xbar_tt.lib xbar_ff.lib xbar.v xbar.spef)
xbar-views: $(XBAR_VIEWS)

# the top's views time the partitions by their own, a corner at a time
XBAR_VIEWS_BANK_LIBS = $(foreach corner,ss tt ff,$(XBAR_BANK_VIEWS)/xbar_bank_$(corner).lib)

$(XBAR_VIEWS_DIR)/views.md5: $(XBAR_DIR)/final.odb $(XBAR_DIR)/final.spef $(XBAR_SDC) $(XBAR_VIEWS_BANK_LIBS) \
  flow/top/views.tcl flow/top/open.tcl flow/top/settings.tcl tools/tools.mk FORCE
	$(call hash,$(TOOL_VERSIONS) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(XBAR_VIEWS) &: $(XBAR_VIEWS_DIR)/views.md5
	@mkdir -p $(XBAR_DIR)/logs
	for corner in ss tt ff; do \
	  XBAR_VIEWS_CORNER=$$corner SIGNOFF_MODE=func \
	  $(LAYOUT) -log $(XBAR_DIR)/logs/views_$$corner.log flow/top/views.tcl > /dev/null \
	    || { tail -20 $(XBAR_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(XBAR_DIR)/final.v $(XBAR_VIEWS_DIR)/xbar.v
	cp $(XBAR_DIR)/final.spef $(XBAR_VIEWS_DIR)/xbar.spef

$(XBAR_DIR)/final.png: $(XBAR_DIR)/final.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -gui -threads $(THREADS) -no_init -no_splash -exit -log $(XBAR_DIR)/logs/final_picture.log \
	  flow/top/picture.tcl > /dev/null

# The viewer leaves out cells at a coarse resolution, so the picture for the
# documents is the full one scaled down.
doc/xbar.png: $(XBAR_DIR)/final.png flow/top/shrink.py
	klayout -zz -rd source=$< -rd width=800 -rd out=$@ -r flow/top/shrink.py > /dev/null

$(XBAR_DIR)/bank_final.png: $(BANK_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -threads $(THREADS) -no_init -no_splash -exit -log $(XBAR_DIR)/logs/bank_picture.log flow/picture.tcl > /dev/null

# the partition's picture shows its wires, which take more room in a PNG
doc/xbar_bank.png: $(XBAR_DIR)/bank_final.png flow/top/shrink.py
	klayout -zz -rd source=$< -rd width=400 -rd out=$@ -r flow/top/shrink.py > /dev/null

# the whole sign-off, one run at a time on the machine
XBAR_SIGNOFF_DIR = $(BUILD)/signoff/xbar

xbar-signoff: $(XBAR_DIR)/final.def $(XBAR_DIR)/final.gds
	flock /tmp/xbar-signoff.lock signoff run signoff/xbar.toml -j $(SIGNOFF_JOBS) -D bank_views=$(XBAR_BANK_VIEWS) \
	  $(SIGNOFF_FLAGS) --out $(XBAR_SIGNOFF_DIR)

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
