# Top level: readout views, synthesis with the slices and the readout macro as black boxes,
# floorplan, grid, placement and their reports. Included by the Makefile.

TOP := build/hacc_top
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_NETLIST := $(TOP)/synth/hacc_top.v

# synthesized, laid out and repaired at the 1.2 GHz grade's period, as the slice
TOP_SDC := constraints/hacc_top_1200.sdc
READOUT := views/zone_readout
READOUT_VIEWS := $(READOUT)/zone_readout.lef $(foreach corner,ss tt ff,$(READOUT)/zone_readout_$(corner).lib)

# slice views, written by the slice flow from its own layout
TOP_SLICE_VIEWS ?= $(SLICE_VIEWS)
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/hacc_slice.lef
TOP_SLICE_LIBS := $(foreach corner,ss tt ff,$(TOP_SLICE_VIEWS)/hacc_slice_$(corner).lib)

# The top is synthesized and laid out against the slice's budget views, and timed in
# sign-off and flat against its real views.
TOP_SLICE_BUDGET_SLOW := $(TOP_SLICE_VIEWS)/hacc_slice_ss_budget.lib
TOP_SLICE_BUDGET_FAST := $(TOP_SLICE_VIEWS)/hacc_slice_ff_budget.lib

.PHONY: top-views
top-views: $(READOUT_VIEWS)

$(READOUT_VIEWS) &: $(call content,$(READOUT)/generate_views.py)
	python3 $(READOUT)/generate_views.py

# Top synthesis at SS, the macros' views last since the first file sets the units

TOP_SS_LIBS := $(filter-out %fakeram_256x128.lib,$(SS_LIBS)) \
  $(TOP_SLICE_BUDGET_SLOW) $(READOUT)/zone_readout_ss.lib

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(call content,$(TOP_RTL) $(TOP_SDC) tools/synthesize.tcl $(TOP_SLICE_BUDGET_SLOW) \
  $(TOP_SLICE_BUDGET_FAST) $(READOUT_VIEWS))
	mkdir -p $(@D)
	SYNTH_TOP=hacc_top \
	SYNTH_FILES="$(TOP_RTL)" \
	SYNTH_LIBS="$(TOP_SS_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_REPORTS=$(@D)/reports \
	SYNTH_NETLIST=$@ \
	$(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log

# Top layout, one flow stage a target

TOP_RESULTS := $(TOP)/flow/results/asap7/hacc_top/base
TOP_DEF := $(TOP)/def
TOP_FLOW_FILES := flow/top/config.mk flow/top/macro_place.tcl flow/top/place_groups.tcl \
  flow/top/keep_out_taps.tcl flow/top/pins.tcl tools/top_noise_cures.tcl flow/top/scan_swap.tcl

TOP_FLOW := $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP)/flow \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  SLICE_LEF=$(CURDIR)/$(TOP_SLICE_LEF) \
  TOP_SLICE_INSERTION=$$(cat $(TOP_SLICE_VIEWS)/hacc_slice_ss_insertion.txt) \
  SLICE_LIB_SLOW=$(CURDIR)/$(TOP_SLICE_BUDGET_SLOW) \
  SLICE_LIB_FAST=$(CURDIR)/$(TOP_SLICE_BUDGET_FAST) \
  SLICE_GDS=$(CURDIR)/$(SLICE)/hacc_slice.gds \
  $(FLOW_TOOL_VARS) \
  -o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v \
  -o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-floorplan top-grid top-place
top-floorplan: $(TOP_DEF)/floorplan.def
top-grid: $(TOP_DEF)/grid.def
top-place: $(TOP_DEF)/place.def

$(TOP_RESULTS)/1_synth.odb: $(call content,$(TOP_NETLIST) $(TOP_SDC) $(TOP_SLICE_LEF) $(READOUT_VIEWS))
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $(@D)/1_2_yosys.v
	cp $(TOP_SDC) $(@D)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth

