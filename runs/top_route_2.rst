Top, second clock tree and global route
=======================================

Run ``top_route_2``: the top built again from synthesis through the clock tree (commit ``5eb9ad4`` for synthesis
and placement, ``a675702`` for the clock tree and its repair), with 8 threads, and global routing started on
the result. The tile was read from its routed views (``6_final``, one corner a session). Figures are at SS with
placement parasitics unless stated.

Crossing wires
--------------

The first global route (``top_route_1``) overflowed by 138,100 at the SRAM group. Counting, on the placed top,
the nets whose pins lie on both sides of a vertical cut (a lower bound on the wires that cross it) and tracing each
back through its buffers to its driver showed why. Each lane copy had its own multiplexer, fixed with it at the
quarter point, so the SRAM word and the capture word, and all 256 bits of ``ray_q`` for the ray lane, travelled to
both copies. The next lane word is now selected once next to its source and registered by both copies.

============ ================ ================
Cut (um)     top_place_2      this run
============ ================ ================
320          1,880            1,395
380          2,356            2,003
440          2,152            1,617
500          1,378            860
560          1,376            837
590          1,899            1,365
650          1,978            1,413
710          1,854            1,332
============ ================ ================

The transform SRAMs span 378 to 518 um and the vertex SRAMs 528 to 618 um. Over the vertex SRAMs only M6 crosses
the band, with about 1,300 tracks after the platform's derating, and M2 and M4 in the 12 um left above and below
them. Synthesis gave 24,828 cells of the top's own logic, 900 fewer than with the copied multiplexers.

Clock tree
----------

The first tree hung all of a column's registers on one tap. Measured on ``top_route_1``'s database, the register
file and SRAM columns had 1,750 and 1,860 sinks and trees 5 to 11 levels deep, the clock gates sat several levels
down and started their own trees there, and the top's registers arrived from 732 to 1,063 ps (the earlier record
gave only the column means, 762 to 789 ps). Three trees were built on that same placement in a scratch build:

========================================================= ==================== ==================
Tree                                                      Top registers (ps)   Tile delay buffers
========================================================= ==================== ==================
first tree, one tap a column                              732 to 1,063         13
taps of at most 400 sinks, gates on the column nets        811 to 953           14
as above, gates moved to their registers and fed from     728 to 877           0
the H-tree root through a trunk of their own
========================================================= ==================== ==================

The last is ``clock_tree.tcl`` now. The placer had left the candidate entry gates 190 um from their 341
registers, next to their enable logic, so each gate is moved to the middle of its registers first. On this run's
placement the top's registers arrive from 701 to 867 ps, the tiles' clock pins at 620 to 660 ps, and every column's
registers come 126 to 160 ps after its tiles, against the tile's insertion of 143.5 ps::

   clock tree: column 0, 0 tap and 0 tile delay buffers, registers at 780.9 ps, 159.6 ps after the tiles
   clock tree: column 3, 0 tap and 0 tile delay buffers, registers at 769.5 ps, 145.8 ps after the tiles
   clock tree: column 7, 0 tap and 1 tile delay buffers, registers at 784.8 ps, 126.3 ps after the tiles
   clock tree: 5508 top registers from 701.0 to 867.0 ps

The trunk and H-tree reach the leaves at about 575 ps with the platform's single-width estimate on M6, and at
about 495 ps with the resistance of the double-width wires that they are routed with. With the tile's 143.5 ps
inside, the tiles' flops come 760 to 800 ps after the pin, against the 595 ps limit, so the insertion target stays
missed. The first stage alone, from the pin across the south tile to the first trunk buffer, takes 95 ps.

Repair after the tree
---------------------

The first repair after this tree started at -589 ps with 1,914 endpoints, nearly all on ``scan_en``. The flow's
constraints gave ``scan_en`` one core period from the mean register arrival to every scan flop and tile. The func
constraints hold it at 0 and the shift constraints time it at 10 ns, so the flow's constraints now give it four
core periods, and its hold check stays. The run was stopped and the tree step run again::

   [INFO RSZ-0094] Found 24 endpoints with setup violations.
       final |      10 |      68 |        3 |      0 |     1 |    -0.0% |  -89.547 |   -95958.6 |      -95.8 |      2 | fill_ready
   [INFO RSZ-0046] Found 3021 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1021 hold buffers.

Setup misses only on ``fill_ready`` (-89.5 ps). Hold is left at -44.5 ps on scan paths between taps.

Global route
------------

The stock global route with 30 iterations was started on the result. A route with no iterations on the same
database, with a congestion report, located the overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3101164        857488           27.65%            29 /  0 / 57663
   M4             2909437        725760           24.95%            28 /  0 / 67690
   M6             1947197        459349           23.59%             8 /  0 / 6335
   M7             1941000         63103            3.25%             0 /  4 / 10795
   Total         16579838       3144779           18.97%            66 / 12 / 186797

The first 20,000 reported gcells hold 88,610 of it: 70,000 across the band between 350 and 650 um, and 18,500
vertically over the south tiles, where only M7 is free and the pin placer had packed the 256 fill data pins into
40 um (11,000) and the AHB-Lite read data into 7 um (3,100). Spreading those pins over their ranges and derating
M5 to M7 by 0.10 instead of 0.25 cut the overflow with no iterations to 134,354 on the same database. Both are in
``global_route_pre.tcl`` now, with the gather's column words, in ``top_route_3``.
