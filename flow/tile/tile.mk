# the platform sets DONT_USE_CELLS with '=', so the list goes on the command line. DFFHQx4
# has no scan twin, and SDF* is left usable so that repair can size the swapped scan flops.
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
	WORK_HOME=$(CURDIR)/build/mhv_tile \
	NUM_CORES=4 \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*'

TILE_RESULTS = build/mhv_tile/results/asap7/mhv_tile/base

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-slice-figure

tile-synth:
	$(TILE_FLOW) synth

tile-floorplan:
	$(TILE_FLOW) floorplan

# global placement, the last stage that CI runs
tile-place:
	$(TILE_FLOW) 3_3_place_gp

tile-check: tile-place
	CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/tile/config.mk \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

SLICE_ODB ?= $(TILE_RESULTS)/3_3_place_gp.odb

tile-slice-figure:
	SLICE_ODB=$(SLICE_ODB) openroad -no_init -no_splash -exit scripts/slice_figure.tcl
