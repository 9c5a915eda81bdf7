# Own checks of the top: flat timing across both levels, and the readout macro's IR drop
# at its own power. Included by the Makefile after flow/top/top.mk.

TOP_CHECKS := build/checks2
SIGNOFF_OUT := build/signoff

# Both checks pin their thread count, so that their figures repeat whatever the caller's.
TOP_CHECK_THREADS := 4

# Speed grades in MHz. Results of the 1.2 GHz grade go to folders and runs named with _1200.
grade_suffix = $(if $(filter-out 1125,$(1)),_$(1))

# Flat timing: the top's final netlist, with the slice's final netlist linked in for
# every copy

# the grade picks the top's SDCs
FLAT_GRADE ?= $(firstword $(GRADE) 1125)
flat_dir = $(TOP_CHECKS)/flat_timing$(call grade_suffix,$(1))
FLAT_DIR := $(call flat_dir,$(FLAT_GRADE))
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v

# Parasitics come from each level's sign-off run of the grade, a file per corner, once both
# runs have written them, and else from the layout flow's single SPEF. FLAT_PARASITICS=flow
# keeps the flow's SPEF while the layouts change, and FLAT_PARASITICS=signoff insists on the runs'.
FLAT_PARASITICS ?=
ifneq ($(filter-out signoff flow,$(FLAT_PARASITICS)),)
$(error FLAT_PARASITICS is signoff or flow)
endif
flat_run_spef = $(SIGNOFF_OUT)/$(1)$(call grade_suffix,$(2))/parasitics/{corner}.spef
flat_files = $(sort $(foreach corner,SS FF,$(subst {corner},$(corner),$(1))))
flat_run_files = $(call flat_files,$(call flat_run_spef,hacc_top,$(1)) $(call flat_run_spef,hacc_slice,$(1)))
flat_source = $(or $(FLAT_PARASITICS),$(if $(filter 4,$(words $(wildcard $(call flat_run_files,$(1))))),signoff,flow))
flat_spef = $(if $(filter signoff,$(call flat_source,$(2))),$(call flat_run_spef,$(1),$(2)),$(3))
FLAT_TOP_SPEF ?= $(call flat_spef,hacc_top,$(FLAT_GRADE),$(TOP_RESULTS)/6_final.spef)
FLAT_SLICE_SPEF ?= $(call flat_spef,hacc_slice,$(FLAT_GRADE),$(SLICE_RESULTS)/6_final.spef)

# factor on every clock period, to see the check fail
FLAT_PERIOD_SCALE ?= 1

# Before the top is final, FLAT_TOP_LAYOUT names one of its databases. Its netlist and
# parasitics are then written first, extracted if it is routed and else estimated from
# the placement.
ifdef FLAT_TOP_LAYOUT
FLAT_TOP_NETLIST := $(FLAT_DIR)/top/hacc_top.v
FLAT_TOP_SPEF := $(FLAT_DIR)/top/hacc_top.spef
endif

.PHONY: flat-timing
flat-timing: override THREADS := $(TOP_CHECK_THREADS)
flat-timing:
	mkdir -p $(FLAT_DIR)
ifdef FLAT_TOP_LAYOUT
	mkdir -p $(FLAT_DIR)/top
	FLOW_HOME=$(FLOW_HOME) FLAT_LAYOUT=$(FLAT_TOP_LAYOUT) \
	  FLAT_NETLIST_OUT=$(FLAT_TOP_NETLIST) FLAT_SPEF_OUT=$(FLAT_TOP_SPEF) \
	  FLAT_BLOCK_LIBS="$(SLICE_VIEWS)/hacc_slice_ss.lib $(READOUT)/zone_readout_ss.lib" \
	  $(PNR_SCRIPT) scripts/flat_timing/top_parasitics.tcl > $(FLAT_DIR)/top/parasitics.log 2>&1 \
	  || { tail -n 5 $(FLAT_DIR)/top/parasitics.log; echo "FLAT TIMING FAIL: no netlist or parasitics"; exit 1; }
	grep -h '^parasitics of' $(FLAT_DIR)/top/parasitics.log
endif
	FLOW_HOME=$(FLOW_HOME) python3 scripts/flat_timing/flat_timing.py --session "$(PNR_SCRIPT)" \
	  --top-netlist $(FLAT_TOP_NETLIST) --top-spef '$(FLAT_TOP_SPEF)' \
	  --slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef '$(FLAT_SLICE_SPEF)' \
	  --readout-views $(READOUT) --period-scale $(FLAT_PERIOD_SCALE) --grade $(FLAT_GRADE) --out $(FLAT_DIR) \
	  | tee $(FLAT_DIR)/flat_timing.log

