# mtu_tile in OpenROAD-flow-scripts on ASAP7

MTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MTU_TILE_FLOW := $(MTU_ROOT)/flow/mtu_tile

export DESIGN_NAME = mtu_tile
export DESIGN_NICKNAME = mtu_tile
export PLATFORM = asap7

export WORK_HOME ?= $(MTU_ROOT)/build/mtu_tile
export NUM_CORES = 4

# Sources and constraints
# The RTL file list is the one in the design's description for sign-off.
export VERILOG_FILES = $(addprefix $(MTU_ROOT)/,$(shell python3 -c "import json; print(*json.load(open('$(MTU_ROOT)/designs/mtu_tile.json'))['files'])"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(MTU_TILE_FLOW)/mtu_tile_flow.sdc
export MTU_SDC_FILE = $(SDC_FILE)

# Corners
# The platform synthesizes at its fast corner unless told otherwise.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
# The first Vt named gives the flops and clock buffers, and SLVT must stay at
# 28% of the cells or less. The stock adder map and the ABC pass inside synth
# are left out, for faster compare and count logic.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Floorplan
-include $(WORK_HOME)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan/floorplan.tcl
export POST_FLOORPLAN_TCL = $(MTU_TILE_FLOW)/post_floorplan.tcl
export PDN_TCL = $(MTU_TILE_FLOW)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(MTU_TILE_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(MTU_TILE_FLOW)/post_detail_place.tcl

# Clock tree
# Timing repair runs in the hook, once the port budgets have been read again
# against the built tree. The hold margin covers the few ps by which hold
# inside a block reads worse in the top's flat timing.
export PRE_CTS_TCL = $(MTU_TILE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MTU_ROOT)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Routing
export MAX_ROUTING_LAYER = M6
