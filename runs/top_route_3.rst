Top, routing channel at the SRAM group
======================================

Run ``top_route_3``: two builds of the top from synthesis through global routing, side by side, with the gather's
column words, the south-edge pins spread before global routing and M5 to M7 derated by 0.10 (commit ``5dafc70``).
Build 4 also spread the pins clear of the M7 straps, so its content is that of commit ``f1a0d76``.
Build 3 kept the 4:1 outline around the tile rows (band 95.58 um). Build 4 gave the band a 22 um channel beside
the vertex SRAMs (``TOP_BAND_CHANNEL=22`` on the command line, band 110.16 um, die 1103.76 x 275.94 um), which is
now the setting in ``flow/top/config.mk``. Build 3 ran with 8 threads and build 4 with 6. Both read the tile's
routed views. Figures are at SS with placement
parasitics.

Global route
------------

.. image:: top_route_3.png

Build 4 after its clock tree: red the lane registers, blue the load multiplexers, green the clock tree's buffers.


=============================================== =================== ===================
Figure                                          Build 3             Build 4
=============================================== =================== ===================
band height (um)                                95.58               110.16
die (um)                                        1045.44 x 261.36    1103.76 x 275.94
overflow, route with no iterations              142,764             169,574
overflow after the stock iterations             not converged       0 after 20
=============================================== =================== ===================

Build 3 had not converged after 30 iterations and started dropping the H-tree's non-default rules (GRT-0273), so
it was stopped. Build 4 ended::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3960481       1009445           25.49%             0 /  0 /  0
   M4             3735156        880736           23.58%             0 /  0 /  0
   M6             3164033        690709           21.83%             0 /  0 /  0
   Total         23092044       3790513           16.41%             0 /  0 /  0

The overflow with no iterations is not a guide here: build 4 started higher than build 3 and still converged,
because its straight first routes over the SRAM bodies (on M6 only) could move into the channel. In build 3 the
overflow sat over the transform and vertex SRAM bodies at y = 110 to 145 um, with the gaps between the SRAMs
nearly clear, so the crossing wires, not the pin escapes at the SRAM edges, need the room.

Global routing gives the area over the tiles no capacity on any layer, M7 included, though the tile's abstract
obstructs only M1 to M6. Removing the tile's M6 obstruction or every power strap in a scratch session did not
change that. The fill, AHB-Lite and scan nets from the south edge are counted as overflow over the south tiles
(about 12,000 in each build before iterations). Spreading the pins over their ranges halved that figure, and
build 4 resolved the rest in its iterations.

Clock tree and repair
---------------------

======================================== ==================== ====================
Figure                                   Build 3              Build 4
======================================== ==================== ====================
top registers (ps)                       702 to 883           714 to 862
tile clock pins (ps)                     623 to 679           622 to 692
setup after the tree's repair            -137.0 ps, 1 path    -242.3 ps, 26 paths
hold buffers                             6,904                5,319
======================================== ==================== ====================

In build 3 only ``fill_ready`` misses. In build 4 the worst path runs inside the candidate buffer, from
``u_cand_in.newest_q`` to ``u_cand_in.cand_entry_head`` (-239.1 ps in a separate timing session). Its launch
clock arrives at 792.8 ps and its capture clock at 682.3 ps, so 110 ps of the miss is skew between two taps, and
its data path of 1,299 ps crosses the candidate entries through a chain of repair buffers. The spread of the top's
register arrivals (148 ps in build 4) has to come down for this path.

Repair after global routing
---------------------------

The flow's repair in the global route step of build 4 ran ``repair_design`` for 42 minutes and then
``repair_timing`` with global-route parasitics, which found 800 setup endpoints and left the worst at -248.6 ps
on ``u_dispatch.g_side[1].ray_lane_q[59]``, the east copy of the ray lane, through 1,100 iterations. It then
stopped in its incremental route::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (1116, 207) usage=65535 limit=3400

so the step wrote no database. The step now routes without the repair (``SKIP_INCREMENTAL_REPAIR``), and the
routed top is left to be repaired by ECO. The ray lane's east copy sits halfway between ``ray_q`` and the east
end, and both moved with the wider die, so its path is the first to read after routing.

The global route of build 4 was run again without the repair (the setting of commit ``ceb9b5e``) and again ended with
no overflow. Detailed routing was started on it with 8 threads. Its first pass stood at 40% with 7,029 violations
after 16 minutes (15 to 17 GB), and it had not finished when this record was written, so there is no routed top,
GDS or sign-off run of the top yet.
