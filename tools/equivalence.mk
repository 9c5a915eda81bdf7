# Equivalence of the placed slice with its RTL

FLOW_HOME ?= /opt/orfs/flow

EQUIV_DIR := build/eqcheck
EQUIV_THREADS := 8
EQUIV_RTL := $(SLICE_RTL)

# The slice flow's results. The stages of its synthesis guide the proof.
EQUIV_SLICE_SYNTH := build/hacc_slice/synth/hacc_slice.v
EQUIV_SLICE_STAGES := build/hacc_slice/synth/reports/stages
EQUIV_SLICE_PLACE := build/hacc_slice/flow/results/asap7/hacc_slice/base/3_place.odb

# SS views of every flavour the layout may place, the SRAM view last
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQUIV_LIB_DIR)/fakeram_256x128.lib

.PHONY: slice-equivalence
slice-equivalence: $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/hacc_slice.v \
  $(EQUIV_DIR)/in/stages/ladder.txt
	cd "$$(realpath $(EQUIV_DIR))" || exit 1; \
	rm -f run.log report.json difference.vcd; \
	status=0; \
	$(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h Verdict run.log || tail -n 5 run.log; \
	exit $$status

# The checker refuses inputs reached through a link or lying in its own folder,
# so every input is copied into in/ below the real build folder.

# reference, without the scan outputs that only the layout drives
$(EQUIV_DIR)/in/ref.v: $(EQUIV_RTL) tools/equivalence.mk
	mkdir -p $(@D)
	$(SYNTH_EXE) ref --top hacc_slice $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/ref_findings.txt -o $@ $(EQUIV_RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1

# placed netlist, then a copy without the scan outputs
$(EQUIV_DIR)/place/hacc_slice.v: $(EQUIV_SLICE_PLACE) tools/eqcheck/write_netlist.tcl
	mkdir -p $(@D)
	LAYOUT_IN=$< NETLIST_OUT=$@ \
	  $(PNR_EXE) -no_init -no_splash -threads $(EQUIV_THREADS) -exit tools/eqcheck/write_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1

$(EQUIV_DIR)/in/hacc_slice.v: $(EQUIV_DIR)/place/hacc_slice.v tools/eqcheck/remove_ports.py
	mkdir -p $(@D)
	python3 tools/eqcheck/remove_ports.py --top hacc_slice --port scan_out $< $@

$(EQUIV_DIR)/in/stages/ladder.txt: $(EQUIV_SLICE_SYNTH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -R $(EQUIV_SLICE_STAGES)/. $(@D)/

$(EQUIV_DIR)/job.yaml: tools/eqcheck/hacc_slice.yaml tools/equivalence.mk
	mkdir -p $(@D)
	sed -e "s|@LIBERTY@|$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" $< > $@
