CHECK_FLOW_HOME = $(or $(FLOW_HOME),/opt/orfs/flow)
CHECK_OPENROAD = timeout 1800 openroad -no_init -no_splash -exit
CHECK_DIR = build/checks

# databases
# Each level is checked on its latest built stage, unless TILE_CHECK_ODB or TOP_CHECK_ODB is given.
CHECK_STAGES = 3_3_place_gp 3_place 4_cts 5_route 6_final
TILE_CHECK_ODB ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),build/mhv_tile/results/asap7/mhv_tile/base/$(stage).odb)))
TOP_CHECK_ODB ?= $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),build/mhv_top/results/asap7/mhv_top/base/$(stage).odb)))

TOP_MACRO_MODELS = --library sim/macros/fakeram7_64x256.sv \
	--library sim/macros/fakeram_256x128.sv \
	--library sim/macros/fakeregfile_64x64.sv

.PHONY: checks check-rtl check-four-state-tile check-four-state-top check-scan-tile check-scan-top \
	check-scan-enable-tile check-scan-enable-top check-vt-tile check-vt-top check-channels check-flat-timing \
	check-clock-tree check-mutant-survivors check-selftest check-selftest-layout check-views-tile check-views-top

checks: check-rtl check-scan-tile check-scan-top check-scan-enable-tile check-scan-enable-top check-vt-tile \
	check-vt-top check-channels check-views-tile check-views-top

check-rtl: check-four-state-tile check-four-state-top

# four-state simulation through reset
check-four-state-tile:
	python3 scripts/four_state.py designs/mhv_tile.json --level mhv_tile \
		--bench tests/four_state/mhv_tile_four_state_tb.sv \
		--flow-home $(CHECK_FLOW_HOME) --out $(CHECK_DIR)/four_state

check-four-state-top:
	python3 scripts/four_state.py designs/mhv_top.json --level mhv_top \
		--bench tests/four_state/mhv_top_four_state_tb.sv $(TOP_MACRO_MODELS) \
		--flow-home $(CHECK_FLOW_HOME) --out $(CHECK_DIR)/four_state

# scan shift through every chain
check-scan-tile:
	python3 scripts/scan_shift.py "$(TILE_CHECK_ODB)" --level mhv_tile --clock clk \
		--flow-home $(CHECK_FLOW_HOME) --out $(CHECK_DIR)/scan_tile \
		--handoff build/mhv_tile/views/mhv_tile_scan_chains.txt

# The top's chains run through the tiles' own netlists, so the tile database must be built too.
check-scan-top:
	python3 scripts/scan_shift.py "$(TOP_CHECK_ODB)" --block "$(TILE_CHECK_ODB)" $(TOP_MACRO_MODELS) \
		--level mhv_top --clock clk --clock hclk --timeout 7200 \
		--flow-home $(CHECK_FLOW_HOME) --out $(CHECK_DIR)/scan_top \
		--handoff build/mhv_top/views/mhv_top_scan_chains.txt

# scan enable timing in the shift mode, on each level's latest stage
check-scan-enable-tile:
	@test -n "$(TILE_CHECK_ODB)" || { echo "CHECK mhv_tile_scan_enable FAIL no tile database"; exit 1; }
	SCAN_ENABLE_STAGE=$(basename $(notdir $(TILE_CHECK_ODB))) SCAN_ENABLE_SDC=$(CURDIR)/flow/tile/mhv_tile.shift.sdc \
		$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/scan_enable.tcl RUN_LOG_NAME_STEM=scan_enable

check-scan-enable-top:
	@test -n "$(TOP_CHECK_ODB)" || { echo "CHECK mhv_top_scan_enable FAIL no top database"; exit 1; }
	SCAN_ENABLE_STAGE=$(basename $(notdir $(TOP_CHECK_ODB))) SCAN_ENABLE_SDC=$(CURDIR)/flow/top/mhv_top.shift.sdc \
		$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/scan_enable.tcl RUN_LOG_NAME_STEM=scan_enable

