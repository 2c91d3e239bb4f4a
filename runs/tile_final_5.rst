Tile, clock trial: the buffers under the root split like the leaves
====================================================================

The signed-off tile at the 54% outline (``build/s-tile-4``, ``build/s-tile-5``) takes 115.5 to 152.2 ps from its
``clk`` pin to its flops at SS without derate (``make tile-clock-report TILE_CLOCK_STAGE=6_final``), against the
140 ps budget of the specification, and its port registers see the clock at 144.1 ps on average. Two earlier
attempts did not lower it: larger buffers above the leaves (runs/tile_final_1.rst) and the smaller outline
(runs/tile_final_4.rst).

Cause
-----

The expanded clock path to the latest flop of the routed tile at SS (a scratch ``report_checks -format
full_clock_expanded`` on ``6_final.odb`` with its SPEF, no derate):

=========================================== ======= ======== =======
stage                                       load    slew     delay
=========================================== ======= ======== =======
``clk`` pin (input transition)              8.5 fF  43.8 ps  20.1 ps
``clkbuf_0_clk``, 4 sinks                   17.6 fF 27.5 ps  29.8 ps
wire to ``clkbuf_2_0_0_clk``                                 5.2 ps
``clkbuf_2_0_0_clk``, 19 sinks              60.0 fF 75.7 ps  32.7 ps
wire to the leaf                                    116.3 ps 30.3 ps
leaf ``clkbuf_leaf_1_clk_twin``, 26 sinks   14.9 fF 25.4 ps  37.4 ps
wire to the flop                                             2.0 ps
=========================================== ======= ======== =======

Each of the four buffers under the root drives 19 leaves over about 60 fF of M4 and M5, which costs 30 to 38 ps of
wire and leaves 116 to 134 ps of slew at the leaf inputs, where the leaves then take 37 to 40 ps.

Trial
-----

The trial split each buffer under the root with more than 10 sinks into two, each taking
the half of the leaves on its side, in the same way as the leaves (``split_wide_clock_branches`` in
``flow/tile/clock_leaves.tcl``, ``TILE_CLOCK_BRANCH_SINKS=10``; the flow of this record's commit with that setting). The tree was built again from the signed-off
tile's placement in a copy (``build/mhv_tile_c``, 4 threads) and taken through global route, detailed route, fill,
the ECO and the final report. The clock report of each stage, pin to flop at SS without derate:

================================ ======================= =======================
stage                            signed-off tile         trial
================================ ======================= =======================
clock tree (placement estimate)  122.0 to 151.2 ps       122.2 to 149.2 ps
global route (route estimate)    124.4 to 164.0 ps       124.5 to 154.0 ps
routed, extracted                115.5 to 152.2 ps       118.2 to 140.8 ps
after the ECO's second round     --                      117.6 to 141.6 ps
skew, routed                     36.7 ps                 22.6 ps
================================ ======================= =======================

The root now drives eight buffers (43.2 fF, 36.4 ps, and 12.2 ps of wire to the farthest), and each of them ten
leaves (29.6 fF, 38.4 ps). The latest flop is 0.8 ps over the budget. The routed trial missed setup by 5.27 ps
before its ECO and by 4.11 ps after the first round; the second round stopped in ``flow/tile/eco.tcl`` with
``EST-0104 inconsistent parasitics state`` at ``repair_design``, after the first round's extraction in the same
session. The signed-off tile needed one round only, so the second round had never run before. Commit ``fe8973b`` runs
each round in a session of its own; round 2 so run on the trial copy took it to setup +6.64 ps and hold +9.07 ps on
the flow's extraction, with no router violation, and ended the ECO clean. After the final report on that database, the trial copy
passes a whole sign-off run (SIGNOFF PASS, 28 passed, ``build/s-tile-c``, from a scratch copy of
``signoff/mhv_tile.toml`` that names the copy's files): setup +6.6 ps at SS, hold +9.1 ps, 4,777.3 um2 of cells
(54.2%), 7.37 mW. Its clock report gives 117.6 to 141.6 ps from the pin to the flops at SS without derate and
24.0 ps of skew, against 115.5 to 152.2 ps and 36.7 ps on the signed-off tile. The split stays off in the committed
flow (``TILE_CLOCK_BRANCH_SINKS ?= 0``), because build 19 of the top was built on the signed-off tile's views;
taking the trial's tile is a choice for the next top build. The tile clock target stays missed after three
attempts, at 141.6 ps on the trial and 152.2 ps on the signed-off tile.
