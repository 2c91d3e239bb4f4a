export DESIGN_NAME = twin_tile
export PLATFORM = asap7

export TWIN_DIR := $(abspath $(dir $(DESIGN_CONFIG)))

export VERILOG_FILES = $(TWIN_DIR)/twin_tile.sv
export SDC_FILE = $(TWIN_DIR)/twin_tile.sdc
export CORNER = WC

export DIE_AREA = 0 0 16.2 16.2
export CORE_AREA = 1.08 1.08 15.12 15.12
export PLACE_DENSITY = 0.35
export MAX_ROUTING_LAYER = M5