# threshold flavors and tile channels
check-vt-tile:
	CHECK_ODB="$(TILE_CHECK_ODB)" $(CHECK_OPENROAD) scripts/vt_share.tcl

check-vt-top:
	CHECK_ODB="$(TOP_CHECK_ODB)" $(CHECK_OPENROAD) scripts/vt_share.tcl

check-channels:
	CHECK_ODB="$(TOP_CHECK_ODB)" $(CHECK_OPENROAD) scripts/channels.tcl

# flat timing and clock tree of the routed top
# Each tile is read from its own netlist and SPEF. ASAP7 has one set of extraction rules, so the
# SPEF that the flow's final report writes serves both corners.
FLAT_STA = timeout 3600 sta -no_init -no_splash -threads 3 -exit
FLAT_MHV = FLOW_HOME=$(CHECK_FLOW_HOME) \
	FLAT_TOP=mhv_top FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	FLAT_BLOCK=mhv_tile FLAT_BLOCK_COUNT=16 \
	FLAT_BLOCK_NETLIST=$(TILE_RESULTS)/6_final.v FLAT_BLOCK_SPEF=$(TILE_RESULTS)/6_final.spef \
	FLAT_MACROS='fakeram7_64x256 fakeram_256x128 fakeregfile_64x64'

# one session for each corner and mode
check-flat-timing:
	status=0; \
	for corner in SS FF; do \
		for mode in func shift; do \
			$(FLAT_MHV) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=flow/top/mhv_top.$$mode.sdc \
				$(FLAT_STA) scripts/flat_timing.tcl || status=1; \
		done; \
	done; \
	exit $$status

check-clock-tree:
	$(FLAT_MHV) FLAT_CORNER=SS FLAT_MODE=func FLAT_SDC=flow/top/mhv_top.func.sdc $(FLAT_STA) scripts/clock_tree.tcl

# equivalence of the top's surviving mutants
# signoff does not try survivors for equivalence at the top's size, so these proofs stand in for that
# step.
MUTANT_CHECK = tests/mutants/check_survivors.sh

check-mutant-survivors:
	$(MUTANT_CHECK) tests/mutants/survivors.txt $(CHECK_DIR)/mutants

# hand-off views against the netlist and the die
VIEWS_CHECK = python3 scripts/check_views.py

check-views-tile:
	$(VIEWS_CHECK) --module mhv_tile --netlist $(TILE_RESULTS)/6_final.v --def $(TILE_RESULTS)/6_final.def \
		--lef $(TILE_RESULTS)/mhv_tile.lef --slow build/mhv_tile/views/mhv_tile_SS.lib \
		--typical build/mhv_tile/views/mhv_tile_TT.lib --fast build/mhv_tile/views/mhv_tile_FF.lib

check-views-top:
	$(VIEWS_CHECK) --module mhv_top --netlist $(TOP_RESULTS)/6_final.v --def $(TOP_RESULTS)/6_final.def \
		--lef $(TOP_RESULTS)/mhv_top.lef --slow build/mhv_top/views/mhv_top_SS.lib \
		--typical build/mhv_top/views/mhv_top_TT.lib --fast build/mhv_top/views/mhv_top_FF.lib

# self-test on deliberately bad inputs
# expect_failure runs a check that must end with a CHECK ... FAIL line naming the given fault.
SELFTEST_DIR = $(CHECK_DIR)/selftest
SCAN_CASE = tests/cases/scan_pair.v
SCAN_SELFTEST = python3 scripts/scan_shift.py --level scan_pair --clock clk --flow-home $(CHECK_FLOW_HOME) --timeout 300

