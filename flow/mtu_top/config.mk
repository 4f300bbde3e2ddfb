# mtu_top in OpenROAD-flow-scripts on ASAP7

MTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MTU_TOP_FLOW := $(MTU_ROOT)/flow/mtu_top

export DESIGN_NAME = mtu_top
export DESIGN_NICKNAME = mtu_top
export PLATFORM = asap7

export WORK_HOME ?= $(MTU_ROOT)/build/mtu_top
export NUM_CORES = 4

# Sources and constraints
# The tile and the SRAM come from their Liberty views, which synthesis reads
# ahead of the RTL. The tile's own top is left out, because slang would
# otherwise pass its LEAVES parameter to the Liberty cell.
export VERILOG_FILES = $(filter-out %/mtu_tile.sv,$(sort $(wildcard $(MTU_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = mtu_tile fakeregfile_128x64
export SYNTH_CANONICALIZE_TCL = $(MTU_TOP_FLOW)/synth_canonicalize.tcl
export SDC_FILE = $(MTU_ROOT)/constraints/mtu_top_func.sdc
export MTU_SDC_FILE = $(SDC_FILE)

# Macros
# The tile's views are its abstract, written from its placed database into
# the top's own work area, one corner per session.
export MTU_TILE_VIEWS ?= $(WORK_HOME)/tile_abstract
MTU_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MTU_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MTU_SRAM_LEF) $(MTU_TILE_VIEWS)/mtu_tile.lef
export ADDITIONAL_LIBS = $(MTU_SRAM_LIB) $(MTU_TILE_VIEWS)/mtu_tile_slow.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Corners
# Synthesis maps at the slow corner. The SRAM has one typical view, which
# serves both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MTU_SRAM_LIB) $(MTU_TILE_VIEWS)/mtu_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MTU_SRAM_LIB) $(MTU_TILE_VIEWS)/mtu_tile_fast.lib

# Synthesis
# The stock adder map (FAx1, HAxp5) is slow on ASAP7, so ABC's speed script
# maps the adders as well, over three Vts. LVT comes first and gives the
# flops and clock buffers. The hierarchy is kept for the unit names and
# flattened before the database, in the top's flow.mk.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
-include $(WORK_HOME)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan/floorplan.tcl
export POST_FLOORPLAN_TCL = $(MTU_TOP_FLOW)/post_floorplan.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export POST_TAPCELL_TCL = $(MTU_TOP_FLOW)/post_tapcell.tcl
export MTU_CLOCK_ENTRY = $(WORK_HOME)/floorplan/clock_entry.tcl
export PDN_TCL = $(MTU_TOP_FLOW)/pdn.tcl

# Scan
export SCAN_CHAINS = 32
export SCAN_CLOCK_PORTS = scan_clk0 scan_clk1 scan_clk2 scan_clk3
export SCAN_CLOCK_NAMES = shift_clk0 shift_clk1 shift_clk2 shift_clk3
export SCAN_CLOCK_PHASES = 0 1.25 2.5 3.75
export SCAN_FUNCTIONAL_CLOCK_PORTS = core_clk fabric_clk
export SCAN_RESET_SYNC_FLOPS = 4
# rd_req_valid, rd_ret_ready and wr_valid of each channel, and ahb_hreadyout,
# whose flops the synchronized resets clear asynchronously
export SCAN_PORT_RESET_FLOPS = 13
export SCAN_BLOCK_MASTER = mtu_tile
export SCAN_BLOCK_CHAINS = $(MTU_TILE_VIEWS)/scan_chains.txt

# Placement
# The chains and the test control trees are built on a first placement, in
# the stage that places cells without pins. Timing-driven placement comes
# through GLOBAL_PLACEMENT_ARGS, because GPL_TIMING_DRIVEN would first
# remove every buffer, those trees' included.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MTU_TOP_FLOW)/post_global_place_skip_io.tcl
export PRE_RESIZE_TCL = $(MTU_TOP_FLOW)/pre_resize.tcl
export GPL_TIMING_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -timing_driven

# A repeater over the middle of a tile is 37 um from the nearest row, beyond
# the legalizer's default reach of 100 rows.
export PRE_DETAIL_PLACE_TCL = $(MTU_TOP_FLOW)/pre_detail_place.tcl
export DETAIL_PLACEMENT_ARGS = -max_displacement {27 54}
export MTU_DETAIL_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)
export POST_DETAIL_PLACE_TCL = $(MTU_TOP_FLOW)/post_detail_place.tcl

# Clock tree
# The tree is built for the registers and clock gates alone, and the hook
# after it hangs the macros on, balances the branches and repairs timing
# against the flow's own constraints, which time the shift paths too.
export PRE_CTS_TCL = $(MTU_TOP_FLOW)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MTU_TOP_FLOW)/post_cts.tcl
export MTU_FLOW_SDC = $(MTU_TOP_FLOW)/mtu_top_flow.sdc
export HOLD_SLACK_MARGIN = 10

# Hold repair in shift and capture
# Those sessions cannot see functional setup, so they keep off the nets
# within MTU_PROTECT_MARGIN ps of it and use no delay cell above HB1xp67
# (about 30 ps at SS). In R5, with 25 ps and every delay cell free, they put
# HB4xp67 cells of 96 to 126 ps on functional paths, and functional setup
# started global route at -355.2 ps.
export MTU_PROTECT_MARGIN = 60
export MTU_TEST_DONT_USE = HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock nets route on M5 to M7. On the platform's M4 to M7, group 0's port
# registers came 123.6 ps after the other groups' on global-route parasitics
# (run R1), and 86.0 ps with M5 to M7 in a global-route trial of the same tree.
export MIN_CLK_ROUTING_LAYER = M5

# The repair on the global routes runs in the hook, with its setup part
# bounded as after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(MTU_TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MTU_TOP_FLOW)/post_global_route.tcl

# Final
# The tile's GDS comes with its final views.
export ADDITIONAL_GDS = $(MTU_TILE_VIEWS)/mtu_tile.gds

# Reports
# The stock metrics take minutes a stage at this size, and report_checks
# from an input can fail to end where an input (test_mode at the group
# muxes) selects the clock ahead of the ports' reference pins. The stage
# hooks report timing and the clock groups instead.
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(MTU_TOP_FLOW)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(MTU_TOP_FLOW)/post_final_report.tcl
