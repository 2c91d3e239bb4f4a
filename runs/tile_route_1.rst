Tile routability, grouped read multiplexer
==========================================

Run ``tile_route_1``: ``make tile-synth tile-place tile-grt-trial``, then ``make tile-cts tile-grt``, with 8 threads,
on the RTL with ``mhv_tile_read_group`` and the grouped slot order. It follows ``tile_place_1``, whose placement
did not route.

Cause and fix
-------------

In ``tile_place_1`` each read port bit was one flat AND-OR over all 64 words of its slice. Synthesis left the trees
without any order along the slice, so the nets from 64 word bits into six trees crossed each vertical cut of the
2.5 um slice many times, and the scratch column overflowed horizontally.

Each port bit is now the OR of eight group outputs, and each group (words ``8g`` to ``8g + 7``) is a module of
its own, ``mhv_tile_read_group``, that synthesis keeps whole. The slot order in ``flow/tile/slices.tcl`` puts the
eight flops of a group in columns ``2g`` and ``2g + 1`` of the four flop rows of their band, so each group's five
cells sit among its own flops and only eight group outputs per port and bit leave the cluster. The outline, the
slot pitch of three flop widths and the placement density are unchanged.

The flow now reads its own constraints (``flow/tile/mhv_tile.flow.sdc``), which are the func constraints without
the case analysis on ``scan_en``. Repair then buffers the scan enable and fixes hold on the shift paths. Sign-off
still reads the func and shift constraints.

The tile bench was run on the new RTL (``signoff run signoff/mhv_tile.toml -j 3 --only
lock,design,bench,coverage``): lock, design (14 items), bench (9) and coverage (3) passed, and the interval is
still 64 cycles.

Results
-------

Timing is at SS with the stage's own parasitics. The trial is ``global_route -allow_congestion`` on the globally
placed database before resizing and the tree. The flow's global route comes after the tree and post-tree repair.

=================================== ======================= =========================
Figure                              ``tile_place_1``        ``tile_route_1``
=================================== ======================= =========================
cells after synthesis               33,009                  33,194
cell area after synthesis           4,402 um2               4,270 um2
utilization after global placement  50.1%                   47.8%
setup WNS after global placement    -54.9 ps                -14.6 ps
global route overflow, trial        185,244 (61 min)        0 (24 s)
global route overflow, flow         not run                 0
global route wire length            not reached             274,278 um
setup WNS after global route        not reached             +0.10 ps
hold WNS after global route         not reached             +10.0 ps (fast)
cells after global route            not reached             35,764, 4,750 um2
=================================== ======================= =========================

The setup figure after global placement now includes the scan paths. Its worst path runs from a read address
register of slot 1 through a group into the zero test of the compare unit (``u_check.done_v[28]``).

The congestion report of the trial:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              251455        109727           43.64%             0 /  0 /  0
   M3              341119        150394           44.09%             0 /  0 /  0
   M4              262783         59115           22.50%             0 /  0 /  0
   M5              251800         18734            7.44%             0 /  0 /  0
   Total          1107157        337970           30.53%             0 /  0 /  0

The flow's global route needed three extra iterations and ended at 32.1% usage with no overflow.
Its repair inserted 224 hold buffers, after 1,863 in the post-tree repair.

Open
----

The report after global route still lists 178 pins over the 320 ps slew limit, all on the scan enable tree in
FMA0 (one BUFx6f driving 77 SE pins at 377 ps). Repair at global route counted only two violations, so these are
left to the routed database. Detailed routing and sign-off are recorded in ``tile_final_1``.
