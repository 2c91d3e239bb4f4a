export DESIGN_NAME = twin_top
export PLATFORM = asap7

export TWIN_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
TILE_RESULTS = $(TWIN_TILE_WORK)/results/asap7/twin_tile/base

export VERILOG_FILES = $(TWIN_DIR)/twin_top.sv
export SDC_FILE = $(TWIN_DIR)/twin_top.func.sdc
export CORNER = WC

export ADDITIONAL_LEFS = $(TILE_RESULTS)/twin_tile.lef
export ADDITIONAL_LIBS = $(TILE_RESULTS)/twin_tile_typ.lib
export ADDITIONAL_GDS = $(TILE_RESULTS)/6_final.gds

export DIE_AREA = 0 0 54 32.4
export CORE_AREA = 1.08 1.08 52.92 31.32
export MACRO_PLACEMENT_TCL = $(TWIN_DIR)/twin_top_macros.tcl
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(TWIN_DIR)/twin_top_pdn.tcl
export PLACE_DENSITY = 0.35
