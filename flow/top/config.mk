export DESIGN_NAME = mhv_top
export PLATFORM = asap7

export TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# sources, in the order of the design file
# The tile's RTL stays out: slang hands a black-boxed module all its parameters, localparams
# included, which the tile's Liberty cell lacks, so the tile is taken from its Liberty view alone.
TOP_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/mhv_top.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(filter-out rtl/tile/%,$(TOP_SOURCES)))
# The flow reads its own constraints, which leave scan_en free (see the file). The flow
# unsets SDC_FILE before the clock tree hook, so the path is kept under a second name.
export SDC_FILE = $(TOP_FLOW_DIR)/mhv_top.flow.sdc
export TOP_FLOW_SDC = $(SDC_FILE)

# hardened tile, one view per corner from its latest built stage, and its GDS for the final merge
TILE_VIEWS ?= $(PROJECT_DIR)/build/mhv_tile/views
TILE_LEF ?= $(PROJECT_DIR)/build/mhv_tile/results/asap7/mhv_tile/base/mhv_tile.lef
export TILE_SLOW_LIB ?= $(TILE_VIEWS)/mhv_tile_SS.lib
export TILE_FAST_LIB ?= $(TILE_VIEWS)/mhv_tile_FF.lib
export TILE_TYPICAL_LIB ?= $(TILE_VIEWS)/mhv_tile_TT.lib
TILE_GDS ?= $(PROJECT_DIR)/build/mhv_tile/results/asap7/mhv_tile/base/6_final.gds

