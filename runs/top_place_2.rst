Top placement, second run
=========================

Run ``top_place_2``: the flow's ``place`` target (``make top-place`` and the resize and detailed placement
steps after it), with the settings of ``flow/top/top.mk`` and 6 threads, in three builds, and the flow's placement
repair step (``3_6_place_repair_timing``) on build 3. The tile was read from its views of the placed tile
(``3_3_place_gp``, no clock tree) up to the global placement of builds 1 and 2, and from its clock-tree views
(``4_cts``) after that, for all of build 3 and for every figure below. All figures are at SS with placement
parasitics and ideal clocks, from the functional constraints (``flow/top/mhv_top.func.sdc``), in an OpenROAD
session of their own.

====== ============================================================================================================
Build  Content
====== ============================================================================================================
1      the serpentine order and the pin fix, stitched before the last global placement only, with the RTL of
       ``top_place_1``
2      lane registers, ray lane strobes and the ready enables copied, lane copies fixed at the quarter points
3      build 2 with one reset copy for each unit, the lane multiplexers, ``ray_q``, the gather links and the ready
       and valid gates fixed as well
====== ============================================================================================================

Scan order
----------

In ``top_place_1`` the chains were stitched after the first global placement and the ports were placed below their
ends, but the last global placement then moved the stitched flops. In build 1 the end of chain 33 drifted to the
west edge, 616 um from its ``scan_out`` pin, and that of chain 32 215 um (``scan_out[33]`` -26.5 ps with only its
output delay and 5 buffers of wire). The pin placement also took the position of the last sink of the ``scan_out``
net, which is any functional load of the last flop, instead of its driver.

The chains are now stitched twice. ``scan_stitch.tcl`` stitches them after the first global placement, and the
pins are put below the chain ends (with the driver of the ``scan_out`` net). After the last global placement
``scan_reorder.tcl`` splits the core flops again at the midpoints between one chain's ``scan_out`` pin and the next
chain's ``scan_in`` pin, runs the same serpentine of columns in each part, keeps the port buffers and removes the
repair buffers of the old order. Each chain then starts next to its ``scan_in`` pin and ends next to its
``scan_out`` pin. The chains never mix clocks, and the synchronizers are outside every chain.

====================== ========================= =========================
Chain end              Build 1 (um from pin)     Build 2 (um from pin)
====================== ========================= =========================
``scan_out[32]``       214                       88
``scan_out[33]``       616                       109
``scan_out[34]``       88                        88
``scan_in[32..34]``    87 to 97                  87 to 143
====================== ========================= =========================

The split follows the final placement, which put most flops west of the SRAMs, so the core chains hold 3,098,
1,593 and 810 flops in build 2 (1,681 each in build 1). The fabric chain (71 flops) ends about 230 um from its pins,
because the last placement moves the AHB-Lite logic west. Its paths have over 700 ps of slack. The chain description
is written to ``scan_chains.txt`` in the results folder.

Lane paths
----------

Build 1 showed the cause of the functional misses:

::

   worst slack max -367.3
   u_caches.g_vert_lane[0].u_lane.capture_q[54]  -> u_tile15/load_data[54]   -367.3
   u_caches.g_vert_lane[].u_lane.capture_q[]     -> u_tile7/load_data[]      -344.3 (39 endpoints)
   core_rst_n_q                                  -> res_valid                -166.5
   u_regs.u_core.ctrl_q[1]                       -> fill_ready               -150.3

Each lane register sat at its SRAM in the middle of the band and drove 16 load multiplexers spread over the
whole band, up to 470 um to the end tiles. At SS a buffered wire costs about 2 ps per um here, so the far tiles
cannot be reached in a period. The lane paths make up 9 of the 10 worst groups.

Every lane is now registered twice (``SIDES = 2`` in ``mhv_caches``, ``mhv_lane_xform``, ``mhv_lane_vert`` and
``mhv_dispatch``), once for columns 0 to 3 and once for columns 4 to 7, with its own load flags, and each copy is
fixed halfway between its source (the SRAM pin edge, or the middle of the band for the ray lane) and the far end of
its half. The ray lane multiplexer takes a one-hot copy of the slot phase, loaded with the next phase, instead of a
decode of the slot counter. The enables of ``cand_ready`` and ``fill_ready`` come from copies of the CTRL bits, and
the stretched core reset from one copy for each unit. The copies are ``keep`` registers with the same inputs as
the originals, so every cycle is unchanged. The top bench passed all 14 runs after each change with the same
workload figures (start 2,039.2 ns, end 3,243.4 ns, 4.00 cycles per candidate), and the unit benches of the data
path passed with the default of one copy.

Build 2 removed the lane paths from the list, but the placer put the ray lane multiplexers next to ``ray_q`` in
the west, so the east copy's strobe crossed the band twice (``phase_q`` to ``ray_lane_q`` -459.6 ps). Build 3 also
fixes each copy's own multiplexer with it, ``ray_q`` halfway between the west edge and the east copy, the gather
links between the columns of their pairs and the gates of the three ready and valid ports at their pins.

Results
-------

Build 3 leaves two groups at ``3_place``, before any timing repair: the dispatch strobes ``start_q`` from the
candidate judge, through an AND4x1 with a 285 ps slew (-231.3 ps, 6 endpoints), and ``fill_ready`` from the core
reset synchronizer at the west end, 440 um from the fill pins (-141.5 ps). The flow's placement repair step
(``3_6_place_repair_timing``, ``repair_timing`` on the detailed placement with the flow constraints) resized 160
cells and added 7 buffers and 9 hold buffers:

::

   worst slack max -53.6
   fill_ready (output)                   501.0  554.6  -53.6 (VIOLATED)
   u_regs.u_ahb.hresp$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 2441.2 1708.5  732.7 (MET)
   tns max -53.6

=========================== =========== =========== =========== ===============
Figure (SS)                 Build 1     Build 2     Build 3     Build 3 repaired
=========================== =========== =========== =========== ===============
core_clk WNS (ps)           -219.4      -459.6      -231.3      -53.6
core_clk TNS (ps)           -6,384      -30,538     -868        -53.6
fabric_clk WNS (ps)         +726.4      +739.5      +732.2      +732.7
worst lane to tile (ps)     -147.4      none        none        none
hold WNS, ideal (ps)        -11.0       -9.0        -8.8        +0.2
standard cells              36,261      37,576      42,161      42,162
cell area (um2)             5,116       5,284       6,102       6,105
core chains (flops)         1,681 each  3,098 to    1,481 to    1,481 to
                                        810         2,024       2,024
farthest chain end (um)     616         109         123         123
=========================== =========== =========== =========== ===============

Build 3 repaired is inside the 5% of the period allowed at placement (-58.8 ps) in both clocks. The clock tree
step starts from ``3_place`` and repairs again on the built tree. The only miss is ``fill_ready``, whose AND
takes the synchronized reset, and the synchronizer cannot be copied without changing its behaviour.

The clock-tree views carry the tile's insertion as a clock tree path, which ideal clocks add on the tile's side of
each boundary path only. With them, build 1's worst path is a done port into a gather link that the placer left a
pair away (-219.4 ps), and its lane paths read -147.4 ps, against -367.3 ps with the views of the placed tile.
Once the tree delays the top's registers by the same insertion, both kinds of boundary path move back by it.

The picture (``runs/top_place_2.png``, ``make top-figure`` on build 3 at ``3_place``) shows the band with the
lane copies, the ray lane and the capture registers in red, the load multiplexers in blue at the tile pins, the
other cells in grey and the tiles and SRAMs hatched.

Not run: clock tree, routing, the fast corner except for hold at ideal clocks.