# Readout macro IR: each supply net on its own, with the macro drawing its own power from
# that net. VSS returns the current of both supplies. It runs in OpenROAD on the routed
# DEF, whose grid analysis draws the macro's current as sign-off's does (about 8 minutes
# a net).

MACRO_IR_GRADE ?= $(firstword $(GRADE) 1125)
macro_ir_dir = $(TOP_CHECKS)/macro_ir$(call grade_suffix,$(1))
MACRO_IR_DIR := $(call macro_ir_dir,$(MACRO_IR_GRADE))
MACRO_IR_LAYOUT ?= $(TOP_DEF)/final.def
MACRO_IR_LIMIT_PCT ?= 2.0

# The macro's power by net at each grade, in mW. The 1.2 GHz figures are the 1.125 GHz ones
# scaled with the clock, as in the 1.2 GHz limits.
MACRO_IR_MW_1125 := VDD=40 VDDA=15 VSS=55
MACRO_IR_MW_1200 := VDD=42.7 VDDA=16.0 VSS=58.7
MACRO_IR_MW ?= $(MACRO_IR_MW_$(MACRO_IR_GRADE))

# The slices draw the power that the slice's sign-off run of the grade measured, as they do
# in the top's sign-off. MACRO_IR_BLOCK_MW=hacc_slice=MW stands in before there is such a run.
MACRO_IR_SLICE_REPORT := $(SIGNOFF_OUT)/hacc_slice$(call grade_suffix,$(MACRO_IR_GRADE))/report.json
MACRO_IR_BLOCK_MW ?=

.PHONY: macro-ir
macro-ir: override THREADS := $(TOP_CHECK_THREADS)
macro-ir:
	test -n "$(MACRO_IR_MW)" || { echo "MACRO IR FAIL: no macro power for grade $(MACRO_IR_GRADE)"; exit 1; }
	mkdir -p $(MACRO_IR_DIR)
	for input in $(MACRO_IR_LAYOUT) $(TOP_BUMPS)/sources.tcl; do \
	  test -f $$input || { echo "MACRO IR FAIL: no $$input"; exit 1; }; \
	done
	block_mw="$(MACRO_IR_BLOCK_MW)"; \
	if [ -z "$$block_mw" ]; then \
	  slice_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	    $(MACRO_IR_SLICE_REPORT)) || { echo "MACRO IR FAIL: no slice power in $(MACRO_IR_SLICE_REPORT)"; exit 1; }; \
	  block_mw="hacc_slice=$$slice_mw"; \
	fi; \
	echo "grade $(MACRO_IR_GRADE) MHz, macro $(MACRO_IR_MW), each block copy $$block_mw"; \
	status=0; \
	FLOW_HOME=$(FLOW_HOME) IR_LAYOUT=$(MACRO_IR_LAYOUT) IR_SOURCES=$(TOP_BUMPS)/sources.tcl \
	  IR_SDC=constraints/hacc_top$(call grade_suffix,$(MACRO_IR_GRADE)).sdc IR_OUT=$(MACRO_IR_DIR) \
	  IR_LEFS="$(TOP_IMAGE_LEFS) $(ASAP7)/lef/fakeram_256x128.lef" \
	  IR_BLOCK_LIBS="$(SLICE_VIEWS)/hacc_slice_tt.lib $(READOUT)/zone_readout_tt.lib" \
	  IR_BLOCK_MW="$$block_mw" IR_MACRO_MW="$(MACRO_IR_MW)" IR_LIMIT_PCT=$(MACRO_IR_LIMIT_PCT) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/macro_ir/macro_ir.tcl \
	  > $(MACRO_IR_DIR)/macro_ir.log 2>&1 || status=$$?; \
	echo "layout: $(MACRO_IR_LAYOUT)"; \
	grep -h -A3 '^net ' $(MACRO_IR_DIR)/macro_ir.log || tail -n 5 $(MACRO_IR_DIR)/macro_ir.log; \
	grep -h '^MACRO IR' $(MACRO_IR_DIR)/macro_ir.log || echo "MACRO IR FAIL: the analysis did not finish"; \
	grep -q '^MACRO IR PASS' $(MACRO_IR_DIR)/macro_ir.log || [ $$status -ne 0 ] || status=1; \
	exit $$status