# The twin design is two copies of a small routed block under a small routed top, made by
# tests/flat_timing/generate.sh. Its bad cases change one net of a SPEF or the clock period. They
# name nets and figures of the committed files, so they must be checked again after a new generation.
TWIN = tests/flat_timing
TWIN_STA = timeout 300 sta -no_init -no_splash -threads 3 -exit
TWIN_DESIGN = FLOW_HOME=$(CHECK_FLOW_HOME) \
	FLAT_TOP=twin_top FLAT_TOP_NETLIST=$(TWIN)/twin_top.final.v \
	FLAT_BLOCK=twin_tile FLAT_BLOCK_COUNT=2 FLAT_BLOCK_NETLIST=$(TWIN)/twin_tile.final.v
TWIN_FUNC_SS = FLAT_CORNER=SS FLAT_MODE=func FLAT_SDC=$(TWIN)/twin_top.func.sdc
TWIN_TOP_SPEF = $(TWIN)/twin_top.final.spef
TWIN_TILE_SPEF = $(TWIN)/twin_tile.final.spef
EDIT_SPEF = awk -f $(TWIN)/edit_spef.awk

VIEWS = tests/views
VIEWS_PAIR = --module pair --netlist $(VIEWS)/pair.v --def $(VIEWS)/pair.def --slow $(VIEWS)/pair_SS.lib \
	--typical $(VIEWS)/pair_TT.lib

define expect_failure
	$(1) > $(2) 2>&1; status=$$?; cat $(2); \
	if [ $$status -eq 0 ] || ! grep '^CHECK .* FAIL ' $(2) | grep -qF -- '$(3)'; then \
		echo "self-test: expected a failure naming '$(3)'"; exit 1; \
	fi
endef