# cache and reorder SRAMs from the platform, which ship a single view
RAM_CELLS = fakeram7_64x256 fakeram_256x128 fakeregfile_64x64
RAM_LEFS = $(foreach cell,$(RAM_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
RAM_LIBS = $(foreach cell,$(RAM_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)

export ADDITIONAL_LEFS = $(TILE_LEF) $(RAM_LEFS)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB) $(RAM_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(RAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(RAM_LIBS)
# read only for the typical timing view of the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_TYPICAL_LIB) $(RAM_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
# A band of 95.6 um (the 4:1 outline around the tiles) overflowed in global routing at the
# SRAM group by 134,000 to 187,000 before iterations and never converged; a channel of
# 22 um beside the vertex SRAMs (band 110.2 um, die widened by 58 um) routed with no
# overflow (runs/top_route_3.rst). Build 17 routed at 22 um, but 64 of the 80 nets with slew misses left the
# band round the vertex SRAMs, and build 18 (22 um) still had 206 overflow on M6 and M7 after the first route's 30
# iterations. At 32 um (band 120.15 um, die 1119.96 x 279.99 um, build 19) the first route ended without overflow
# in 4 minutes, and the last one at setup -138.7 ps against build 17's -364.9 ps (runs/top_route_6.rst).
TOP_BAND_CHANNEL ?= 32
export TOP_BAND_CHANNEL
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/channels.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/parasitics.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/anchors.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M7
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_reorder.tcl
export PLACE_DENSITY = 0.45

# The band is about 5% full, so inflating cells does not lower the congestion estimate. In two
# runs the routability mode took about 3,800 extra iterations and ended above its target.
export GPL_ROUTABILITY_DRIVEN = 0

# One timing-driven pass at 25% overflow, where the placement has settled. Each pass runs a
# full repair of the lane buses, about ten minutes here, and the stock two passes took over
# half an hour of global placement.
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow 25

# The stage reports time every path group at both corners, several minutes a stage at this
# size. The run records take their figures from the sign-off command and own reports instead.
export SKIP_REPORT_METRICS = 1

# clock tree
# The trunk and H-tree are placed by script and the tree builder adds only the local trees.
# Timing is repaired once the SDC is read again on the built tree.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
# no two trunk or H-tree buffers within this many um on the same row or on rows that share its rails
export TOP_TREE_BUFFER_PAD ?= 2.0
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# global route
# The trunk, the H-tree and the tree builder's nets above the leaves are routed on M6 and M7. The
# platform's range starts at M4, where global routing put most of the trunk and H-tree wires (on
# build 4): with their resistance there, gated and ungated registers were 300 ps apart at FF, and
# hold repair at global route started at -152.7 ps.
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_pre.tcl
# The repair after global routing took 42 minutes of repair_design, then left the worst
# slack at -248.6 ps through 1,100 iterations of repair_timing and stopped with GRT-0229
# (an edge usage of 65535) in its incremental route, so the routed top is repaired by ECO.
export SKIP_INCREMENTAL_REPAIR = 1
# global_route_post.tcl runs the same repairs after the first global route, legalizes, and
# routes the whole design again, without the incremental route.
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_post.tcl
export TOP_GRT_SETUP_PASSES ?= 5
# hold margin of the repair at global route, in ps
# The route's estimate (global_route_pre.tcl) put register groups 28 to 75 ps late at FF on build
# 8g, so it can misjudge the skew between two groups by up to 47 ps. The tree's own repair keeps
# 10 ps: at 25 it reached the resizer's buffer limit (RSZ-0060, 10,955 hold buffers on build 10).
export TOP_GRT_HOLD_MARGIN ?= 25
# setup margin of the repair at global route, in ps (see the hook)
export TOP_GRT_SETUP_MARGIN ?= 50
# Slew and capacitance are repaired with a margin, in percent of the limits: build 7r's repair
# at global route met them on its estimate and its new route left 263 slew misses, 308 at
# sign-off (runs/top_final_2.rst).
export SLEW_MARGIN ?= 20
export CAP_MARGIN ?= 10
# Repair at global route, in rounds of repair and a new global route (see the hook).
# One round: on build 14 the second round's repairs (427 slew and 1,259 hold buffers) took the last
# route to 152 overflow over the vertex SRAMs, and build 12's to 197; with the first round's repairs
# alone, build 14r1's last route ended without overflow (runs/top_final_7.rst).
export TOP_GRT_REPAIR ?= 1
export TOP_GRT_ROUNDS ?= 1
# The rounds keep the clock nets on the placement estimate (see the hook): on build 16 the first
# route's estimate spread the cache registers' clocks over 121 ps (10th to 90th percentile, SS)
# against 33 ps on the placement estimate, and its hold repair added about 10,000 buffers.
export TOP_GRT_CLOCK_FROM_PLACEMENT ?= 1
# share of nets, by slack, that the last route keeps on low-resistance layers (global_route_final.tcl)
export TOP_GRT_CRITICAL_NETS ?= 10
# layer adjustment of M5 to M7 in the last route
# Build 10's last route overflowed by one track on about 150 gcell edges on M6 and M7 over the
# SRAMs beside the middle gap. With every track given to the router (0.0) it ended without
# overflow, and the detailed route then stood at 12,735 violations after five passes, 3,504 of
# them M6 shorts, against 303 on build 8b. At 0.10 (the platform's own figure is 0.25)
# the last route keeps that congestion visible.
export TOP_GRT_FINAL_UPPER_ADJUSTMENT ?= 0.10

# detailed route: passes capped at 16 (the router's default is 64)
# On build 14r1 the router's passes took 5 to 26 minutes each at 12 threads; violations fell from
# 33,782 after the first pass to 272 after the 16th, and stood at 112 from the 23rd pass on (3.6
# hours). What is left after the last pass is counted by sign-off's drc check and listed.
export DETAILED_ROUTE_END_ITERATION ?= 16

# routed ECO, in the detailed route's session (detail_route_post.tcl)
# The routed top is extracted and repaired only if slew, capacitance, setup or hold misses, and
# the changed nets are routed again. Setup repair is capped at a few passes, as at global route.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/detail_route_post.tcl
export TOP_ECO ?= 1
export TOP_ECO_SETUP_MARGIN = 5
export TOP_ECO_HOLD_MARGIN = 5
export TOP_ECO_SETUP_PASSES ?= 5

# final
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*
