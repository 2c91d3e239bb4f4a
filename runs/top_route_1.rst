Top clock tree and global route, first run
==========================================

Run ``top_route_1``: the clock tree and global route steps of the flow (``do-cts`` and ``do-grt`` of the flow's
Makefile, which skip the dependency check, so that the tile views that were rewritten meanwhile did not restart
synthesis) on build 3 of ``top_place_2``, with 6 threads. The tile was read from its routed views (``6_final``,
clock tree path 67.6/90.0 ps at SS). Figures are at SS unless stated, from the functional constraints with placement parasitics on
``4_cts.odb``, since the global route did not finish; the run table's row carries these.

Clock tree
----------

``clock_tree.tcl`` takes the SRAM clock pins off the tree, places 29 BUFx16f buffers as the trunk from the
southwest pin to the middle of the band and a three-level H-tree to the eight tile columns (a stage about every
150 um), gives their nets a double width and spacing rule on M6 and M7, hangs each column's two tile clock pins on
its leaf, and moves the column's registers and clock gates to a tap on the net before the leaf. The tree builder
then adds local trees below the taps, the six clock gates and ``hclk`` only. ``clock_tree_post.tcl`` puts each SRAM
clock pin on the net of the nearest register of its column, delays the taps to the latest column and the tiles
until the registers come the tile's insertion delay (92.8 ps, the largest value of its clock tree path) after the
tile clock pins, and repairs timing on the constraints read again with the tree built.

::

   clock tree: tile insertion delay 92.8 ps
   clock tree: column 0, 1 tap and 3 tile delay buffers, registers at 788.7 ps, 87.6 ps after the tiles
   clock tree: column 1, 1 tap and 1 tile delay buffers, registers at 761.6 ps, 112.7 ps after the tiles
   clock tree: column 7, 3 tap and 2 tile delay buffers, registers at 765.0 ps, 96.4 ps after the tiles
   [INFO RSZ-0046] Found 1907 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4477 hold buffers.

Two faults of the first attempt were fixed on the way. The scripted buffers landed on tap cells (DPL-0033), so
the site search now keeps clear of fixed cells. With stages every 90 um, and the local trees below the leaves, the
registers arrived 120 to 200 ps after the tiles against 93 ps; the taps now hang one stage earlier and the tiles
get their own delay buffers.

=================================== ===================== ==================================
Figure                              Value                 Limit or plan
=================================== ===================== ==================================
pin to tile clock pin, SS (ps)      669 to 701            400 planned
pin to top registers, SS (ps)       762 to 789            595 with derate, planned
registers after tile pins (ps)      88 to 113             93 (tile insertion)
cells after repair                  48,142 (6,675 um2)    --
setup WNS after repair (ps)         -102.3                0
setup TNS after repair (ps)         -531                  0
hold WNS after repair (ps)          +8.0                  0
=================================== ===================== ==================================

The trunk and H-tree cost about 60 ps a 150 um stage at SS. From the southwest pin to the middle and back out to
the end columns is about 1,100 um, so the planned 400 ps to the tile pins cannot be met with this topology and
these wire estimates. The worst setup path after repair is the dispatch strobe ``start_q[15]``. ``signoff run
--early`` on ``4_cts.odb`` passed lock, placement (taps), exceptions, constrained and sdc.

Global route
------------

The stock global route (30 congestion iterations) had not converged after 9 extra iterations of about 3 minutes
each, so it was stopped and run again with 5 iterations, ``-allow_congestion`` and a congestion report, to locate
the overflow (``GLOBAL_ROUTE_ARGS`` on the command line, not in the configuration). Taking the tree builder's
double-spacing rule off its nets (``global_route_pre.tcl``) did not change it. That run took 67 minutes and ended
with:

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3102540       1194698           38.51%            13 /  2 / 57139
   M3             3800774       1110955           29.23%             2 / 10 / 25515
   M4             2909437        914988           31.45%            15 /  1 / 28373
   M5             2880266        528931           18.36%             2 /  6 / 9255
   M6             1947197        457967           23.52%            17 /  1 / 16493
   M7             1941000        129070            6.65%             2 /  4 / 1325
   Total         16581214       4336609           26.15%            51 / 24 / 138100

The overflow is local: a quarter of the resources are in use. The report lists its first 20,000 gcells (41,154 of
the overflow), and 95% of that lies between x = 300 and 700 um, around the SRAM group:

================================ ================
Where (reported gcells)          Overflow
================================ ================
band, horizontal                 14,173
south tiles, vertical            10,717
south tiles, horizontal          8,357
north tiles, both                6,101
band, vertical                   1,806
================================ ================

The six cache SRAMs fill 84 of the band's 96 um at the middle, and their views block M1 to M4, so M6 is the only
horizontal layer across the 240 um of the SRAM group. The tiles' views block M1 to M6, so only M7 crosses them, and
the gcells over the tiles next to the SRAM group take the detours, with no horizontal capacity at all.
The lane copies need the SRAM words in both halves of the band, so about twice a lane's width crosses the SRAM
group, beside the fill data, the gather chain and the candidate words. The congestion is a floorplan limit of the
band, and detailed routing was not started.

Open
----

- Global route overflow of 138,100, at the SRAM group. A horizontal channel across the group (the vertex SRAMs
  lower in the band, or turned), and the lane copies fed from a single crossing register, are the next floorplan
  changes.
- Insertion delay 762 to 789 ps against 595 ps planned, from the trunk's length.
- Detailed route, fill, GDS and the whole sign-off run are not done, because ``6_final`` does not exist.