check-selftest:
	mkdir -p $(SELFTEST_DIR)

	$(SCAN_SELFTEST) $(SCAN_CASE) --out $(SELFTEST_DIR)/scan_pair
	sed -e 's/\.Y(scan_out\[0\])/.Y(scan_out[1])/' -e 's/assign scan_out\[1\]/assign scan_out[0]/' \
		$(SCAN_CASE) > $(SELFTEST_DIR)/scan_reordered.v
	$(call expect_failure,$(SCAN_SELFTEST) $(SELFTEST_DIR)/scan_reordered.v --out $(SELFTEST_DIR)/scan_reordered,$(SELFTEST_DIR)/scan_reordered.log,scan_in[0] ends at scan_out[1])
	sed -e 's/\.SI(q_1_n)/.SI(tie_low)/' $(SCAN_CASE) > $(SELFTEST_DIR)/scan_broken.v
	$(call expect_failure,$(SCAN_SELFTEST) $(SELFTEST_DIR)/scan_broken.v --out $(SELFTEST_DIR)/scan_broken,$(SELFTEST_DIR)/scan_broken.log,scan_in[0] ends at 0 next stops)
	sed -e '/stage_q\[2\]/,/\.SI(/s/\.SE(scan_en)/.SE(tie_low)/' $(SCAN_CASE) > $(SELFTEST_DIR)/scan_stuck.v
	$(call expect_failure,$(SCAN_SELFTEST) $(SELFTEST_DIR)/scan_stuck.v --out $(SELFTEST_DIR)/scan_stuck,$(SELFTEST_DIR)/scan_stuck.log,chain 1:)

	$(call expect_failure,python3 scripts/four_state.py tests/cases/four_state_x_tile.json --level x_after_reset --bench tests/four_state/mhv_tile_four_state_tb.sv --flow-home $(CHECK_FLOW_HOME) --out $(SELFTEST_DIR)/four_state,$(SELFTEST_DIR)/four_state.log,unknown after reset: done_valid)

	for list in mixed slvt_heavy; do \
		CELL_LIST=tests/cases/vt_share_$$list.txt CELL_ODB=$(SELFTEST_DIR)/vt_$$list.odb FLOW_HOME=$(CHECK_FLOW_HOME) \
			$(CHECK_OPENROAD) tests/vt_share/cell_list.tcl > $(SELFTEST_DIR)/vt_$$list.build.log 2>&1 || exit 1; \
	done
	CHECK_ODB=$(SELFTEST_DIR)/vt_mixed.odb $(CHECK_OPENROAD) scripts/vt_share.tcl
	$(call expect_failure,CHECK_ODB=$(SELFTEST_DIR)/vt_slvt_heavy.odb $(CHECK_OPENROAD) scripts/vt_share.tcl,$(SELFTEST_DIR)/vt_slvt_heavy.log,SLVT 40.00%)

	for rows in rows wide unflipped; do \
		ROWS_FILE=tests/cases/channels_$$rows.txt ROWS_ODB=$(SELFTEST_DIR)/channels_$$rows.odb FLOW_HOME=$(CHECK_FLOW_HOME) \
			$(CHECK_OPENROAD) tests/channels/tile_rows.tcl > $(SELFTEST_DIR)/channels_$$rows.build.log 2>&1 || exit 1; \
	done
	CHECK_ODB=$(SELFTEST_DIR)/channels_rows.odb $(CHECK_OPENROAD) scripts/channels.tcl
	$(call expect_failure,CHECK_ODB=$(SELFTEST_DIR)/channels_wide.odb $(CHECK_OPENROAD) scripts/channels.tcl,$(SELFTEST_DIR)/channels_wide.log,north row channel 14.040 um over 12.0 um)
	$(call expect_failure,CHECK_ODB=$(SELFTEST_DIR)/channels_unflipped.odb $(CHECK_OPENROAD) scripts/channels.tcl,$(SELFTEST_DIR)/channels_unflipped.log,u_tile8 is R0 in the north row)

	for corner in SS FF; do \
		for mode in func shift; do \
			$(TWIN_DESIGN) FLAT_TOP_SPEF=$(TWIN_TOP_SPEF) FLAT_BLOCK_SPEF=$(TWIN_TILE_SPEF) \
				FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=$(TWIN)/twin_top.$$mode.sdc \
				$(TWIN_STA) scripts/flat_timing.tcl || exit 1; \
		done; \
	done
	$(TWIN_DESIGN) $(TWIN_FUNC_SS) FLAT_TOP_SPEF=$(TWIN_TOP_SPEF) FLAT_BLOCK_SPEF=$(TWIN_TILE_SPEF) \
		$(TWIN_STA) scripts/clock_tree.tcl
	sed -e '$$a set_case_analysis 1 [get_ports scan_en]' $(TWIN)/twin_top.shift.sdc > $(SELFTEST_DIR)/twin_scan_en_held.sdc
	$(call expect_failure,$(TWIN_DESIGN) FLAT_CORNER=SS FLAT_MODE=shift FLAT_SDC=$(SELFTEST_DIR)/twin_scan_en_held.sdc FLAT_TOP_SPEF=$(TWIN_TOP_SPEF) FLAT_BLOCK_SPEF=$(TWIN_TILE_SPEF) $(TWIN_STA) scripts/flat_timing.tcl,$(SELFTEST_DIR)/twin_scan_en_held.log,enable pins untimed)
	$(call expect_failure,$(TWIN_DESIGN) $(TWIN_FUNC_SS) FLAT_TOP_SPEF=$(SELFTEST_DIR)/twin_missing.spef FLAT_BLOCK_SPEF=$(TWIN_TILE_SPEF) $(TWIN_STA) scripts/flat_timing.tcl,$(SELFTEST_DIR)/twin_missing.log,missing file $(SELFTEST_DIR)/twin_missing.spef)
	$(EDIT_SPEF) -v net=clk -v drop=1 $(TWIN_TILE_SPEF) > $(SELFTEST_DIR)/twin_tile_no_clk.spef
	$(call expect_failure,$(TWIN_DESIGN) $(TWIN_FUNC_SS) FLAT_TOP_SPEF=$(TWIN_TOP_SPEF) FLAT_BLOCK_SPEF=$(SELFTEST_DIR)/twin_tile_no_clk.spef $(TWIN_STA) scripts/flat_timing.tcl,$(SELFTEST_DIR)/twin_tile_no_clk.log,4 loads missing from the parasitics of their nets)
	$(EDIT_SPEF) -v net=clknet_1_1__leaf_clk -v ohms=20000 $(TWIN_TOP_SPEF) > $(SELFTEST_DIR)/twin_slow_leaf.spef
	$(call expect_failure,$(TWIN_DESIGN) $(TWIN_FUNC_SS) FLAT_TOP_SPEF=$(SELFTEST_DIR)/twin_slow_leaf.spef FLAT_BLOCK_SPEF=$(TWIN_TILE_SPEF) $(TWIN_STA) scripts/clock_tree.tcl,$(SELFTEST_DIR)/twin_slow_leaf_tree.log,skew_core_clk FAIL 185.5 ps)
	$(call expect_failure,$(TWIN_DESIGN) $(TWIN_FUNC_SS) FLAT_TOP_SPEF=$(SELFTEST_DIR)/twin_slow_leaf.spef FLAT_BLOCK_SPEF=$(TWIN_TILE_SPEF) $(TWIN_STA) scripts/flat_timing.tcl,$(SELFTEST_DIR)/twin_slow_leaf_flat.log,skew_core_clk FAIL 185.5 ps)
	$(EDIT_SPEF) -v net=clk -v ohms=40000 $(TWIN_TOP_SPEF) > $(SELFTEST_DIR)/twin_slow_root.spef
	$(call expect_failure,$(TWIN_DESIGN) $(TWIN_FUNC_SS) FLAT_TOP_SPEF=$(SELFTEST_DIR)/twin_slow_root.spef FLAT_BLOCK_SPEF=$(TWIN_TILE_SPEF) $(TWIN_STA) scripts/clock_tree.tcl,$(SELFTEST_DIR)/twin_slow_root.log,insertion_core_clk FAIL 628.2 ps)
	$(EDIT_SPEF) -v net=clknet_1_1__leaf_clk_regs -v ohms=40000 $(TWIN_TILE_SPEF) > $(SELFTEST_DIR)/twin_tile_late_leaf.spef
	$(call expect_failure,$(TWIN_DESIGN) $(TWIN_FUNC_SS) FLAT_TOP_SPEF=$(TWIN_TOP_SPEF) FLAT_BLOCK_SPEF=$(SELFTEST_DIR)/twin_tile_late_leaf.spef $(TWIN_STA) scripts/flat_timing.tcl,$(SELFTEST_DIR)/twin_tile_late_leaf.log,block_hold FAIL -49.4 ps)
	sed -e 's/-period 1176/-period 150/' $(TWIN)/twin_top.func.sdc > $(SELFTEST_DIR)/twin_fast.sdc
	$(call expect_failure,$(TWIN_DESIGN) FLAT_CORNER=SS FLAT_MODE=func FLAT_SDC=$(SELFTEST_DIR)/twin_fast.sdc FLAT_TOP_SPEF=$(TWIN_TOP_SPEF) FLAT_BLOCK_SPEF=$(TWIN_TILE_SPEF) $(TWIN_STA) scripts/flat_timing.tcl,$(SELFTEST_DIR)/twin_fast.log,setup_core_clk FAIL -776.4 ps)

	$(VIEWS_CHECK) $(VIEWS_PAIR) --lef $(VIEWS)/pair.lef --fast $(VIEWS)/pair_FF.lib
	$(call expect_failure,$(VIEWS_CHECK) $(VIEWS_PAIR) --lef $(VIEWS)/pair.lef --fast $(VIEWS)/pair_SS.lib,$(SELFTEST_DIR)/views_slow_fast.log,q clock to output 300.0 ps at SS)
	sed -e '/PIN d\[1\]/,/END d\[1\]/d' $(VIEWS)/pair.lef > $(SELFTEST_DIR)/pair_no_d1.lef
	$(call expect_failure,$(VIEWS_CHECK) $(VIEWS_PAIR) --lef $(SELFTEST_DIR)/pair_no_d1.lef --fast $(VIEWS)/pair_FF.lib,$(SELFTEST_DIR)/views_no_d1.log,abstract: 1 netlist ports missing)
	sed -e 's/SIZE 10.8 BY 5.4/SIZE 10.8 BY 5.94/' $(VIEWS)/pair.lef > $(SELFTEST_DIR)/pair_tall.lef
	$(call expect_failure,$(VIEWS_CHECK) $(VIEWS_PAIR) --lef $(SELFTEST_DIR)/pair_tall.lef --fast $(VIEWS)/pair_FF.lib,$(SELFTEST_DIR)/views_tall.log,abstract size 10.8 x 5.94 um)

	grep -v ' open ' tests/mutants/survivors.txt > $(SELFTEST_DIR)/mutants_proved.txt
	$(MUTANT_CHECK) $(SELFTEST_DIR)/mutants_proved.txt $(SELFTEST_DIR)/mutants_proved
	sed -n -e 's/^2 read 5 /2 read 3 /p' tests/mutants/survivors.txt > $(SELFTEST_DIR)/mutants_read.txt
	$(call expect_failure,$(MUTANT_CHECK) $(SELFTEST_DIR)/mutants_read.txt $(SELFTEST_DIR)/mutants_read,$(SELFTEST_DIR)/mutants_read.log,port 3 can read word 25)
	printf '%s\n' "s/(a\[22:0\] == 23'd0)/1'b0/" > $(SELFTEST_DIR)/mutants_infinite_a.sed
	sed -n -e 's#^6 miter mhv_fma mhv_fma_unpack.sv mutant_6.sed #6 miter mhv_fma mhv_fma_unpack.sv $(SELFTEST_DIR)/mutants_infinite_a.sed #p' \
		tests/mutants/survivors.txt > $(SELFTEST_DIR)/mutants_infinite_a.txt
	$(call expect_failure,$(MUTANT_CHECK) $(SELFTEST_DIR)/mutants_infinite_a.txt $(SELFTEST_DIR)/mutants_infinite_a,$(SELFTEST_DIR)/mutants_infinite_a.log,mhv_fma differs from its mutant)

	@echo "check-selftest: every check passed its good case and failed each bad one"

