Top, build 12: the cache SRAMs' middle gap over the fill channel
=================================================================

Build 12 is build 10's netlist (RTL ``495d267``) with the register files' place and grid of commit ``7540e78``
and the middle gap of commit ``12b9a9e``. It ran from floorplan to global route with 8 threads; its detailed route
was queued behind the global route. This record covers why the gap moved, what the placement and the tree gave,
and where the global route stands.

The change
----------

Build 10's last global route stopped with 152 overflow on M6 and M7 at both edges of the old 10 um middle gap at
the die's middle (runs/top_final_5.rst). The fill pins lie in the channel between columns 3 and 4 (x 576.2 to
586.2 um), which opened in front of the first vertex SRAM's capture side. On build 10's placement the fill path's
821 registers lay at x 549.5 / 578.0 / 584.2 um (10th, 50th and 90th percentile), mostly east of that vertex SRAM,
so its 256-bit transform write bus crossed the 84 um vertex SRAM on M6 and then the gap, on its way to the
transform SRAMs' write pins.

Commit ``12b9a9e`` centres a 20 um middle gap on that channel (x 571.2 to 591.3 um): the transform SRAMs now lie
at x 431.4, 484.7 and 537.9 um (R0, pins west), the vertex SRAMs at 591.3, 628.0 and 664.7 um (MY, pins east).
The fill path's registers were placed at x 572.4 / 578.8 / 585.5 um, inside the gap, and its write buses leave it
to each side (``where.tcl`` census of ``3_place.odb``, scratch).

Placement and tree
------------------

On the placement estimate after the tree (``4_cts.odb``, a scratch timing session), build 12 gives a worst setup
slack of -158.1 ps and TNS -3,779 ps at SS against -149.7 ps and -21,100 ps for build 10: the fill entries left
the worst 30 endpoints; the candidate entries at the west edge remain the worst. The tree put the 5,806 top
registers at 705.7 to 836.4 ps with 5,680 hold buffers (build 10: 712 to 895 ps, 7,629).

Global route
------------

=============================================== ========= ============ ========= ======= ==========
Global route, build 12 (build 10)               setup     TNS          hold FF   slew    overflow
=============================================== ========= ============ ========= ======= ==========
first route, before repair                      -546.1    -71,470      -95.3     768     0
round 1, after its repairs (estimate)           -62.8     -908         -28.1     23      --
round 1, after its new route                    -582.3    -54,156      -42.4     368     0
                                                (-313.4)  (-30,278)    (-22.3)   (248)   (0)
round 2, after its repairs (estimate)           -174.4    -2,487       +25.0     67      --
                                                (-143.5)  (-215)       (+25.0)   (40)
round 2, after its new route                    -840.6    -79,956      -0.2      334     304
                                                (-264.0)  (-27,785)    (-30.4)   (109)   (229)
=============================================== ========= ============ ========= ======= ==========

Round 1's hold repair stopped at -28.1 ps on the scan input of ``u_caches.u_interlock.stage_blocks_q[19]``
(RSZ-0064, 467 buffers, against 5,330 on build 10); round 2 repaired hold to its 25 ps margin. The first round's
route needed 24 extra iterations and ended without overflow; the second's did not::

   M2             3955884       1098214           27.76%             1 /  0 /  2
   M4             3733737        890178           23.84%             1 /  0 /  6
   M6             3164033        646254           20.43%             2 /  1 / 194
   M7             3187713         94242            2.96%             0 /  2 / 102
   Total         23057431       4009251           17.39%             4 /  3 / 304
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO GRT-0303] Global routing runtime = 01:48:38

