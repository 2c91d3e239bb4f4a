Top, build 10: the last global route at the SRAM group, the routed ECO and the clock trunk's delay
==================================================================================================

Build 10 is the top from synthesis at the fill path of commit ``495d267`` (three fill entries), with the flow of
commit ``b6ffa60``: the corrected global-route estimate, 25 ps of hold margin at global route and the clock gates
copied for each column. Its tree (runs/top_final_4.rst) put the top's 5,806 registers at 712 to 895 ps with 7,629
hold buffers. This record covers its global route, a routed ECO tried on build 8b, and the cause of the clock
insertion miss.

Last global route
-----------------

The global route of build 10 ran twice on the same tree, with the same two repair rounds (the figures repeat
exactly):

=========================================== ========= ============ ========= =========
Global route, build 10                      setup     TNS          hold FF   slew
=========================================== ========= ============ ========= =========
round 1, after its repairs (estimate)       -21.6 ps  -332 ps      +25.0 ps  16
round 1, after its new route                -313.4 ps -30,278 ps   -22.3 ps  248
round 2, after its repairs (estimate)       -143.5 ps -215 ps      +25.0 ps  40
round 2, after its new route                -264.0 ps -27,785 ps   -30.4 ps  109
=========================================== ========= ============ ========= =========

The first run's last route (resistance-aware, M5 to M7 at an adjustment of 0.10) stopped the stage::

   M6             3164033        625675           19.77%             2 /  0 / 39
   M7             3195037        103124            3.23%             0 /  3 / 111
   Total         23072272       3907076           16.93%             3 /  3 / 152
   [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%
   [ERROR GRT-0116] Global routing finished with congestion.

Round 2's own route had ended with 229 (M6 129, M7 98). All listed edges lie over the SRAMs on both sides of the
middle gap (x 545.5 to 546.6 um and 556.9 to 558.0 um, y 126 to 145 um), one track over a capacity of 6 to 8: the
band's east-west nets (tile results ``done_t``, the vertex lanes' ``lane_next``, the transform write data and the
repair buffers on them) cross the SRAMs on M6, the only horizontal layer above them, and the gap holds the fill
entries (three gates of 266 registers each, centred at x 569 um). Build 9 overflowed at the same place. Over the
whole die M6 is 20% used and M7 3%, and these layers have few pin accesses, so commit ``26e65c6`` gives the last
route every M5 to M7 track (``TOP_GRT_FINAL_UPPER_ADJUSTMENT`` = 0), keeps the repaired placement ahead of it
(``5_1_grt_repaired.odb``) and adds ``make top-grt-final`` to run that route again on its own.

The second run, at commit ``26e65c6``, repeated both rounds to the figure and its last route ended without
overflow after 30 minutes::

   M6             3606705        842296           23.35%             0 /  0 /  0
   M7             3632498         59278            1.63%             0 /  0 /  0
   Total         24775377       3654222           14.75%             0 /  0 /  0
   global route final: 80 slew and 0 capacitance violations, setup -60.4 ps (TNS -959 ps), hold -7.1 ps

Its detailed route (12 threads, with the ECO below to follow in the same session) did not converge:

=========== ================ ================ ==================
Pass        build 8b         build 10         build 10, M6 shorts
=========== ================ ================ ==================
0           29,802           44,685           --
1           8,330            23,569           --
2           6,057            22,851           3,645
3           919              14,565           3,540
4           303              12,735           3,504
5           193              12,082           --
=========== ================ ================ ==================

Build 8b's route, at the platform's adjustment, had 145 M6 shorts after pass 2, build 10's 3,645. Giving the global router
every upper-layer track moved the congestion from the global route into the detailed route, which points to fewer
usable M6 tracks than the global router counts. The router's report after pass 5 (12,082 violations,
``5_route_drc.rpt-5.rpt``) puts 6,043 of its 6,049 M6 violations at x 350 to 700 um and 5,554 at y 120 to 160 um,
over the SRAM group at the band's middle. The setting goes back to 0.10, so that the last global route shows the congestion; the
checkpoint and ``make top-grt-final`` stay. The cause lies in the demand: the overflow report names the transform
write data, the vertex lanes' ``lane_next`` and the tile results ``done_t``, which cross the SRAM group on M6, the
only horizontal layer above it. The transform SRAMs' pins face west, away from the fill entries east of the middle
gap. Reducing that demand is a floorplan change (the SRAMs' orientation or the fill entries' place) that was not
made in this stop.

Routed ECO
----------

The ECO of ``flow/top/eco.tcl`` ran in a session of its own on a copy of build 8b's filled database (6 threads).
Its repairs on the extracted top took under a minute:

=================================== ========= ========== ========== =======
Build 8b, flow extraction           setup     TNS        hold FF    slew
=================================== ========= ========== ========== =======
before                              -94.0 ps  -255 ps    -13.1 ps   28
after repair_design                 -94.0 ps  -255 ps    -13.1 ps   6
after setup repair (5 ps margin)    +5.1 ps   0          -13.1 ps   6
after hold repair (5 ps margin)     +5.1 ps   0          +5.2 ps    6
=================================== ========= ========== ========== =======

207 cells were new, resized or moved and 229 nets lost their wires. The global router's incremental mode, started
on the routed top's guides, routed them in seconds, but the detailed router then routed every net again over the
kept wires::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 229377 violations.
       Completing 20% with 1142567 violations.
       Completing 30% with 1503322 violations.

