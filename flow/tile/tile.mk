# the platform sets DONT_USE_CELLS with '=', so the list goes on the command line. DFFHQx4
# has no scan twin, and SDF* is left usable so that repair can size the swapped scan flops.
# The flow runs serially: under a parallel make it asks for 2_1_floorplan.sdc, which has no
# rule of its own, before the floorplan step has written it.
TILE_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
	WORK_HOME=$(CURDIR)/build/mhv_tile \
	NUM_CORES=8 \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*'

TILE_RESULTS = build/mhv_tile/results/asap7/mhv_tile/base

.PHONY: tile tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views \
	tile-grt-trial tile-clock-report tile-check tile-slice-figure

tile-synth:
	$(TILE_FLOW) synth

tile-floorplan:
	$(TILE_FLOW) floorplan

# global placement, the last stage that CI runs
tile-place:
	$(TILE_FLOW) 3_3_place_gp

# resize, detailed placement and the clock tree
tile-cts:
	$(TILE_FLOW) cts

# global route with repair, where routability and timing are judged
tile-grt:
	$(TILE_FLOW) grt

tile-route:
	$(TILE_FLOW) route

# fill, final report with extraction, and the GDS
# The ECO runs in a session of its own, because its extraction drops the router's patches
# from the database, which must then not be written unless it was repaired and routed.
# Each round runs in a session of its own (eco.tcl), and the rounds stop at the first clean one.
TILE_ECO_ROUNDS ?= 3

tile-final:
	$(TILE_FLOW) 6_1_fill
	rm -f $(TILE_RESULTS)/6_eco_status.txt
	round=1; while [ $$round -le $(TILE_ECO_ROUNDS) ]; do \
		TILE_ECO_ROUND=$$round $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tile/eco.tcl \
			RUN_LOG_NAME_STEM=6_0_eco_$$round || exit 1; \
		test -s $(TILE_RESULTS)/6_eco_status.txt || { echo "tile-final: round $$round wrote no status"; exit 1; }; \
		grep -qx clean $(TILE_RESULTS)/6_eco_status.txt && break; \
		round=$$((round + 1)); \
	done
	$(TILE_FLOW) finish

tile: tile-final

# timing views and abstract
# Each corner is written in an openroad session of its own, because with both loaded the
# fast view takes the slow clock-to-output. The stage is the latest that was built, unless
# TILE_VIEW_STAGE names one.
TILE_VIEW_STAGES = 3_3_place_gp 3_place 4_cts 5_route 6_final
TILE_VIEW_STAGE ?= $(basename $(notdir $(lastword $(wildcard $(foreach stage,$(TILE_VIEW_STAGES),$(TILE_RESULTS)/$(stage).odb)))))
TILE_VIEWS_DIR = $(CURDIR)/build/mhv_tile/views
TILE_VIEW = TILE_VIEWS_DIR=$(TILE_VIEWS_DIR) TILE_VIEW_STAGE=$(TILE_VIEW_STAGE) $(TILE_FLOW) run \
	RUN_SCRIPT=$(CURDIR)/flow/tile/views.tcl

tile-views:
	@test -n "$(TILE_VIEW_STAGE)" || { echo "tile-views: no placed tile in $(TILE_RESULTS)"; exit 1; }
	mkdir -p $(TILE_VIEWS_DIR)
	rm -f $(TILE_VIEWS_DIR)/mhv_tile_SS.lib $(TILE_VIEWS_DIR)/mhv_tile_TT.lib $(TILE_VIEWS_DIR)/mhv_tile_FF.lib $(TILE_RESULTS)/mhv_tile.lef
	TILE_VIEW_CORNER=SS $(TILE_VIEW) CORNERS=slow RUN_LOG_NAME_STEM=views_SS
	TILE_VIEW_CORNER=TT $(TILE_VIEW) CORNERS=typical RUN_LOG_NAME_STEM=views_TT
	TILE_VIEW_CORNER=FF $(TILE_VIEW) CORNERS=fast RUN_LOG_NAME_STEM=views_FF
	@for view in $(TILE_VIEWS_DIR)/mhv_tile_SS.lib $(TILE_VIEWS_DIR)/mhv_tile_TT.lib $(TILE_VIEWS_DIR)/mhv_tile_FF.lib $(TILE_RESULTS)/mhv_tile.lef; do \
		test -s $$view || { echo "tile-views: $$view was not written"; exit 1; }; \
	done
	@echo "tile-views: SS, TT, FF and LEF written from $(TILE_VIEW_STAGE)"

tile-check: tile-place
	CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/tile/config.mk \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# slice placement, measured on the routed tile
SLICE_ODB ?= $(TILE_RESULTS)/6_final.odb

tile-slice-figure:
	SLICE_ODB=$(SLICE_ODB) openroad -no_init -no_splash -exit scripts/slice_figure.tcl

# global route trial on the placed cells, before resizing and the tree
tile-grt-trial:
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tile/grt_trial.tcl RUN_LOG_NAME_STEM=grt_trial

# clock insertion and skew at each corner
TILE_CLOCK_STAGE ?= 4_cts

tile-clock-report:
	TILE_CLOCK_STAGE=$(TILE_CLOCK_STAGE) $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tile/clock_report.tcl \
		RUN_LOG_NAME_STEM=clock_$(TILE_CLOCK_STAGE)
