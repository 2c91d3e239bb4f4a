Tile placement, first full-size run
===================================

Run ``tile_place_1``: ``make tile-place`` at commit fe503e1 with 4 threads, RTL at N_FMA = 2. The tile was
synthesized, floorplanned, scan-swapped and stitched, slice-placed and globally placed at 1,176 ps.

Size
----

Synthesis gave 33,009 cells and 4,402 um2, against the plan's estimate of 25,000 cells. The two FMA pipelines are
about 15,500 cells and the scratch with its six read ports about 11,700. N_FMA is at the bottom of its accepted
range, so no choice of N_FMA brings the count nearer 25,000, and the planned tile size in the specification is
corrected to the measured one. The core was sized as the synthesized area times 1.15 for scan, tree and repair, over
0.54, at 1.5:1: 119.448 x 79.650 um (2,212 sites by 295 rows), in a 121.608 x 81.810 um die.

After global placement the tile holds 34,218 instances and 4,770 um2 of cells (50.1% of the core). The slice figure
is 100% (2,304 sliced bits in their slots), and the floorplan check passes all 18 items.

Timing
------

With placement parasitics at SS (LVT and RVT libraries, ideal clocks):

::

   tns max -773.24
   wns max -54.89
   worst slack min 14.37

The worst path starts at ``rst_n`` with the full half-period input budget, fans out to 47 loads and ends in a weak
AO21 at ``u_seq.g_slot[1].addr_b_q[1]``. Next are FMA1's result bits (-44 to -26 ps), ``u_check.accept_q`` (-17 ps)
and the done outputs (-8 ps). The slack is inside the 5% of the period (-59 ps) allowed at placement. Registering
``rst_n`` once inside the tile removes the first group of paths and is the next RTL change.

Routing trial
-------------

A global route of the first placement overflowed by 185,244 after 61 minutes, almost all of it horizontal and all
of it in the scratch column. Widening the column from 43 to 65 um took the overflow at 10 router iterations from
39k to 36k, and fencing the read-multiplexer logic into a central strip made it 45k. Each word bit feeds the three
read ports of FMA0 in the west and the three of FMA1 in the east, and the synthesized AND-OR trees have no order
along the slice, so many more nets cross each vertical cut of a slice than its 2.5 um of height has horizontal
tracks. The tile is not routable as placed. This is the main open item of the tile.

Not run: clock tree, routing, hold repair, the fast corner.
