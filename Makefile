# HACC build. Tool command lines are in tools/tools.mk; see tools/README.rst.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
# the flow's own scripts and ours read it from the environment
export FLOW_HOME
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
THREADS ?= 8

# A stage is redone when the content of an input changes, not its date. Each input
# gets a stamp under build/stamps that is rewritten only when the input's hash changes,
# and stages depend on the stamps.
STAMPS := build/stamps
content = $(patsubst %,$(STAMPS)/%.sha,$(1))
stamped = $(patsubst $(STAMPS)/%.sha,%,$(1))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@

.PHONY: FORCE
FORCE:

SLICE := build/hacc_slice
SLICE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))

# One layout serves both speed grades. It is synthesized, placed, routed and repaired at the
# 1.2 GHz grade's period, and signed off at both.
SLICE_FUNC_SDC := constraints/hacc_slice_func_1200.sdc

include tools/tools.mk
include tools/equivalence.mk
include tools/checks.mk

.PHONY: all
all: slice-views top-place

# Slice synthesis

SLICE_NETLIST := $(SLICE)/synth/hacc_slice.v

# SS Liberty: every flavour for logic, LVT alone for flops and clock gates,
# and the SRAM view last since the first file sets the units.
SS_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/fakeram_256x128.lib

# Flops that have a scan twin only; scan and clock gate cells are placed by hand.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*

