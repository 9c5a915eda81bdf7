# Layout settings of hacc_slice for OpenROAD-flow-scripts

SLICE_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(SLICE_DIR)/../..)

export DESIGN_NAME = hacc_slice
export DESIGN_NICKNAME = hacc_slice
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/hacc_slice/synth/hacc_slice.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/hacc_slice_func_1200.sdc

# libraries: LVT first, so flops, taps, ties and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SRAM views, referenced where the kit keeps them
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT_RATIO = 2
export SRAM_CHANNEL = 5.4
export PRE_FLOORPLAN_TCL = $(SLICE_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(SLICE_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1

# A row halo of half a channel leaves no rows in the SRAM pin channels.
export MACRO_ROWS_HALO_X = 2.7
export MACRO_ROWS_HALO_Y = 1

# power grid
export PDN_TCL = $(SLICE_DIR)/pdn.tcl

# routing layers, M1 for cell pins only; the top level owns M7 and above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62

# Spare cell groups go in before detailed placement, one at each point of an 18 um grid
# that lies 3 um or more from the SRAMs, which keeps them out of the pin channels too.
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/spare_cells.tcl
export SPARE_PITCH = 18
export SPARE_CLEARANCE = 3
export SPARE_FLOP = 1
# A zero test of ten inputs from x1 spares cost 60 to 110 ps a level in release 1.2's ECO,
# so each group holds a five-input OR and two-input gates at x2 drive in place of the OA21
# and the x1 NAND and NOR. Two neighbouring groups then build such a test in two levels.
export SPARE_MIX = tielo=TIELOx1_ASAP7_75t_L inv=INVx2_ASAP7_75t_L buf=BUFx2_ASAP7_75t_L \
  nand2=NAND2x2_ASAP7_75t_L nor2=NOR2x2_ASAP7_75t_L or5=OR5x2_ASAP7_75t_L ao21=AO21x1_ASAP7_75t_L \
  ao22=AO22x1_ASAP7_75t_L xor2=XOR2x1_ASAP7_75t_L
export SPARE_CLOCK = clk

# clock tree; repair runs in the hook once the SDC is read again with the tree in place
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(SLICE_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_DIR)/cts_repair.tcl
export SLICE_FUNC_SDC = $(PROJECT_ROOT)/constraints/hacc_slice_func_1200.sdc

# Hold repair aims 10 ps past zero, because hold inside a block reads a few ps
# worse in flat timing at the top than alone.
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(SLICE_DIR)/detail_route.tcl

# After routing, endpoints below 16 ps of hold get delay and nets over a limit get buffers,
# on the extracted wires, and only those nets are routed again. At the 10 ps margin of the
# tree's repair the routed slice kept 9.0 ps on its scan shift hops, which flat timing read
# as the worst hold of both levels; repairing them all to 13 ps before routing cost 18 ps of
# setup. The router's extraction serves both corners, and sign-off read the SRAM write enable's
# hold 2 to 3 ps under it at FF (R026), so the margin is 16 ps.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_eco.tcl
export ROUTE_ECO_HOLD_MARGIN = 16
export ROUTE_ECO_HOLD_CELL = BUFx2_ASAP7_75t_L
export ROUTE_ECO_ROUNDS = 3

# final report, timed at each corner on its own parasitics
export POST_FINAL_REPORT_TCL = $(SLICE_DIR)/final_report.tcl
