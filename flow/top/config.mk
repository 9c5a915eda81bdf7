# hacc_top place and route settings
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/top

export DESIGN_NAME = hacc_top
export DESIGN_NICKNAME = hacc_top
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# design inputs
export SDC_FILE = $(TOP_ROOT)/constraints/hacc_top_1200.sdc
READOUT_VIEWS = $(TOP_ROOT)/views/zone_readout
SLICE_LEF ?= $(TOP_ROOT)/build/hacc_slice/views/hacc_slice.lef
SLICE_LIB_SLOW ?= $(TOP_ROOT)/build/hacc_slice/views/hacc_slice_ss_budget.lib
SLICE_LIB_FAST ?= $(TOP_ROOT)/build/hacc_slice/views/hacc_slice_ff_budget.lib
SLICE_GDS ?= $(TOP_ROOT)/build/hacc_slice/hacc_slice.gds
export ADDITIONAL_LEFS = $(READOUT_VIEWS)/zone_readout.lef $(SLICE_LEF)
export ADDITIONAL_LIBS = $(READOUT_VIEWS)/zone_readout_ss.lib $(SLICE_LIB_SLOW)

# Setup is repaired at SS and hold at FF, each with its own block views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(READOUT_VIEWS)/zone_readout_ss.lib $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(READOUT_VIEWS)/zone_readout_ff.lib $(SLICE_LIB_FAST)

# floorplan
# Width: two slice columns of 105.354 um, the 80 um spine and about 5 um at each side,
# rounded to 300.544 so that the readout macro's origin, centred on the spine, lands on
# the 0.576 um pitch common to M3, M5 and M7.
# Height: four slice rows of 216 um with three 10 um channels (894), the macro (40), its
# 8 um keep-out, a 12 um landing strip, a 33 um south strip and the 1.08 um core margin,
# 988.2 um in all (3,660 rows of 0.27 um).
export DIE_AREA = 0 0 300.544 988.2
export CORE_AREA = 1.08 1.08 299.464 987.12
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/tools/top_noise_cures.tcl
# scan flops swapped in before the placement groups are made, so that the groups take them
export PRE_MACRO_PLACE_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/place_groups.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(TOP_FLOW)/keep_out_taps.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/quiet_supply.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# the same ranges for the hooks of stages that do not see the variables above
export TOP_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TOP_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Placement groups by flat instance name, as Tcl glob patterns: the north group under the
# readout macro, the mid-spine stages between slice rows 1 and 2, the south group in the
# strip under the slices. T2's cells of one lane (LANE stands for its index), and the
# depth FIFO's cells of one record bit (a regular expression that captures the bit), are
# placed by lane. The record spine joins the mid-spine stages: left free, one lane's
# registers spread 300 um up the spine, and the tree of its clock gate reached 373 ps of
# slew. Of the core reset's synchronizer (u_mid_reset) only the first stage is placed
# mid-spine, 450 um from the rst_n pin, which gives the pin's path its hold in scan shift.
# The rest is left out: its buffer tree reaches every group, and in the mid-spine region
# it ran down and up the spine twice.
export TOP_NORTH_CELLS = u_north_*
export TOP_MID_CELLS = u_mid_control.* u_mid_spine.* u_record_spine.* u_mid_reset.u_sync.first_stage*
export TOP_SOUTH_CELLS = u_south_*
export TOP_STAGE_LANE_CELLS = u_mid_spine.g_lane\[LANE\].*
export TOP_FIFO_BIT_CELLS = u_south_fifo\.(?:g_store\[\d+\]\.word|depth_data)\[(\d+)\]\$$_DFF_P_

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/release_groups.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

# Spare cell groups go in before detailed placement, on a 26.5 um grid along the spine and
# in the south strip. They keep 13 um from the slices and the readout macro's keep-out, which
# also keeps them out of the 12 um landing strip, because a group there sat among the cells
# of the worst setup path, from the macro with a third of a period.
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/spare_cells.tcl
export SPARE_PITCH = 26.5
export SPARE_CLEARANCE = 13
export SPARE_FLOP = 1
export SPARE_CLOCK = clk

# clock tree; repair runs in the hook once the SDC is read again with the tree in place
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW)/cts_prepare.tcl
export TOP_CTS_OPTIONS = $(TOP_ROOT)/tools/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl
export TOP_FUNC_SDC = $(TOP_ROOT)/constraints/hacc_top_1200.sdc

# The slices' mean register arrival behind their clock pin at SS, in ps, as the slice's
# own views report it with 25 ps of slew at the clock pin. top.mk reads it from the file that
# the session writing the slow view leaves beside it, since it moves with every slice layout.
export TOP_SLICE_INSERTION

# Setup repair aims 45 ps past zero. The top's worst paths are the shift and depth_ready
# ports into the south group, timed from the mean clock arrival, and they read a few ps
# worse in sign-off than here; R014's sign-off had 39 ps on them.
export SETUP_SLACK_MARGIN = 45

# Hold repair aims 10 ps past zero at the slice pins and everywhere else, since the
# slices' views read hold a few ps better than flat timing does.
export HOLD_SLACK_MARGIN = 10

# Slew repair aims 5% under the Liberty limit of 320 ps, because sign-off's extraction read one
# repeater input at 324 ps where the router's read it under the limit (R030).
export SLEW_MARGIN = 5

# routing; the global router may take 100 rounds, in place of the flow's 30, on the last
# overflowing edges
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/detail_route.tcl
# Nets over the slew or capacitance limit after routing get buffers, and endpoints below
# the hold margin get delay, and are routed again. The route stage clears the flow's own
# HOLD_SLACK_MARGIN, so the ECO's margin has a name of its own.
# The ECO's margin is 27 ps, above the tree's 10 ps, and each endpoint below it gets one BUFx2
# (see the slice). The router's extraction serves both corners: at 13 ps it read 13.0 ps of hold
# after the ECO and sign-off's 11.5 ps on scan hops of the depth FIFO, and at 15 ps sign-off
# read 8.5 ps at depth_ready (R026). At 22 ps it read 21.6 ps where sign-off read 15.2 ps on
# the FIFO's scan hops behind their gated clocks (R034), so the margin covers that gap.
export POST_DETAIL_ROUTE_TCL = $(TOP_ROOT)/flow/route_eco.tcl
export ROUTE_ECO_HOLD_MARGIN = 27
export ROUTE_ECO_HOLD_CELL = BUFx2_ASAP7_75t_L
export ROUTE_ECO_ROUNDS = 3
# The readout macro's request pins keep about 75 ps of setup, under the ECO's usual 100 ps
# guard, and sign-off read their hold at 1.3 ps (R027), so the top's guard is lower. At 40 ps
# two rounds put 39 ps of delay on depth_ready's way to the FIFO's write pointer, which flat
# timing then read at -1.3 ps (R029); at 60 ps an endpoint keeps about 40 ps after one round.
# At 60 ps depth_ready's path to one FIFO count register kept 63.7 ps of setup but only 15.7 ps
# of hold in sign-off (R034), so 50 ps lets it take one delay cell.
export ROUTE_ECO_SETUP_GUARD = 50

# final layout: slice layouts merged into the GDS. The readout macro has no layout, and
# the slices' SRAMs are the kit's empty fakeram cells.
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = zone_readout|fakeram.*
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
