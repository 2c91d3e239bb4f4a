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
