export DESIGN_NAME = mhv_tile
export PLATFORM = asap7

export TILE_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(TILE_FLOW_DIR)/../..)

# sources, in the order of the design file
TILE_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/mhv_tile.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(TILE_SOURCES))
# The flow reads its own constraints, which leave scan_en free (see the file). The flow
# unsets SDC_FILE after synthesis, so the later hooks take the path from TILE_SDC.
export TILE_SDC := $(TILE_FLOW_DIR)/mhv_tile.flow.sdc
export SDC_FILE = $(TILE_SDC)

# synthesis
# The stock adder map (FAx1, HAxp5) leaves the mantissa multipliers short of the period
# at the slow corner, so adders are left to ABC. LVT comes first because the first Vt
# gives the flops and clock buffers, and SLVT stays out to keep clear of its 32% bar.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# the micro-op ROM (64 x 71) and the seed table are case tables that yosys reads as
# read-only memories before it maps them to logic
export SYNTH_MEMORY_MAX_BITS = 8192

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# read only for the typical timing view, which sign-off's power and IR runs at the top use
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan
# 2,130 sites by 284 rows at 1.5:1, with a 1.08 um margin, sized for 54% of the routed cell area
# of the first outline (4,764 um2)
export DIE_AREA = 0 0 117.18 78.84
export CORE_AREA = 1.08 1.08 116.1 77.76
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/place_slices.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.62

# parasitic estimates, every stage
export LAYER_PARASITICS_FILE = $(TILE_FLOW_DIR)/set_rc.tcl

# clock tree
# The tree builder takes the 1,752 flops outside the scratch, with BUFx12f, which is faster
# than BUFx24 below about 90 fF, and clusters of up to 50 flops for two levels under its
# root. The 64 word gates get their own tree in POST_CTS_TCL (clock_gates.tcl). Timing
# repair waits for POST_CTS_TCL too, which reads the constraints again so that the port
# budgets count from the built tree.
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 50
export CTS_CLUSTER_DIAMETER = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl
export TILE_CLOCK_LEAF_BUFFER = BUFx12f_ASAP7_75t_L
export TILE_CLOCK_LEAF_SINKS = 30
# Splitting the buffers under the root as well (TILE_CLOCK_BRANCH_SINKS=10) took the routed tile from 115.5-152.2 ps
# to 118.2-140.8 ps from the pin to the flops at SS and its skew from 36.7 to 22.6 ps, on a trial copy whose ECO did
# not finish (runs/tile_final_5.rst). It stays off (0) until a tile built with it is signed off.
export TILE_CLOCK_BRANCH_SINKS ?= 0

# repair after the tree and at global route
# Hold fell by 6 ps from global route to the routed tile, and a second routing of one
# placement moved setup by 12 ps. The estimate also under-read the slew of the scan enable
# tree. Repair therefore keeps margins on all three.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 20

# Timing repair at global route took a buffer out of the scan enable tree (RSZ-0059), which
# left one BUFx6f driving 81 scan enable pins, 46 of them over the slew limit.
export SKIP_BUFFER_REMOVAL = 1

# routed ECO, between fill and the final report (tile-final in tile.mk)
# eco.tcl measures the routed and extracted tile and repairs it only if slew, capacitance,
# setup or hold misses. A repair routes the whole tile again on the kept placement.
# A full route moved hold by 11 ps at the scan inputs, so hold is repaired to 12 ps of margin.
export TILE_ECO_SETUP_MARGIN = 2
export TILE_ECO_HOLD_MARGIN = 12