# self-test of the layout checks, on the tile's placement and the top's pins
# The bad inputs are the shift constraints with scan_en held at 1, and the top with clk moved to
# the west edge of the first tile column (111 um east of the corner).
SCAN_ENABLE_HELD = SCAN_ENABLE_STAGE=3_3_place_gp SCAN_ENABLE_SDC=$(CURDIR)/$(SELFTEST_DIR)/tile_scan_en_held.sdc

check-selftest-layout:
	mkdir -p $(SELFTEST_DIR)
	sed -e '$$a set_case_analysis 1 [get_ports scan_en]' flow/tile/mhv_tile.shift.sdc > $(SELFTEST_DIR)/tile_scan_en_held.sdc
	$(call expect_failure,$(SCAN_ENABLE_HELD) $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/scan_enable.tcl RUN_LOG_NAME_STEM=scan_enable_held,$(SELFTEST_DIR)/scan_enable_held.log,enable pins untimed)
	MOVE_CLOCK_ODB=$(TOP_RESULTS)/3_2_place_iop.odb MOVE_CLOCK_UM=111 MOVE_CLOCK_OUT=$(SELFTEST_DIR)/clock_moved.odb \
		$(CHECK_OPENROAD) tests/top_floorplan/move_clock.tcl > $(SELFTEST_DIR)/clock_moved.build.log 2>&1
	$(call expect_failure,CHECK_ODB=$(SELFTEST_DIR)/clock_moved.odb $(CHECK_OPENROAD) scripts/check_top_floorplan.tcl,$(SELFTEST_DIR)/clock_moved.log,clk 111)