It was stopped there (the full route of build 8b stood at 836 at the same point). In the detailed router's source
a net counts as already routed only when it held routes earlier in the same session, and the run behaved so: read
from a database, the routed wires became obstacles and every net was routed again. Commit ``1fdf509`` moves the ECO into the detailed route's session
(``flow/top/detail_route_post.tcl``, ``POST_DETAIL_ROUTE_TCL``, ``TOP_ECO`` = 1), where the router keeps its
routes and routes again only the nets whose wires were removed, as the flow's antenna loop does. It writes the
database before the ECO as ``5_2_route_unrepaired.odb``.

Clock insertion
---------------

The expanded clock path of build 8b at SS (flat, sign-off parasitics of the run ``build/s-top-8b`` read by the
flat check's loader) to a register of ``u_tile0``::

   26.3 ^ clk (in)
   58.7 ^ clock_trunk_0/Y (BUFx16f_ASAP7_75t_L)
  320.7 ^ clock_trunk_4/Y (BUFx16f_ASAP7_75t_L)
  453.8 ^ clock_h1_west_2/Y (BUFx16f_ASAP7_75t_L)
  522.9 ^ clock_h2_0_1/Y (BUFx16f_ASAP7_75t_L)
  619.4 ^ clock_leaf_0_1/Y (BUFx16f_ASAP7_75t_L)
  634.7 ^ u_tile0/clkbuf_0_clk/A (BUFx12f_ASAP7_75t_L)
  783.0 ^ u_tile0/u_check.accept_q$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)

The tile pin is reached at 635 ps against the plan's 400 ps. Each trunk and H-tree stage of about 130 um takes 55
to 65 ps, of which 17 to 32 ps lie in the wire, with input slews of 65 to 104 ps. The extraction gives the
trunk rule's 0.16 um wires the resistance of the minimum width: sign-off's SS extraction gives the 203 um net
``clock_h1_west_1_clk`` 2,015 ohm (the flow's 2,845 ohm), against about 745 ohm at the rule's width. At five times
less resistance the wire part of each stage would be a few picoseconds, and the stages could be longer. Shorter
stages do not help at this resistance (stage lengths of 100 to 250 um, runs/top_route_5.rst), since a BUFx16f
stage costs 30 to 40 ps of its own.

Register files' place
---------------------

The design study of runs/top_final_4.rst went on with the register files' place (PDNSim on copies of build 8g's
routed top, the two register files moved, the cells under their new halos packed into the space they left, the grid
rebuilt and both rails solved with sign-off's feed points and SS instance power; a control run with nothing moved
repeated the routed figures exactly). Drops are in percent of 0.63 V at the register files, worst of the two:

=============================================================== ========== ===============
Register files                                                  base grid  grid of 7540e78
=============================================================== ========== ===============
stacked at x 29.76 um (builds 8 to 10)                          1.84       1.19
under the VSS M9 column                                         1.55       1.18
on VSS bumps                                                    1.80       1.87
on VDD bumps                                                    2.18       2.18
each across a VSS and a VDD bump row, one strap phase east      1.51       0.67
=============================================================== ========== ===============

A register file's drop on a rail follows the number of that rail's M8 straps that cross it: stacked at the band's
middle, one lay under a single VSS strap and the other under a single VDD strap. Moved onto one rail's bumps, the
other rail rose to 1.8 to 2.2%. Commit ``7540e78`` takes the last row (each register file spans a VSS row and the
VDD row above it, 26 um apart) with the grid of register-file M7 straps, wider M5 straps and a narrow M8 strap of
the other rail in each bump row. The study read 0.55 of sign-off's drop on the unchanged grid, so 0.67% would be
about 1.2% at sign-off; that ratio was not checked on the new grid. The study's worst node of the die is then a
cell east of ``u_vert_ram1`` (1.42% on VDD, ``_23716_``), which it already ranked above the register files on
build 8g, where sign-off named the register files; its sign-off figure is not known. The new M7 straps take 128 of
the 131 M7 tracks over each register file.

Build 11 is build 10's netlist floorplanned, placed and routed globally at commit ``7540e78``
(``build/mhv_top_11``); its register files stand at (35.184, 99.552) and (35.184, 153.552) um, and its grid
step gave the same 327 missing M4 to M5 vias at the SRAMs as build 10 and none at the register files. Its tree put
the top's 5,806 registers at 683.5 to 890.8 ps with 8,553 hold buffers (build 10: 712.0 to 895.0 ps, 7,629). Its
global route, at the flow of commit ``26e65c6`` (every upper-layer track in the last route):

=========================================== ========= ============ ========= ========= ========
Global route, build 11                      setup     TNS          hold FF   slew      overflow
=========================================== ========= ============ ========= ========= ========
round 1, after its new route                -677.1 ps -7,124 ps    -11.4 ps  184       0
round 2, after its repairs (estimate)       -164.6 ps -1,083 ps    +25.0 ps  8         --
round 2, after its new route                -566.7 ps -9,807 ps    -8.8 ps   115       0
=========================================== ========= ============ ========= ========= ========

Unlike build 10's, both rounds' routes ended without overflow. The last route was stopped in its tenth overflow
iteration when this stop ended; the repaired placement ahead of it is kept (``5_1_grt_repaired.odb``), so
``make top-grt-final`` can run it alone. The worst paths after the rounds were not read.