.PHONY: slice-synth
slice-synth: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(call content,$(SLICE_RTL) $(SLICE_FUNC_SDC) tools/synthesize.tcl)
	mkdir -p $(@D)
	SYNTH_TOP=hacc_slice \
	SYNTH_FILES="$(SLICE_RTL)" \
	SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(SLICE_FUNC_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_REPORTS=$(@D)/reports \
	SYNTH_NETLIST=$@ \
	$(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log

# Slice layout, one flow stage a target. Each target restarts from the
# database of the stage before it.

SLICE_RESULTS := $(SLICE)/flow/results/asap7/hacc_slice/base
SLICE_DEF := $(SLICE)/def
SLICE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x128.lef

# The platform sets its own list of cells to avoid, so ours goes on the command
# line. Flops stay LVT.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* ICG* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

# The netlist comes from our own synthesis, so the flow's synthesis results are
# marked old (-o) and never rebuilt by the flow itself.
SLICE_FLOW := $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
  WORK_HOME=$(CURDIR)/$(SLICE)/flow \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(FLOW_TOOL_VARS) \
  -o $(CURDIR)/$(SLICE_RESULTS)/1_2_yosys.v \
  -o $(CURDIR)/$(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: slice-floorplan slice-grid slice-place
slice-floorplan: $(SLICE_DEF)/floorplan.def
slice-grid: $(SLICE_DEF)/grid.def
slice-place: $(SLICE_DEF)/place.def

$(SLICE_RESULTS)/1_synth.odb: $(call content,$(SLICE_NETLIST) $(SLICE_FUNC_SDC))
	mkdir -p $(@D)
	cp $(SLICE_NETLIST) $(@D)/1_2_yosys.v
	cp $(SLICE_FUNC_SDC) $(@D)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth

# The SDC rides along in the databases, but a changed SDC can leave them byte for byte the same,
# so every stage from the floorplan on names it too.
$(SLICE_RESULTS)/2_3_floorplan_tapcell.odb: $(call content,$(SLICE_RESULTS)/1_synth.odb $(SLICE_FUNC_SDC) flow/slice/config.mk \
  flow/slice/floorplan.tcl flow/slice/scan_swap.tcl flow/slice/pins.tcl flow/slice/macros.tcl)
	$(SLICE_FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(SLICE_RESULTS)/2_floorplan.odb: $(call content,$(SLICE_RESULTS)/2_3_floorplan_tapcell.odb flow/slice/pdn.tcl)
	$(SLICE_FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(SLICE_RESULTS)/3_place.odb: $(call content,$(SLICE_RESULTS)/2_floorplan.odb flow/slice/config.mk flow/slice/scan_stitch.tcl \
  flow/spare_cells.tcl)
	$(SLICE_FLOW) do-place

# DEF after each stage, for pictures, checks and sign-off
$(SLICE_DEF)/floorplan.def: $(call content,$(SLICE_RESULTS)/2_3_floorplan_tapcell.odb)
$(SLICE_DEF)/grid.def: $(call content,$(SLICE_RESULTS)/2_floorplan.odb)
$(SLICE_DEF)/place.def: $(call content,$(SLICE_RESULTS)/3_place.odb)
$(SLICE_DEF)/%.def:
	mkdir -p $(@D)
	LAYOUT_IN=$(call stamped,$<) LAYOUT_OUT=$@ $(PNR_SCRIPT) flow/slice/write_def.tcl

# Reports on the placed slice: timing at SS, congestion, picture, own checks
.PHONY: slice-place-report slice-image slice-check slice-early

slice-place-report: $(SLICE_RESULTS)/3_place.odb
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/slice/report_place.tcl RUN_LOG_NAME_STEM=3_report

slice-image: $(SLICE_DEF)/place.def
	LAYOUT_LEFS="$(SLICE_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$(SLICE)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui flow/slice/save_image.tcl

# Macros legal, supplies connected and every endpoint constrained; CHECK_EXTRA_SDC
# reads a faulty constraint file on top, to see the check fail.
.PHONY: slice-place-check
slice-place-check: $(SLICE_RESULTS)/3_place.odb
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/slice/check_place.tcl RUN_LOG_NAME_STEM=3_check

slice-check: $(SLICE_DEF)/place.def
	python3 scripts/check_floorplan.py --def $< --config flow/slice/config.mk

slice-early: $(SLICE_DEF)/place.def
	signoff run signoff/hacc_slice.toml --early $< --out $(SLICE)/early

# Slice clock tree, routing, final layout and views. Each target restarts
# from the database of the stage before it.

SLICE_VIEWS := $(SLICE)/views
SLICE_VIEW_FILES := $(SLICE_VIEWS)/hacc_slice.lef \
  $(foreach corner,ss tt ff,$(SLICE_VIEWS)/hacc_slice_$(corner).lib)
SLICE_INSERTIONS := $(foreach corner,ss tt ff,$(SLICE_VIEWS)/hacc_slice_$(corner)_insertion.txt)

.PHONY: slice-cts slice-route slice-final slice-views slice-route-image
slice-cts: $(SLICE_DEF)/cts.def
slice-route: $(SLICE_DEF)/route.def
slice-final: $(SLICE_DEF)/final.def $(SLICE)/hacc_slice.gds
slice-views: $(SLICE_VIEW_FILES) $(SLICE_BUDGET_VIEWS)

$(SLICE_RESULTS)/4_cts.odb: $(call content,$(SLICE_RESULTS)/3_place.odb flow/slice/config.mk \
  flow/slice/cts_prepare.tcl flow/slice/cts_repair.tcl $(SLICE_FUNC_SDC))
	$(SLICE_FLOW) do-cts

# global and detailed route, M2 to M6
$(SLICE_RESULTS)/5_2_route.odb: $(call content,$(SLICE_RESULTS)/4_cts.odb flow/slice/config.mk flow/slice/global_route.tcl \
  flow/slice/detail_route.tcl flow/route_eco.tcl)
	$(SLICE_FLOW) do-5_1_grt do-5_2_route

# filler cells, final database and DEF, timing at both corners, GDS merged
# with the cell layouts
$(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.gds &: $(call content,$(SLICE_RESULTS)/5_2_route.odb flow/slice/config.mk \
  flow/slice/final_report.tcl)
	$(SLICE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(SLICE_FLOW) do-gds

$(SLICE_DEF)/cts.def: $(call content,$(SLICE_RESULTS)/4_cts.odb)
$(SLICE_DEF)/route.def: $(call content,$(SLICE_RESULTS)/5_2_route.odb)

# The GDS was streamed from the flow's own DEF, so sign-off reads that DEF.
$(SLICE_DEF)/final.def: $(call content,$(SLICE_RESULTS)/6_final.def)
	mkdir -p $(@D)
	cp $(call stamped,$<) $@

$(SLICE)/hacc_slice.gds: $(SLICE_RESULTS)/6_final.gds
	cp $< $@

# Views for the top: the LEF abstract, and a Liberty model for each corner
# written in a session of its own from an SDC without the driving cell
$(SLICE_VIEW_FILES) $(SLICE_INSERTIONS) &: $(call content,$(SLICE_RESULTS)/6_final.def $(SLICE_FUNC_SDC) flow/slice/views.tcl)
	mkdir -p $(SLICE_VIEWS)
	grep -v set_driving_cell $(SLICE_FUNC_SDC) > $(SLICE_VIEWS)/hacc_slice_views.sdc
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEW_LAYOUT=$(SLICE_RESULTS)/6_final.odb VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  VIEW_SDC=$(SLICE_VIEWS)/hacc_slice_views.sdc VIEW_DIR=$(SLICE_VIEWS) \
	    $(PNR_SCRIPT) flow/slice/views.tcl > $(SLICE_VIEWS)/views_$$corner.log; \
	done

# Budget views for the top's implementation: the slow and fast views with every functional
# port arc moved to the slice's budget at the 1.2 GHz grade, so that the top meets its side
# of each budget.
SLICE_BUDGET_VIEWS := $(SLICE_VIEWS)/hacc_slice_ss_budget.lib $(SLICE_VIEWS)/hacc_slice_ff_budget.lib
BUDGET_VIEW_INPUTS := $(SLICE_FUNC_SDC) scripts/budget_views.py scripts/slice_budgets.py

$(SLICE_VIEWS)/hacc_slice_ss_budget.lib: $(call content,$(SLICE_VIEWS)/hacc_slice_ss.lib \
  $(SLICE_VIEWS)/hacc_slice_ss_insertion.txt $(BUDGET_VIEW_INPUTS))
	python3 scripts/budget_views.py --lib $(SLICE_VIEWS)/hacc_slice_ss.lib --insertion $(SLICE_VIEWS)/hacc_slice_ss_insertion.txt \
	  --sdc $(SLICE_FUNC_SDC) --role slow --out $@

$(SLICE_VIEWS)/hacc_slice_ff_budget.lib: $(call content,$(SLICE_VIEWS)/hacc_slice_ff.lib \
  $(SLICE_VIEWS)/hacc_slice_ff_insertion.txt $(BUDGET_VIEW_INPUTS))
	python3 scripts/budget_views.py --lib $(SLICE_VIEWS)/hacc_slice_ff.lib --insertion $(SLICE_VIEWS)/hacc_slice_ff_insertion.txt \
	  --sdc $(SLICE_FUNC_SDC) --role fast --out $@

slice-route-image: $(SLICE_DEF)/final.def
	LAYOUT_LEFS="$(SLICE_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$(SLICE)/route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui flow/slice/save_image.tcl

# The README's small picture of the routed slice, at 0.88 um a pixel.
.PHONY: slice-readme-image
slice-readme-image: $(SLICE_DEF)/final.def
	LAYOUT_LEFS="$(SLICE_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=doc/images/hacc_slice_routed.png IMAGE_RESOLUTION=0.88 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/slice/save_image.tcl \
	  > $(SLICE)/readme_image.log 2>&1

# Top level, and the own checks
-include flow/top/top.mk
include flow/checks.mk
include flow/macro_accept.mk

# Checks of every landing: model tests, the X check and the slice bench, the function sign-off groups,
# the slice through placement with its own checks and equivalence, and the lock and early
# constraint checks at both levels and both speed grades.
CI := build/ci

.PHONY: test ci ci-function ci-flow ci-early
test:
	python3 -m pytest -q model
	$(MAKE) xcheck
	$(MAKE) slice-bench

ci-function:
	signoff run signoff/hacc_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI)/hacc_top
	signoff run signoff/hacc_slice.toml --only lock,design,bench -j $(THREADS) --out $(CI)/hacc_slice
	signoff run signoff/hacc_top_1200.toml --only lock --out $(CI)/hacc_top_1200
	signoff run signoff/hacc_slice_1200.toml --only lock --out $(CI)/hacc_slice_1200

ci-flow: slice-place slice-place-check slice-check slice-equivalence

ci-early: $(SLICE_DEF)/place.def $(TOP_NETLIST)
	signoff run signoff/hacc_slice.toml --early $(SLICE_DEF)/place.def --out $(CI)/hacc_slice.early
	signoff run signoff/hacc_slice_1200.toml --early $(SLICE_DEF)/place.def --out $(CI)/hacc_slice_1200.early
	signoff run signoff/hacc_top.toml --early $(TOP_NETLIST) --out $(CI)/hacc_top.early
	signoff run signoff/hacc_top_1200.toml --early $(TOP_NETLIST) --out $(CI)/hacc_top_1200.early

ci: test ci-function ci-flow ci-early

# Sign-off of both speed grades on the one layout of each level (GRADE=1125 or GRADE=1200 signs
# one alone). Both slices run side by side, then the tops one after the other beside the own
# checks, then flat timing of each grade on the tops' parasitics. Each top's levels check
# reads the slice run of its grade. Every run goes ahead whatever another's verdict, and the
# target fails if any failed. Threads are fixed for the 15 cores: 6 for each slice, then 10 for
# a top and 4 for the own checks. The two tops side by side with the macro IR check ran out of
# the machine's 47 GB (R031), so they run one after the other.
SIGNOFF_GRADES := $(if $(GRADE),$(GRADE),1125 1200)
ifneq ($(filter-out 1125 1200,$(SIGNOFF_GRADES)),)
$(error GRADE is 1125 or 1200)
endif
SLICE_SIGNOFF_THREADS := 6
TOP_SIGNOFF_THREADS := 10

# RELEASE=1 applies the release bars to every run, where nothing may stay open. RECORD=1
# writes each run's figures into runs/signoff.csv instead of comparing them.
SIGNOFF_BARS := $(if $(RELEASE),--release) $(if $(RECORD),--record)

SIGNOFF_LAYOUTS := slice-final slice-views top-final top-bumps
SIGNOFF_SLICES := $(foreach grade,$(SIGNOFF_GRADES),signoff-hacc_slice$(call grade_suffix,$(grade)))
SIGNOFF_TOPS := $(foreach grade,$(SIGNOFF_GRADES),signoff-hacc_top$(call grade_suffix,$(grade)))

.PHONY: signoff signoff-hacc_slice signoff-hacc_slice_1200 signoff-hacc_top signoff-hacc_top_1200 signoff-own-checks \
  signoff-flat-timing
signoff: $(SIGNOFF_LAYOUTS)
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 $(SIGNOFF_SLICES) || status=1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-tops signoff-own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-flat-timing 2>&1 | tee -a build/own-checks.log || status=1; \
	[ $$status -eq 0 ] || echo "SIGNOFF: a run or own check failed, see above and build/own-checks.log"; \
	exit $$status

signoff-hacc_slice signoff-hacc_slice_1200: signoff-%: slice-final slice-views
	signoff run signoff/$*.toml $(SIGNOFF_BARS) -j $(SLICE_SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$*

# the tops one after the other
.PHONY: signoff-tops
signoff-tops: $(SIGNOFF_LAYOUTS)
	status=0; \
	$(foreach top,$(SIGNOFF_TOPS),$(MAKE) --no-print-directory $(top) || status=1;) \
	exit $$status

signoff-hacc_top signoff-hacc_top_1200: signoff-%: $(SIGNOFF_LAYOUTS)
	signoff run signoff/$*.toml $(SIGNOFF_BARS) -j $(TOP_SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$*

# own checks beside the tops, all but flat timing
signoff-own-checks: $(SIGNOFF_LAYOUTS)
	$(MAKE) --no-print-directory -j 1 -k $(OWN_ONCE) $(addprefix own-macro-ir-,$(SIGNOFF_GRADES)) 2>&1 \
	  | tee build/own-checks.log

# Flat timing of each grade on the sign-off runs' parasitics, run afresh. It goes by the logs'
# rule, so that the hand-off finds them up to date.
SIGNOFF_FLAT_LOGS = $(foreach grade,$(SIGNOFF_GRADES),$(call flat_dir,$(grade))/flat_timing.log)
signoff-flat-timing:
	rm -f $(SIGNOFF_FLAT_LOGS)
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target $(SIGNOFF_FLAT_LOGS) FLAT_PARASITICS=signoff

# Hand-off for chip integration, with both grades: each level's routed database, DEF, GDS,
# LEF, Liberty by corner, netlist, SPEF and SDC by grade and mode, the readout macro's
# black-box views, the slice's port budgets, the flat timing and IR reports of each grade,
# and a manifest of it all. HANDOFF_RUN names the run in the manifest.
HANDOFF := build/handoff
HANDOFF_RUN ?= unrecorded
HANDOFF_GRADES := 1125 1200
SLICE_SDCS := constraints/hacc_slice_func.sdc constraints/hacc_slice_func_1200.sdc constraints/hacc_slice_shift.sdc
TOP_SDCS := constraints/hacc_top.sdc constraints/hacc_top_1200.sdc constraints/hacc_top_shift.sdc \
  constraints/hacc_top_shift_1200.sdc

.PHONY: handoff handoff-reports
handoff: slice-final slice-views top-final top-handoff-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/hacc_slice $(HANDOFF)/hacc_top $(HANDOFF)/zone_readout
	cp $(SLICE_RESULTS)/6_final.odb $(HANDOFF)/hacc_slice/hacc_slice.odb
	cp $(SLICE_DEF)/final.def $(HANDOFF)/hacc_slice/hacc_slice.def
	cp $(SLICE)/hacc_slice.gds $(SLICE_VIEW_FILES) $(SLICE_BUDGET_VIEWS) $(SLICE_SDCS) $(HANDOFF)/hacc_slice/
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/hacc_slice/hacc_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/hacc_slice/hacc_slice.spef
	cp $(TOP_RESULTS)/6_final.odb $(HANDOFF)/hacc_top/hacc_top.odb
	cp $(TOP_DEF)/final.def $(HANDOFF)/hacc_top/hacc_top.def
	cp $(TOP_GDS) $(TOP_VIEW_FILES) $(TOP_SDCS) $(HANDOFF)/hacc_top/
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/hacc_top/hacc_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/hacc_top/hacc_top.spef
	cp $(READOUT_VIEWS) $(READOUT)/zone_readout.v $(HANDOFF)/zone_readout/
	cp doc/release-1.3.rst $(HANDOFF)/release_note.rst
	$(MAKE) --no-print-directory handoff-netlist-check
	$(MAKE) --no-print-directory handoff-reports FLAT_PARASITICS=signoff
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --run "$(HANDOFF_RUN)"

# The hand-off's netlists must be those of the layouts that it carries: each is written
# again from the level's final DEF and compared, comments aside. NETLIST_CHECK_*_DEF names
# another layout, to see the check fail.
NETLIST_CHECK := build/handoff_netlists
# Comments and blank lines aside, and the wire declarations in sorted order, since the two
# writers list the wires in different orders (R031); instances and their connections keep theirs.
NETLIST_TEXT := python3 -c 'import sys; lines = [l for l in open(sys.argv[1]).read().splitlines() if l.strip() and not l.startswith("//")]; wires = sorted(l for l in lines if l.startswith(" wire ")); print("\n".join(wires + [l for l in lines if not l.startswith(" wire ")]))'
NETLIST_CHECK_SLICE_DEF ?= $(SLICE_DEF)/final.def
NETLIST_CHECK_TOP_DEF ?= $(TOP_DEF)/final.def

.PHONY: handoff-netlist-check
handoff-netlist-check:
	mkdir -p $(NETLIST_CHECK)
	ECO_LEFS="$(SLICE_LEFS)" ECO_DEF=$(NETLIST_CHECK_SLICE_DEF) ECO_NETLIST=$(NETLIST_CHECK)/hacc_slice.v \
	  $(PNR_SCRIPT) flow/eco/def_netlist.tcl > $(NETLIST_CHECK)/hacc_slice.log
	ECO_LEFS="$(TOP_IMAGE_LEFS) $(ASAP7)/lef/fakeram_256x128.lef" ECO_DEF=$(NETLIST_CHECK_TOP_DEF) ECO_NETLIST=$(NETLIST_CHECK)/hacc_top.v \
	  $(PNR_SCRIPT) flow/eco/def_netlist.tcl > $(NETLIST_CHECK)/hacc_top.log
	for level in hacc_slice hacc_top; do \
	  diff -q <($(NETLIST_TEXT) $(NETLIST_CHECK)/$$level.v) <($(NETLIST_TEXT) $(HANDOFF)/$$level/$$level.v) > /dev/null \
	    || { echo "HANDOFF NETLIST FAIL: $$level.v is not the netlist of $$level's final DEF"; exit 1; }; \
	  echo "HANDOFF NETLIST PASS: $$level.v is the netlist of $$level's final DEF"; \
	done

# The reports read the sign-off runs of both grades and the own checks that sign-off runs
# after them, each grade's into reports/1125MHz and reports/1200MHz. Flat timing is run again
# only when the content of the netlists, parasitics or its scripts has changed since its log,
# and a log that does not pass stops the hand-off. The macro IR check is not run again,
# because it takes some 25 minutes.
define handoff_grade_reports
	grep -q '^FLAT TIMING PASS' $(call flat_dir,$(1))/flat_timing.log \
	  || { echo "HANDOFF FAIL: flat timing at $(1) MHz did not pass"; exit 1; }
	mkdir -p $(HANDOFF)/reports/$(1)MHz
	cp $(call flat_dir,$(1))/summary.txt $(HANDOFF)/reports/$(1)MHz/flat_summary.txt
	cp $(call flat_dir,$(1))/reports/* $(HANDOFF)/reports/$(1)MHz/
	python3 scripts/ir_reports.py --grade $(1) --top $(SIGNOFF_OUT)/hacc_top$(call grade_suffix,$(1))/ir \
	  --slice $(SIGNOFF_OUT)/hacc_slice$(call grade_suffix,$(1))/ir --macro-ir $(call macro_ir_dir,$(1))/macro_ir.rpt \
	  --limit-pct $(MACRO_IR_LIMIT_PCT) --out $(HANDOFF)/reports/$(1)MHz
endef

handoff-reports: $(foreach grade,$(HANDOFF_GRADES),$(call flat_dir,$(grade))/flat_timing.log)
	$(call handoff_grade_reports,1125)
	$(call handoff_grade_reports,1200)
	mkdir -p $(HANDOFF)/hacc_slice
	python3 scripts/slice_budgets.py --sdc shift=constraints/hacc_slice_shift.sdc \
	  $(foreach grade,$(HANDOFF_GRADES),--grade $(grade) func=constraints/hacc_slice_func$(call grade_suffix,$(grade)).sdc \
	    signoff=$(SIGNOFF_OUT)/hacc_slice$(call grade_suffix,$(grade)) flat=$(call flat_dir,$(grade))) \
	  --gds $(SLICE)/hacc_slice.gds --out $(HANDOFF)/hacc_slice/hacc_slice_budgets.txt \
	  --rst $(HANDOFF)/reports/hacc_slice_budgets.rst

# each grade's flat log, with the parasitics and SDCs that its run reads
flat_inputs = $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(wildcard scripts/flat_timing/*.py scripts/flat_timing/*.tcl) \
  $(call flat_files,$(call flat_spef,hacc_top,$(1),$(TOP_RESULTS)/6_final.spef) \
  $(call flat_spef,hacc_slice,$(1),$(SLICE_RESULTS)/6_final.spef)) \
  constraints/hacc_top$(call grade_suffix,$(1)).sdc constraints/hacc_top_shift$(call grade_suffix,$(1)).sdc \
  $(READOUT)/zone_readout_ss.lib $(READOUT)/zone_readout_ff.lib

$(call flat_dir,1125)/flat_timing.log: $(call content,$(call flat_inputs,1125))
	$(MAKE) --no-print-directory flat-timing FLAT_GRADE=1125

$(call flat_dir,1200)/flat_timing.log: $(call content,$(call flat_inputs,1200))
	$(MAKE) --no-print-directory flat-timing FLAT_GRADE=1200

# parasitics that only a sign-off run writes
.PRECIOUS: $(SIGNOFF_OUT)/%.spef
$(SIGNOFF_OUT)/%.spef:
	@echo "no $@: the sign-off run of its level and grade writes it"; exit 1

vt-share: $(SLICE_DEF)/final.def $(TOP_DEF)/final.def
	python3 scripts/vt_share.py $(SLICE_DEF)/final.def
	python3 scripts/vt_share.py $(TOP_DEF)/final.def --block hacc_slice=$(SLICE_DEF)/final.def

# Own checks. The X check, scan shift, both floorplan checks and the SLVT share do not depend on
# the clock period, so they run once for both grades. Flat timing and the macro IR check run at
# each grade that is signed (GRADE). Every check runs, also after one fails (make -k), and the
# target fails if any did.
OWN_ONCE := own-xcheck own-scan-slice own-scan-top own-slice-floorplan own-top-floorplan own-vt-share
OWN_BY_GRADE := own-flat-timing-1125 own-flat-timing-1200 own-macro-ir-1125 own-macro-ir-1200
OWN_CHECKS := $(OWN_ONCE) $(foreach grade,$(SIGNOFF_GRADES),own-flat-timing-$(grade) own-macro-ir-$(grade))

.PHONY: vt-share own-checks $(OWN_ONCE) $(OWN_BY_GRADE)
own-checks:
	$(MAKE) --no-print-directory -j 1 -k $(OWN_CHECKS)

own-xcheck:
	$(MAKE) xcheck

own-scan-slice:
	$(MAKE) scan-shift LEVEL=hacc_slice SCAN_LAYOUT=$(SLICE_RESULTS)/6_final.odb

own-scan-top:
	$(MAKE) scan-shift LEVEL=hacc_top SCAN_LAYOUT=$(TOP_RESULTS)/6_final.odb \
	  SCAN_MORE_NETLISTS=$(SLICE_RESULTS)/6_final.v \
	  SCAN_MORE_MODELS="tb/ICGx1_ASAP7_75t_L.sv $(READOUT)/zone_readout.v" \
	  SCAN_MORE_LEFS="$(READOUT)/zone_readout.lef $(TOP_SLICE_LEF)"

own-flat-timing-1125 own-flat-timing-1200: own-flat-timing-%:
	$(MAKE) flat-timing FLAT_GRADE=$*

own-macro-ir-1125 own-macro-ir-1200: own-macro-ir-%:
	$(MAKE) macro-ir MACRO_IR_GRADE=$*

own-slice-floorplan:
	$(MAKE) slice-check

own-top-floorplan:
	python3 scripts/top_check_floorplan.py --def $(TOP_DEF)/final.def --config flow/top/config.mk

own-vt-share:
	$(MAKE) vt-share
