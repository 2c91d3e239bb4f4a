# the platform sets DONT_USE_CELLS with '=', so the list goes on the command line
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(CURDIR)/build/mhv_top \
	NUM_CORES=4 \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*'

TOP_RESULTS = build/mhv_top/results/asap7/mhv_top/base

.PHONY: top-synth top-floorplan top-place

top-synth:
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_FLOW) floorplan

# global placement, the last stage that CI runs
top-place:
	$(TOP_FLOW) 3_3_place_gp
