# Own checks that run the simulator: X check after reset, slice bench, scan shift of a placed level

FLOW_HOME ?= /opt/orfs/flow
CHECKS_KIT := $(FLOW_HOME)/platforms/asap7
CHECKS_DIR := build/checks
CHECKS_THREADS := 4
CHECKS_SEED ?= 1

# X check after reset

XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
XCHECK_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
XCHECK_FILES = $(XCHECK_RTL) tb/fakeram_256x128.sv tb/ICGx1_ASAP7_75t_L.sv \
  scripts/xcheck/zone_readout.sv scripts/xcheck/hacc_xcheck_tb.sv
XCHECK_ARGS ?=

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	status=0; \
	$(SIM_EXE) sim -f $(XCHECK_DIR)/files.f --top hacc_xcheck_tb --seed $(CHECKS_SEED) \
	  --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --timescale 1ps/1fs \
	  $(XCHECK_ARGS) > $(XCHECK_DIR)/xcheck.log 2>&1 || status=$$?; \
	grep -h '^XCHECK' $(XCHECK_DIR)/xcheck.log || tail -n 20 $(XCHECK_DIR)/xcheck.log; \
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || [ $$status -ne 0 ] || status=1; \
	exit $$status

# Slice bench, with the burst settings drawn per beat

SLICE_BENCH_DIR ?= $(CHECKS_DIR)/slice_bench
SLICE_BENCH_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_BENCH_FILES = tb/hacc_tb_pkg.sv $(SLICE_BENCH_RTL) tb/fakeram_256x128.sv tb/ICGx1_ASAP7_75t_L.sv \
  tb/hacc_slice_tb.sv
SLICE_BENCH_ARGS ?=

.PHONY: slice-bench
slice-bench:
	mkdir -p $(SLICE_BENCH_DIR)
	printf '%s\n' $(SLICE_BENCH_FILES) > $(SLICE_BENCH_DIR)/files.f
	status=0; \
	$(SIM_EXE) sim -f $(SLICE_BENCH_DIR)/files.f --top hacc_slice_tb --seed $(CHECKS_SEED) +seed=$(CHECKS_SEED) \
	  --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --timescale 1ns/1ps \
	  $(SLICE_BENCH_ARGS) > $(SLICE_BENCH_DIR)/slice_bench.log 2>&1 || status=$$?; \
	grep -h '^SLICE BENCH' $(SLICE_BENCH_DIR)/slice_bench.log || tail -n 20 $(SLICE_BENCH_DIR)/slice_bench.log; \
	grep -q '^SLICE BENCH PASS' $(SLICE_BENCH_DIR)/slice_bench.log || [ $$status -ne 0 ] || status=1; \
	exit $$status

# Scan shift of a placed level (LEVEL, the slice by default). The netlist is
# written afresh from the placed layout unless SCAN_NETLIST names one. For the
# top, SCAN_MORE_NETLISTS and SCAN_MORE_MODELS bring in the blocks inside it.

SCAN_LEVEL := $(if $(LEVEL),$(LEVEL),hacc_slice)
SCAN_DIR ?= $(CHECKS_DIR)/scan_shift/$(SCAN_LEVEL)
SCAN_LAYOUT ?= build/$(SCAN_LEVEL)/flow/results/asap7/$(SCAN_LEVEL)/base/3_place.odb
ifeq ($(origin SCAN_NETLIST),undefined)
SCAN_NETLIST := $(SCAN_DIR)/placed.v
SCAN_FROM_LAYOUT := 1
endif
SCAN_MORE_NETLISTS ?=
SCAN_MORE_MODELS ?=
SCAN_MORE_LEFS ?=

# The kit models only its RVT cells. The simulation copy of the netlist maps
# the other flavours onto them.
SCAN_MODELS := $(foreach group,INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 \
  OA_RVT_TT_201020 SEQ_RVT_TT_220101,$(CHECKS_KIT)/verilog/stdcell/asap7sc7p5t_$(group).v) \
  $(CHECKS_KIT)/verilog/stdcell/empty.v tb/fakeram_256x128.sv $(SCAN_MORE_MODELS)
SCAN_LEFS := $(foreach vt,L R SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECKS_KIT)/lef/fakeram_256x128.lef $(SCAN_MORE_LEFS)

.PHONY: scan-shift
scan-shift:
	mkdir -p $(SCAN_DIR)
ifdef SCAN_FROM_LAYOUT
	test -f $(SCAN_LAYOUT) || { echo "SCAN SHIFT FAIL: no placed layout $(SCAN_LAYOUT)"; exit 1; }
	LAYOUT_IN=$(SCAN_LAYOUT) NETLIST_OUT=$(SCAN_NETLIST) \
	  $(PNR_EXE) -no_init -no_splash -threads $(CHECKS_THREADS) -exit tools/eqcheck/write_netlist.tcl \
	  > $(SCAN_DIR)/write_netlist.log 2>&1
endif
	trace=0; \
	python3 scripts/scan_shift/scan_chains.py --level $(SCAN_LEVEL) --out $(SCAN_DIR) \
	  $(addprefix --netlist ,$(SCAN_NETLIST) $(SCAN_MORE_NETLISTS)) $(addprefix --lef ,$(SCAN_LEFS)) \
	  $(addprefix --model ,$(SCAN_MODELS)) > $(SCAN_DIR)/trace.log 2>&1 || trace=$$?; \
	cat $(SCAN_DIR)/trace.log; \
	[ $$trace -le 1 ] || exit $$trace; \
	printf '%s\n' $(SCAN_MODELS) $(SCAN_DIR)/netlist.v $(SCAN_DIR)/scan_shift_dut.sv \
	  scripts/scan_shift/scan_shift_tb.sv > $(SCAN_DIR)/files.f; \
	shift=0; \
	$(SIM_EXE) sim -f $(SCAN_DIR)/files.f +incdir+$(SCAN_DIR) --top scan_shift_tb --seed $(CHECKS_SEED) \
	  -nospecify --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --timescale 1ps/1ps \
	  > $(SCAN_DIR)/shift.log 2>&1 || shift=$$?; \
	grep -h '^SCAN SHIFT' $(SCAN_DIR)/shift.log || tail -n 20 $(SCAN_DIR)/shift.log; \
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log || [ $$shift -ne 0 ] || shift=1; \
	[ $$trace -eq 0 ] && [ $$shift -eq 0 ]
