# Own checks of the top: flat timing across both levels, and the readout macro's IR drop
# at its own power. Included by the Makefile after flow/top/top.mk.

TOP_CHECKS := build/checks2

# Both checks pin their thread count, so that their figures repeat whatever the caller's.
TOP_CHECK_THREADS := 4

# Flat timing: the top's final netlist, with the slice's final netlist linked in for
# every copy

# speed grade in MHz, which picks the top's SDCs; each grade has its own folder
FLAT_GRADE ?= 1125
FLAT_DIR := $(TOP_CHECKS)/flat_timing$(if $(filter-out 1125,$(FLAT_GRADE)),_$(FLAT_GRADE))
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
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
	  FLAT_BLOCK_LIBS="$(SLICE_RELEASE_VIEWS)/hacc_slice_ss.lib $(READOUT)/zone_readout_ss.lib" \
	  $(PNR_SCRIPT) scripts/flat_timing/top_parasitics.tcl > $(FLAT_DIR)/top/parasitics.log 2>&1 \
	  || { tail -n 5 $(FLAT_DIR)/top/parasitics.log; echo "FLAT TIMING FAIL: no netlist or parasitics"; exit 1; }
	grep -h '^parasitics of' $(FLAT_DIR)/top/parasitics.log
endif
	FLOW_HOME=$(FLOW_HOME) python3 scripts/flat_timing/flat_timing.py --session "$(PNR_SCRIPT)" \
	  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	  --slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef $(FLAT_SLICE_SPEF) \
	  --readout-views $(READOUT) --period-scale $(FLAT_PERIOD_SCALE) --grade $(FLAT_GRADE) --out $(FLAT_DIR) \
	  | tee $(FLAT_DIR)/flat_timing.log

# Readout macro IR: each supply net on its own, with the macro drawing its own power from
# that net. VSS returns the current of both supplies. It runs in OpenROAD on the routed
# DEF, whose grid analysis draws the macro's current as sign-off's does (about 8 minutes
# a net).

MACRO_IR_DIR := $(TOP_CHECKS)/macro_ir
MACRO_IR_LAYOUT ?= $(TOP_DEF)/final.def
MACRO_IR_MW ?= VDD=40 VDDA=15 VSS=55
MACRO_IR_LIMIT_PCT ?= 2.0

# the slices at the power that the early IR run gives them
MACRO_IR_BLOCK_MW ?= $(filter-out zone_readout=%,$(TOP_IR_MW))

.PHONY: macro-ir
macro-ir: override THREADS := $(TOP_CHECK_THREADS)
macro-ir:
	mkdir -p $(MACRO_IR_DIR)
	for input in $(MACRO_IR_LAYOUT) $(TOP_BUMPS)/sources.tcl; do \
	  test -f $$input || { echo "MACRO IR FAIL: no $$input"; exit 1; }; \
	done
	status=0; \
	FLOW_HOME=$(FLOW_HOME) IR_LAYOUT=$(MACRO_IR_LAYOUT) IR_SOURCES=$(TOP_BUMPS)/sources.tcl \
	  IR_SDC=constraints/hacc_top.sdc IR_OUT=$(MACRO_IR_DIR) \
	  IR_LEFS="$(TOP_IMAGE_LEFS) $(ASAP7)/lef/fakeram_256x128.lef" \
	  IR_BLOCK_LIBS="$(SLICE_RELEASE_VIEWS)/hacc_slice_tt.lib $(READOUT)/zone_readout_tt.lib" \
	  IR_BLOCK_MW="$(MACRO_IR_BLOCK_MW)" IR_MACRO_MW="$(MACRO_IR_MW)" IR_LIMIT_PCT=$(MACRO_IR_LIMIT_PCT) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/macro_ir/macro_ir.tcl \
	  > $(MACRO_IR_DIR)/macro_ir.log 2>&1 || status=$$?; \
	echo "layout: $(MACRO_IR_LAYOUT)"; \
	grep -h -A3 '^net ' $(MACRO_IR_DIR)/macro_ir.log || tail -n 5 $(MACRO_IR_DIR)/macro_ir.log; \
	grep -h '^MACRO IR' $(MACRO_IR_DIR)/macro_ir.log || echo "MACRO IR FAIL: the analysis did not finish"; \
	grep -q '^MACRO IR PASS' $(MACRO_IR_DIR)/macro_ir.log || [ $$status -ne 0 ] || status=1; \
	exit $$status