During that route the router also took the wide rule off the trunk net ``clock_trunk_4_clk`` (GRT-0273). Its
congestion report (``congestion_post_repair_2.rpt``) lists horizontal edges at x 570 to 571 um, y 128 to 150 um
(the gap's west edge, where the transform SRAM ``u_xform_ram2`` starts), at x 591 to 593 um, y 131 to 145 um (the
gap's east edge) and at x 670 to 690 um, y 160 to 170 um (the east edge of ``u_vert_ram2``), each one track over a
capacity of 6 to 8. Their nets are repair buffers, the transform write data, the lanes' ``lane_next`` and one fill
data net.

Cause
-----

The write pins of each SRAM are dense and sit at the band's middle. The transform SRAM's 256 ``wd_in`` pins lie in
12.2 um of its west edge (y 134.1 to 146.3 um as placed), the vertex SRAM's 128 ``wd_in`` pins in 36.6 um of its
east edge (y 135.2 to 171.7 um), both on M4 (the kit's LEFs). A write bus runs at those heights to every SRAM of
its group, over the SRAMs on M6, the only horizontal layer there, and the lanes, anchored at the band's middle
(y about 138 um), and the H-tree's root and first level, at the same height, cross the same edges. Moving the gap
took the transform write bus off the first vertex SRAM but did not lower the demand where the buses meet the SRAM
edges.

Nets with pins on both sides of a vertical line through the placed top (``4_cts.odb``, scratch count, nets of a
port counted on the west side): 1,476 at the gap's west edge (x 570.5 um) and 1,930 at the east edge of the
vertex SRAMs (x 681 um), against 1,481 and 1,587 at the corresponding lines of build 10 (x 546.5 and 647.5 um). Over a vertex SRAM only
M6 is free, so the 84 um wall leaves about 1,000 M6 tracks after the grid and the top's 0.10 adjustment,
plus M2, M4 and M6 in the two 13 um strips above and below it.

The last route (resistance-aware, M5 to M7 at the top's 0.10 adjustment) went through 29 extra iterations,
took the wide rule off ``clock_trunk_4_clk`` again and ran a second set, then stopped the stage::

   M6             3164033        659522           20.84%             1 /  1 / 80
   M7             3187713        118633            3.72%             0 /  2 / 109
   Total         23057431       4011971           17.40%             3 /  3 / 197
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its report ``congestion_final.rpt`` is byte for byte the second round's ``congestion_post_repair_2.rpt`` (the same 17 edges at the gap's edges and at ``u_vert_ram2``), so which route wrote those edges is not known. Build 10's last route at the same setting had stopped with 152. Build 12 has no routed database, and its
detailed route did not start.

Setup after the second route (-840.6 ps) is worse than build 10's (-264.0 ps): the round's repairs met -174.4 ps
on their estimate, and the route took it back; its worst paths were not read. The first-route figures show the
same: the placement estimate is better than build 10's, the routed estimate worse.

Hold buffers in the gap
-----------------------

The tree step's hold repair put 5,680 buffers into build 12 and 3,000 of them lie at x 560 to 600 um, in and
around the 20 um gap (scratch census of ``4_cts.odb`` in 40 um bins; 346 more at 520 to 560 um). Followed to the
first cell that is not a hold buffer, 1,077 of those 3,000 end at the scan inputs of the fill entry registers and
415 at the write data pins of ``u_xform_ram2`` and ``u_vert_ram0``. The chains are stitched in a serpentine over
the placement (``flow/top/scan_reorder.tcl``), so neighbouring fill entry registers of different entries, each
behind its own clock gate, follow each other on a chain. Build 8, which routed, had 5,372 such buffers spread over
x 480 to 600 um (1,089, 448 and 1,731 in the three bins) and 1,234 at x 360 to 400 um. So the gap held the fill
path's 821 registers, its write multiplexers and 3,000 hold buffers in 20 um, and both its edges overflowed.

Commit ``6c37b3d`` widens the gap to 40 um; build 13 runs on it (same netlist, floorplan to global route). Its
tree put the top's registers at 693.9 to 914.1 ps and its hold repair added 8,794 buffers, 4,572 of them at x 560
to 600 um (the gap is now x 561.2 to 601.2 um); 1,291 of those end at the fill entries' scan inputs and 352 at
``u_vert_ram0``'s write data. The wider gap did not spread the buffers: their number follows the hold requirement,
not the room. Build 13's global route was still running at the last commit.

Scan order
----------

The scan inputs need the buffers because a chain hop between two clock gates' trees carries the difference of
their insertion delays as a hold requirement. The chains were ordered in plain y order within each serpentine
column, so the fill entries' registers, three gates of 266 each placed together, alternated between gates. Commit
``cd9a6d9`` keeps the flops behind one clock gate together within each column (``flow/top/scan_order.tcl``). On
build 12's global placement (``3_3_place_gp.odb``, scratch session that reorders without writing) the top's core
chains change clock net 53, 14 and 57 times instead of 507, 113 and 685, with 12,445, 2,806 and 14,465 um of
chain instead of 11,378, 2,615 and 11,865 um; the fabric chain (71 flops, one clock net) is unchanged. Build 14
runs on it (same netlist, 40 um gap, floorplan to global route).

Build 14's tree put the top's registers at 668.4 to 863.7 ps, and its hold repair added 4,931 buffers (build 12:
5,680, build 13: 8,794). Of the 2,869 at x 560 to 600 um, 59 end at the fill entries' scan inputs (1,291 on
build 13), 372 and 191 at the write data of ``u_vert_ram0`` and ``u_xform_ram2``. Traced upstream to the first
cell that is not a hold buffer, 1,786 of them follow a synthesized gate, 815 a fill entry register's output and
264 a repair buffer; which paths the gates lie on was not traced. At the west edge x 0 to 40 um holds 750
(1,240 on build 13, where 592 of them end at the candidate entries' scan and data inputs). Build 14's global route was running at the last
commit.

Flow change
-----------

The second round's own route took 1 h 49 min and is read by nothing but the log: the last route
(``global_route_final.tcl``) starts from a cleared router and takes its slack from the placement estimate.
Commit ``541d306`` leaves it out, so the last round's repairs go straight to the last route. Build 12 still ran
it, as it had started before that commit.

Routed ECO, dry run
-------------------

``flow/top/detail_route_post.tcl`` had not run since it moved into the detailed route's session. A scratch session
loaded build 8b's routed database (``5_2_route.odb``), replaced ``detailed_route`` by a stub and sourced the script
from inside a procedure, as the flow's step hook does. It wrote the database, extracted, and repaired on the flow's
extraction::

   top eco before: 30 slew and 0 capacitance violations, setup -94.8 ps (TNS -277 ps), hold -13.7 ps
   top eco after setup repair: 7 slew and 0 capacitance violations, setup 5.0 ps (TNS 0 ps), hold -13.7 ps
   top eco after hold repair: 7 slew and 0 capacitance violations, setup 5.0 ps (TNS 0 ps), hold 5.0 ps
   top eco: 211 cells new, resized or moved, 235 wires removed

It then routed the changed nets globally and extracted again; its last line (hold -18.9 ps) is from a design whose
235 changed nets had no detailed wires, so it says nothing about the ECO's result. The run shows that the script
runs through without an error; the ECO inside a real detailed route has not run.

