# hacc_top place and route settings
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/top

export DESIGN_NAME = hacc_top
export DESIGN_NICKNAME = hacc_top
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# design inputs
export SDC_FILE = $(TOP_ROOT)/constraints/hacc_top.sdc
READOUT_VIEWS = $(TOP_ROOT)/views/zone_readout
SLICE_LEF ?= $(TOP_ROOT)/build/hacc_slice/views/hacc_slice.lef
SLICE_LIB_SLOW ?= $(TOP_ROOT)/build/hacc_slice/views/hacc_slice_ss.lib
export ADDITIONAL_LEFS = $(READOUT_VIEWS)/zone_readout.lef $(SLICE_LEF)
export ADDITIONAL_LIBS = $(READOUT_VIEWS)/zone_readout_ss.lib $(SLICE_LIB_SLOW)

# floorplan
# Width: two slice columns of 105.354 um, the 80 um spine and about 5 um at each side,
# rounded to 300.544 so that the readout macro's origin, centred on the spine, lands on
# the 0.576 um pitch common to M3, M5 and M7.
# Height: four slice rows of 216 um with three 10 um channels (894), the macro (40), its
# 8 um keep-out, a 12 um landing strip, a 33 um south strip and the 1.08 um core margin,
# 988.2 um in all (3,660 rows of 0.27 um).
export DIE_AREA = 0 0 300.544 988.2
export CORE_AREA = 1.08 1.08 299.464 987.12
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(TOP_FLOW)/keep_out_taps.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/quiet_supply.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0
export SKIP_REPORT_METRICS = 1
