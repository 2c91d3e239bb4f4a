# the platform sets DONT_USE_CELLS with '=', so the list goes on the command line
# The flow runs serially: under a parallel make it asks for 2_1_floorplan.sdc, which has no
# rule of its own, before the floorplan step has written it.
TOP_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(CURDIR)/build/mhv_top \
	NUM_CORES=8 \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*'

TOP_RESULTS = build/mhv_top/results/asap7/mhv_top/base

.PHONY: top-synth top-floorplan top-pins top-check top-place top-cts top-grt top-grt-final top-route top-final top-figure top-views top-tap-report

top-synth:
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_FLOW) floorplan

# pin placement, the last stage that CI runs
top-pins:
	$(TOP_FLOW) 3_2_place_iop

top-check: top-pins
	CHECK_ODB=$(TOP_RESULTS)/3_2_place_iop.odb openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl

top-place:
	$(TOP_FLOW) 3_3_place_gp

top-cts:
	$(TOP_FLOW) cts

# global route, where routability and timing are judged before detailed routing
top-grt:
	$(TOP_FLOW) grt

# the last global route again, from the placement that the repair rounds left
top-grt-final:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/global_route_final_session.tcl RUN_LOG_NAME_STEM=5_1_grt_final

# Detailed routing takes most of the run, so it gets more threads. The count is fixed, since the
# router's result depends on it.
TOP_ROUTE_CORES = 12

top-route:
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) route

top-final:
	$(TOP_FLOW) finish

# layout picture of a built stage, for the run records
FIGURE_ODB ?= $(TOP_RESULTS)/3_place.odb
FIGURE_PNG ?= runs/top_place_2.png
FIGURE_DIR = build/figure
PYTHON_EXE ?= python3
FIGURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	$(CURDIR)/build/mhv_tile/results/asap7/mhv_tile/base/mhv_tile.lef

top-figure:
	mkdir -p $(FIGURE_DIR)
	echo $(FIGURE_LEFS) > $(FIGURE_DIR)/lefs.txt
	FIGURE_ODB=$(FIGURE_ODB) FIGURE_DEF=$(FIGURE_DIR)/top.def FIGURE_MARKS=$(FIGURE_DIR)/marks.txt \
		openroad -no_init -no_splash -exit flow/top/figure.tcl
	$(PYTHON_EXE) flow/top/figure.py $(FIGURE_DIR)/top.def $(FIGURE_DIR)/marks.txt $(FIGURE_DIR)/lefs.txt $(FIGURE_PNG)

# timing views and abstract of the routed top
# Each corner is written in an openroad session of its own, because with several loaded the
# fast view takes the slow delays.
TOP_VIEWS_DIR = $(CURDIR)/build/mhv_top/views
TOP_VIEW = TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl

top-views:
	@test -s $(TOP_RESULTS)/6_final.odb || { echo "top-views: no final top in $(TOP_RESULTS)"; exit 1; }
	mkdir -p $(TOP_VIEWS_DIR)
	rm -f $(TOP_VIEWS_DIR)/mhv_top_SS.lib $(TOP_VIEWS_DIR)/mhv_top_TT.lib $(TOP_VIEWS_DIR)/mhv_top_FF.lib $(TOP_RESULTS)/mhv_top.lef
	TOP_VIEW_CORNER=SS $(TOP_VIEW) CORNERS=slow RUN_LOG_NAME_STEM=views_SS
	TOP_VIEW_CORNER=TT $(TOP_VIEW) CORNERS=typical RUN_LOG_NAME_STEM=views_TT
	TOP_VIEW_CORNER=FF $(TOP_VIEW) CORNERS=fast RUN_LOG_NAME_STEM=views_FF
	@for view in $(TOP_VIEWS_DIR)/mhv_top_SS.lib $(TOP_VIEWS_DIR)/mhv_top_TT.lib $(TOP_VIEWS_DIR)/mhv_top_FF.lib $(TOP_RESULTS)/mhv_top.lef; do \
		test -s $$view || { echo "top-views: $$view was not written"; exit 1; }; \
	done
	@echo "top-views: SS, TT, FF and LEF written from 6_final"

# margins of one clock tap of the routed top against the others, at SS and FF
TOP_TAP ?= clock_tap_5_1
TOP_TAP_SLACK ?= 130
TOP_TAP_REPORT = TOP_TAP=$(TOP_TAP) TOP_TAP_SLACK=$(TOP_TAP_SLACK) $(TOP_FLOW) run \
	RUN_SCRIPT=$(CURDIR)/flow/top/tap_report.tcl

top-tap-report:
	$(TOP_TAP_REPORT) CORNERS=slow RUN_LOG_NAME_STEM=tap_report_SS
	$(TOP_TAP_REPORT) CORNERS=fast RUN_LOG_NAME_STEM=tap_report_FF
