Top, builds 18 and 19: the 54% tile, the band channel and the tree buffer pad, to global route
==============================================================================================

Builds 18 and 19 are the first tops around the 54% tile (``build/mhv_tile``, signed off as ``build/s-tile-5``),
synthesized at commit ``06baca8``, whose AHB-Lite response registers take a next state in the fabric reset that
depends only on the address phase. The synthesized netlist passes all 11 gate-level runs of that netlist
(``build/s-top-18gs``, from a scratch copy of ``signoff/mhv_top.toml`` that names build 18's files), where build 17's
failed every one at 9.120 ns. Both builds ran floorplan to global route with 8 threads.

* Build 18: 22 um band channel, die 1080.00 x 270.00 um, band 110.16 um. The pin step first stopped with 267
  channel slots for the 268 fill pins in the new tile's 10.02 um channel; at a clearance of 0.2 um from the
  channel's edges and straps (commit ``1846c97``) it found 281.
* Build 18c: build 18's placement with the trunk and H-tree buffers kept 2 um apart on their rows and the rows that
  share their rails (commit ``fa41ceb``). On build 18's own tree six of them stood on adjacent rows at x 450.7 um
  (the first buffer of the west H-tree half, the level-2 buffer of columns 2 and 3, ``clock_trunk_3`` and the
  first buffers of three clock gate taps), with 14 pairs of tree buffers within 2.5 um on one row; build 18c has
  none. On build 17 that spot (x 457 um there) held all 12 VDD points of the sign-off drop over 1.5%.
* Build 19: the tree of build 18c and a 32 um band channel (``TOP_BAND_CHANNEL=32`` on the command line, committed
  in ``982901a``): band 120.15 um, die 1119.96 x 279.99 um, tiles from x 111.26 um.

Layout of build 19 after global route (``make top-figure``):

.. image:: top_route_6.png

Global route
------------

The first route of each build, before the repair round, and the last route after it (the flow's global route
log; timing at SS on the route's estimate, hold at FF):

================================== ================= ================= ================= =================
Figure                             build 17          build 18          build 18c         build 19
================================== ================= ================= ================= =================
first route overflow               0                 206 (M4 1, M6     0                 0
                                                     55, M7 150)
first route time                   --                27 min 20 s       24 min 34 s       4 min 0 s
repair round, after hold repair    -22.8 ps,         --                -84.3 ps,         -102.6 ps,
(setup, TNS, slew misses)          -23 ps, 42                          -738 ps, 9        -2,073 ps, 3
last route: setup, TNS             -364.9 ps,        --                --                -138.7 ps,
                                   -2,250 ps                                             -2,915 ps
last route: hold at FF             -8.2 ps           --                --                -4.8 ps
last route: slew misses            181               --                --                117
last route overflow                0                 --                148 (M6 13,       0
                                                                       M7 135)
cells, hold buffers                52,013, 9,507     --                --                52,239, 9,815
global route stage                 84 min 42 s       stopped           stopped           32 min 22 s
================================== ================= ================= ================= =================

Build 18's first route ended its 30 extra iterations with 206 overflow, and the flow's incremental route after
power recovery then left no route for the parasitic estimate, so the stage stopped (``EST-0005``). The only
difference between builds 18 and 18c is the clock tree's buffer places, so the 22 um channel stands at the edge of
convergence. Build 18c's first route converged, but its last route, after the repair round, kept 148 overflow
(M6 13, M7 135), and the flow stopped there (``GRT-0116``). At 32 um the first route needed 4 minutes and the last
one ended without overflow.

Build 19 goes to detailed route. Its register files stay at x 35.184 um, but with the die 10 um higher they lie
from y 101.6 to 129.6 um and 155.6 to 183.6 um, against 96.6 to 124.6 and 150.6 to 178.6 um on build 17, so they
sit 5 um further north of the bump rows at 100, 125, 150 and 175 um that their place was chosen for; the static drop
at sign-off will tell whether that matters.

Detailed route and routed ECO of build 19
-----------------------------------------

Build 19's route stage started from ``5_1_grt.odb`` at commit ``982901a`` with 12 threads, with the ECO's
extractions in a process of their own (``1ec7b60``). The router's violations after each pass (the flow's route
log), against build 17's:

========== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
pass       1        2        3        4        5        7        10       14       15       17
========== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
build 19   30,931   9,377    7,964    1,519    512      233      161      96       49       24
build 17   28,507   8,737    6,911    1,041    554      204      --       30       --       26
========== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========

The first pass took 18 min 38 s (build 17: 20 min 45 s), and the 17 passes about 2 hours. The ECO's extraction of
the routed top, run in its own process, and its repairs in the route's session gave::

   top eco before: 67 slew and 0 capacitance violations, setup -140.8 ps (TNS -3898 ps), hold -62.5 ps
   top eco after repair_design: 21 slew and 0 capacitance violations, setup -140.8 ps (TNS -3827 ps), hold -62.5 ps
   top eco after setup repair: 18 slew and 0 capacitance violations, setup -83.2 ps (TNS -968 ps), hold -62.5 ps
   top eco after hold repair: 18 slew and 0 capacitance violations, setup -83.2 ps (TNS -968 ps), hold 5.0 ps
   top eco: 1317 cells new, resized or moved, 1436 wires removed

Against build 17 (150 slew misses and -337.5 ps before its ECO) the routed top starts with fewer slew misses and a
smaller setup miss, but the setup repair stopped at -83.2 ps, where build 17's reached +5.4 ps. A timing run on
the route before the ECO with the ECO's own SPEF (a scratch ``report_checks`` at SS) puts all of the 40 worst
endpoints on the east half's lane registers, ``u_caches.g_vert_lane[0].u_lane.g_side[1].lane_q`` and
``u_dispatch.g_side[1].ray_lane_q``. The worst, -140.8 ps, starts at ``u_dispatch.extra_tag_low[19]``, behind the
dispatch slot gate, whose clock arrives at 907.4 ps against 701.8 ps at the lane register: about 205 ps of the
path's 1,176 ps go to the late launch clock of the gated registers, and five buffers carry the data from the
dispatch controller to the lane copy east of the SRAM group.

The routed ECO's own route went from 14,312 violations after its first pass (build 17: 7,517) to 35 after its
17th (1,756, 611, 271, 119, 66 and 38 after passes 2, 4, 9, 12, 13 and 16). The stage took 4 hours 19 minutes at a
peak of 30.9 GB. The ECO's extraction of the result, in its own process, gave::

   top eco after: 50 slew and 0 capacitance violations, setup -208.9 ps (TNS -2796 ps), hold 3.2 ps

So the route of the changed nets cost 126 ps of setup (build 17: 58 ps, from +5.4 to -52.8 ps), and build 19 ends
with hold met, fewer slew misses than build 17 (50 against 96) and a larger setup miss (-208.9 against -52.8 ps),
all on the flow's extraction with both corners loaded. The final report, fill, GDS and sign-off of build 19 did not
run in this stop; ``5_route.odb`` is written.

The tree step had balanced every tap within 826 to 854 ps on the placement estimate (5,806 top registers from
797.0 to 886.3 ps, the flow's clock tree log): the dispatch slot gate's tap at 849.8 ps with no delay buffer and
the tap of column 5's lane registers at 849.9 ps with six. On the routed top the first arrives at 907.4 ps and the
second at 701.8 ps. The gate's tap is a run of four BUFx16f stages of up to 150 um from the H-tree root to the
gate at the west end, on plain wires, while the lane registers hang on the H-tree's wide wires; so the estimate that
the taps are balanced on is off by about 200 ps between the two kinds of tap. Which wires the estimate gets wrong
was not traced. Balancing the taps again on the routed extraction, in the routed ECO, is the change that this
calls for; it is not made.