# As at the slice, the SDC and the slice's budget views, which the repairs read, are named here
# because the synthesized database can stay the same when they change.
$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(call content,$(TOP_RESULTS)/1_synth.odb $(TOP_SDC) $(TOP_SLICE_BUDGET_SLOW) \
  $(TOP_SLICE_BUDGET_FAST) $(TOP_FLOW_FILES))
	$(TOP_FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(TOP_RESULTS)/2_floorplan.odb: $(call content,$(TOP_RESULTS)/2_3_floorplan_tapcell.odb flow/top/pdn.tcl \
  flow/top/quiet_supply.tcl)
	$(TOP_FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(TOP_RESULTS)/3_place.odb: $(call content,$(TOP_RESULTS)/2_floorplan.odb flow/top/config.mk flow/top/release_groups.tcl \
  flow/top/place_repair.tcl flow/top/scan_stitch.tcl flow/top/spare_cells.tcl flow/spare_cells.tcl)
	$(TOP_FLOW) do-place

$(TOP_DEF)/floorplan.def: $(call content,$(TOP_RESULTS)/2_3_floorplan_tapcell.odb)
$(TOP_DEF)/grid.def: $(call content,$(TOP_RESULTS)/2_floorplan.odb)
$(TOP_DEF)/place.def: $(call content,$(TOP_RESULTS)/3_place.odb)
$(TOP_DEF)/%.def:
	mkdir -p $(@D)
	LAYOUT_IN=$(call stamped,$<) LAYOUT_OUT=$@ $(PNR_SCRIPT) flow/top/write_def.tcl

# Reports on the placed top: timing at SS, bump map, early static IR, picture, own checks

TOP_BUMPS := $(TOP)/bumps

# Power of each block copy in the IR estimates, in mW. A slice takes its own sign-off
# run's figure. The readout macro takes the 40 mW that sign-off adds to its Liberty's
# 0.3 mW, and sign-off draws that sum from each of its three supply nets.
TOP_IR_MW ?= hacc_slice=49.7 zone_readout=40.3

.PHONY: top-place-report top-bumps top-ir top-ir-final top-image top-check top-early
top-place-report: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/report_place.tcl RUN_LOG_NAME_STEM=3_report

top-bumps: $(TOP_BUMPS)/sources.toml

$(TOP_BUMPS)/sources.toml $(TOP_BUMPS)/sources.tcl &: $(call content,$(TOP_DEF)/grid.def flow/top/bump_map.py)
	mkdir -p $(TOP_BUMPS)
	python3 flow/top/bump_map.py --def $(TOP_DEF)/grid.def --toml $(TOP_BUMPS)/sources.toml --tcl $(TOP_BUMPS)/sources.tcl --map $(TOP_BUMPS)/bumps.csv

top-ir: $(TOP_RESULTS)/3_place.odb $(TOP_BUMPS)/sources.tcl
	IR_SOURCES=$(CURDIR)/$(TOP_BUMPS)/sources.tcl IR_REPORT=$(CURDIR)/$(TOP)/ir_early.rpt \
	  IR_SLICE_LIBS="$(addprefix $(CURDIR)/,$(TOP_SLICE_VIEWS)/hacc_slice_tt.lib)" \
	  IR_READOUT_LIB=$(CURDIR)/$(READOUT)/zone_readout_tt.lib IR_BLOCK_MW="$(TOP_IR_MW)" \
	  $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/ir_early.tcl RUN_LOG_NAME_STEM=3_ir

# The same estimate on the routed top, in OpenROAD's grid analysis, which draws a macro's
# current at the middle of each supply stripe as sign-off does (about 8 minutes a net)
top-ir-final: $(TOP_DEF)/final.def $(TOP_BUMPS)/sources.tcl
	mkdir -p $(TOP)/ir_final
	PLATFORM_DIR=$(ASAP7) SDC_FILE=$(TOP_SDC) REPORTS_DIR=$(TOP)/ir_final \
	  IR_LAYOUT=$(TOP_DEF)/final.def IR_LEFS="$(TOP_IMAGE_LEFS) $(ASAP7)/lef/fakeram_256x128.lef" \
	  IR_SOURCES=$(TOP_BUMPS)/sources.tcl IR_REPORT=$(TOP)/ir_final/ir.rpt \
	  IR_SLICE_LIBS=$(TOP_SLICE_VIEWS)/hacc_slice_tt.lib IR_READOUT_LIB=$(READOUT)/zone_readout_tt.lib \
	  IR_BLOCK_MW="$(TOP_IR_MW)" \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/top/ir_early.tcl > $(TOP)/ir_final/ir.log 2>&1
	cat $(TOP)/ir_final/ir.rpt

TOP_IMAGE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(READOUT)/zone_readout.lef $(TOP_SLICE_LEF)

top-image: $(TOP_DEF)/place.def
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(TOP)/place.png IMAGE_LEFS="$(TOP_IMAGE_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/top/save_image.tcl > $(TOP)/image.log 2>&1

top-check: $(TOP_DEF)/place.def
	python3 scripts/top_check_floorplan.py --def $< --config flow/top/config.mk

top-early: $(TOP_DEF)/place.def
	signoff run signoff/hacc_top.toml --early $< --out $(TOP)/early

# Top clock tree, routing and final layout. Each target restarts from the database of
# the stage before it, and a DEF copy is kept after each stage.

TOP_GDS := $(TOP)/hacc_top.gds

.PHONY: top-cts top-grt top-route top-final top-route-image
top-cts: $(TOP_DEF)/cts.def
top-grt: $(TOP_DEF)/grt.def
top-route: $(TOP_DEF)/route.def
top-final: $(TOP_DEF)/final.def $(TOP_GDS)

$(TOP_RESULTS)/4_cts.odb: $(call content,$(TOP_RESULTS)/3_place.odb flow/top/config.mk flow/top/cts_prepare.tcl tools/top_cts.tcl \
  flow/top/cts_repair.tcl $(TOP_SDC))
	$(TOP_FLOW) do-cts

# global route with repair on its parasitics, then detailed route on M2 to M7
$(TOP_RESULTS)/5_1_grt.odb: $(call content,$(TOP_RESULTS)/4_cts.odb flow/top/config.mk flow/top/global_route.tcl)
	$(TOP_FLOW) do-5_1_grt

$(TOP_RESULTS)/5_2_route.odb: $(call content,$(TOP_RESULTS)/5_1_grt.odb flow/top/config.mk flow/top/detail_route.tcl \
  flow/route_eco.tcl)
	$(TOP_FLOW) do-5_2_route

# filler cells, final database and DEF, timing at both corners, GDS merged with the
# cell and slice layouts
$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds &: $(call content,$(TOP_RESULTS)/5_2_route.odb flow/top/config.mk \
  flow/top/final_prepare.tcl flow/top/final_report.tcl $(SLICE)/hacc_slice.gds)
	$(TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(TOP_FLOW) do-gds

$(TOP_DEF)/cts.def: $(call content,$(TOP_RESULTS)/4_cts.odb)
$(TOP_DEF)/grt.def: $(call content,$(TOP_RESULTS)/5_1_grt.odb)
$(TOP_DEF)/route.def: $(call content,$(TOP_RESULTS)/5_2_route.odb)

# The GDS was streamed from the flow's own DEF, so sign-off reads that DEF.
$(TOP_DEF)/final.def: $(call content,$(TOP_RESULTS)/6_final.def)
	mkdir -p $(@D)
	cp $(call stamped,$<) $@

$(TOP_GDS): $(call content,$(TOP_RESULTS)/6_final.gds)
	cp $(call stamped,$<) $@

top-route-image: $(TOP_DEF)/final.def
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(TOP)/route.png IMAGE_LEFS="$(TOP_IMAGE_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/top/save_image.tcl > $(TOP)/route_image.log 2>&1

# the README's picture of the routed top, 1.67 um a pixel
.PHONY: readme-image
readme-image: $(TOP_DEF)/final.def
	LAYOUT_DEF=$< LAYOUT_IMAGE=doc/images/hacc_top_routed.png IMAGE_RESOLUTION=1.67 IMAGE_LEFS="$(TOP_IMAGE_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/top/save_image.tcl \
	  > $(TOP)/readme_image.log 2>&1

# Views of the top for chip integration: the LEF abstract, and a Liberty model for
# each corner written in a session of its own from an SDC without the driving cell. The
# slices and the readout macro enter by their own views of the same corner.
TOP_VIEWS := $(TOP)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/hacc_top.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/hacc_top_$(corner).lib)

.PHONY: top-handoff-views
top-handoff-views: $(TOP_VIEW_FILES)

$(TOP_VIEW_FILES) &: $(call content,$(TOP_RESULTS)/6_final.def $(TOP_SDC) flow/top/views.tcl \
  $(SLICE_VIEW_FILES))
	mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $(TOP_SDC) > $(TOP_VIEWS)/hacc_top_views.sdc
	for corner in SS TT FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  VIEW_CORNER=$$corner VIEW_LAYOUT=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
	  VIEW_BLOCK_LIBS="$(SLICE_VIEWS)/hacc_slice_$$lower.lib $(READOUT)/zone_readout_$$lower.lib" \
	  VIEW_SDC=$(TOP_VIEWS)/hacc_top_views.sdc VIEW_DIR=$(TOP_VIEWS) \
	    $(PNR_SCRIPT) flow/top/views.tcl > $(TOP_VIEWS)/views_$$corner.log; \
	done
