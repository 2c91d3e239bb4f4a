Top, build 17: detailed route and routed ECO
============================================

Build 17 is build 16's tree (RTL ``495d267``, tree changes of commits ``a1a3fc3`` and ``8b71a38``) with the repair
round's clock nets on the placement estimate (commit ``d9ea4be``), whose last global route ended without overflow
at setup -364.9 ps, TNS -2,250 ps and hold -8.2 ps on its estimate (runs/top_final_7.rst). Its tiles are the first
outline's (``build/s-tile-3``). The detailed route, the routed ECO in its session, fill, the final report and the
GDS ran from ``5_1_grt.odb`` with 12 threads at commit ``96e9818``, which caps the router at 16 passes.

Detailed route
--------------

The first start was stopped by the end of the previous stop during the router's first pass. Started again, the
router took 2 hours 37 minutes for 17 passes, against 3.6 hours for 23 passes on build 14r1, which had 15,830 hold
buffers to this build's 9,487:

========== ======== ======== ======== ======== ======== ======== ======== ======== ========
pass       1        2        3        4        5        6        7        12       14       17
========== ======== ======== ======== ======== ======== ======== ======== ======== ========
build 17   28,507   8,737    6,911    1,041    554      388      204      67       30       26
build 14r1 33,782   13,543   11,798   4,305    3,093    2,192    1,946    684      437      247
========== ======== ======== ======== ======== ======== ======== ======== ======== ========

Routed ECO
----------

The ECO extracted the routed top and read it at both corners (``detail_route_post.tcl``)::

   top eco before: 150 slew and 0 capacitance violations, setup -337.5 ps (TNS -2095 ps), hold -67.1 ps
   top eco after repair_design: 102 slew and 0 capacitance violations, setup -97.2 ps (TNS -635 ps), hold -67.1 ps
   top eco after setup repair: 98 slew and 0 capacitance violations, setup 5.4 ps (TNS 0 ps), hold -67.1 ps
   top eco after hold repair: 98 slew and 0 capacitance violations, setup 5.4 ps (TNS 0 ps), hold 5.1 ps
   top eco: 692 cells new, resized or moved, 757 wires removed

The changed nets were routed again in the same session, again for 17 passes, from 7,517 violations after the first
to 30 after the last (about two hours). The stage took 4 hours 43 minutes in all, at a peak of 26.9 GB. After that
route the ECO's own extraction gave::

   top eco after: 96 slew and 0 capacitance violations, setup -52.8 ps (TNS -53 ps), hold 4.9 ps

The 30 violations left are 15 shorts, 12 metal spacing, 2 cut spacing and 1 end-of-line keep-out, all on M6 and V5
between y 131 and 140 um in the band, at x 421, 480, 528, 652 and 675 to 680 um. Most of them are between bits of
the transform SRAMs' write data (``u_caches.u_fill_in.xform_write_data``) and between those bits and the clock
trunk nets ``clock_trunk_3_clk`` and ``clock_trunk_4_clk``, which run east to west on M6 there (the flow's route
report of build 17). The ECO's figures are on the flow's extraction with both corners loaded in one session, and
sign-off's may differ.

Sign-off
--------

Fill, the final report and the GDS followed in 12 minutes. The timing groups of sign-off ran on the routed top
(``signoff run signoff/mhv_top.toml -j 4 --only parasitics,slack,clocks,electrical``, ``build/s-top-17t``), with
the tiles of ``build/s-tile-3``::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 96 pins over; worst _30636_/C2 1.274 ns (at most 0.32), _30509_/A2 1.2 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.05278 ns (at least 0), u_dispatch.phase_q[1]$_SDFF_PP0_/QN to
         u_dispatch.g_side[1].ray_lane_q[23]$_DFF_P_/D; 59 of 14236 endpoints miss, by 0.3803 ns in all
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.063932 ns (at most 0.0588), u_cand_in.g_entry[0].entry_q[259]$_DFF_P_/CLK
         at 0.7996, mean 0.7357; 72 of 1723 port registers over

================================== ======================================= ===============================
Figure                             build 17                                build 8b
================================== ======================================= ===============================
setup, SS                          -52.8 ps, 59 endpoints, TNS -380.3 ps   -97.3 ps, 23 endpoints
hold, SS / TT / FF                 +34.3 / +16.4 / +4.9 ps                 met / -0.2 / -13.1 ps
slew over the limit, SS / TT / FF  96 / 71 / 66 pins                       28 / 9 / 6 pins
clock-pin slew, TT                 43.2 ps                                 179.2 ps
port-register skew, SS / FF        63.9 / 71.3 ps (limit 58.8)             met
router violations                  30                                      2
================================== ======================================= ===============================

Hold is met at every corner and in both modes for the first time on a routed top, and the shift mode meets setup.
The sign-off setup figure equals the ECO's own (-52.8 ps). The port-register skew misses at the candidate
buffer's entries (``u_cand_in``), whose clock arrives up to 64 ps after the mean of the core clock's port registers.

The slew misses are not on long straight nets. 80 nets carry the 96 pins, and 64 of them are routed from the
middle gap (x 580 um) to x 720 to 730 um out of the band: north or south through the channels between tiles and
along the die edge (y 0 to 1 um or 274 to 275 um), around the vertex SRAM group. ``net20536``, a two-pin net from
``place20541`` (BUFx4) at x 740 um to ``_30636_`` at x 634 um, both at y 190 um, goes up to the die's north edge
at x 707 um, west along it to x 586 um and back into the band (the routed DEF of build 17).

The layout picture (``top_final_8.png``, made by ``make top-figure`` from the routed database) marks the hold
buffers in orange: they stand at the west end around the register files, in the middle gap between the
transform and vertex SRAM groups, and on the west side of each transform SRAM.

.. image:: top_final_8.png

The flat clock-tree check (``make check-clock-tree``, both netlists with the flow's SPEF of each level, SS)::

   CHECK mhv_top_clock_tree_ss_insertion_core_clk FAIL 853.8 ps core_clk insertion delay, latest of 66614 registers
   at u_cand_in.g_entry[0].entry_q[259]$_DFF_P_/CLK, limit 595 ps
   CHECK mhv_top_clock_tree_ss_skew_core_clk FAIL 213.8 ps core_clk skew, earliest u_commit.u_rob_ram0.u_macro/rclk,
   latest u_cand_in.g_entry[0].entry_q[259]$_DFF_P_/CLK, limit 100 ps

Build 8b gave 823.9 ps and 127.3 ps. The earliest sink is now a register file's read clock pin, which commit
``8b71a38`` put on the root net of a local tree, so that the macros are clocked ahead of the registers.

The whole ``signoff`` run (``signoff run signoff/mhv_top.toml -j 3``, ``build/s-top-17``) had passed lock, size,
structure, equiv, design, crossings, placement, bench, rtl, grid, coverage, power, parasitics, corners and macros
when this record was written, and had failed these::

   FAIL  lvs          5 of 7 items passed
         fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 46.734 111.123 um,
         on M2 at 46.734 111.663 um, on M2 at 583.674 114.903 um, on M2 at 621.294 120.843 um, on M2 at 621.294
         121.383 um and 2 more
         fail shorts: 1 shorts: net15301 to net15426
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 1.8106 % (at most 1.5), 11.4 mV at clock_gate_tap_u_cand_in_g_entry__0___u_entry_gate_u_icg_1
         (457.38, 136.89)
         fail drop/VSS: 1.8322 % (at most 1.5), 11.5 mV at clock_tap_0_0 (40.392, 129.6)

   FAIL  gatesim      0 of 22 items passed
         fail synth/test=workload: fails from seed1: BENCH FAIL, after: MISMATCH at 9.120 ns [] hreadyout 1 hresp 1
         with no access in its data phase

Every test fails in the same way on the synthesized and on the routed netlist, and passes every later check (the
workload run: 273 checks, 4.00 cycles a candidate). The bench checks the response from four hclk edges after the
fabric reset falls, and the AHB-Lite response registers take no reset. By the RTL, a start with
``hreadyout_q`` low and ``pending_q`` high gives hreadyout 1 and hresp 1 one edge after the synchronized reset has
cleared ``pending_q``, on the fourth edge, against the interface specification's OKAY with ``hreadyout`` high on an
idle bus throughout the synchronized reset. That is reasoning and was not traced in the simulation. Build 8g's
netlists passed the same runs (``build/s-top-8g``), so the outcome follows the registers' random start.

   OPEN  routing      3 of 22 items passed
         fail rules/Corner_Spacing/M2: 846 in .../routing/violations.txt
         fail rules/Corner_Spacing/M3: 5162 in .../routing/violations.txt

Sign-off's routing rules found far more than the router's last report:

=================== ========================================================= =========
Rule                Layers                                                    Count
=================== ========================================================= =========
minimum area        M2 39,761, M4 6,313, M3 3,951, M5 3,436, M6 356            53,817
corner spacing      M3 5,162, M4 2,564, M2 846, M5 736, M6 18, M7 8            9,334
end of line, metal  M3, M4, M6                                                30
spacing
short               M6                                                        1
=================== ========================================================= =========

The routed database from before the ECO (``5_2_route_unrepaired.odb``) holds 94,289 patch shapes in its nets'
wires. The same database after ``extract_parasitics`` in a scratch session holds none, and neither does
``6_final.def``: the ECO's extraction in the route's session dropped every router patch, and the flow then wrote
that database. The patches are the router's fixes for minimum area, so that loss accounts for the first row.
Whether the corner-spacing violations come from it too was not traced. Commit ``1ec7b60`` runs the ECO's
extractions in a process of their own on a written copy (``flow/top/extract.tcl``, run alone on this database);
the hook as a whole first runs on the next build.

The short is one of the router's 30 violations. Why the stream left 7 M2 shapes of the database out of the GDS was
not traced. The drop fell from 2.54% and 3.41% on build 8g with the register files' place and grid of commit
``7540e78``, and the worst points are no longer at the register files' cells.

The flat timing check (``make check-flat-timing``, both netlists with each level's SPEF from the flow):

================================== ===================== ===================== ===================== =====================
Figure                             SS func               SS shift              FF func               FF shift
================================== ===================== ===================== ===================== =====================
core clock setup                   -52.8 ps              +4,322.0 ps           +182.6 ps             +4,535.8 ps
core clock hold                    +18.0 ps              +18.0 ps              +4.9 ps               +4.9 ps
hold inside the tiles              +18.0 ps              +18.0 ps              +6.5 ps               +6.5 ps
fabric clock setup, hold           +732.4, +45.5 ps      +4,482.4, +45.5 ps    +962.2, +15.7 ps      +4,712.2, +15.7 ps
core clock skew                    213.8 ps              213.8 ps              156.5 ps              156.5 ps
================================== ===================== ===================== ===================== =====================

The setup path is the one that sign-off names. The worst hold inside the tiles is in ``u_tile4``, at the scan
inputs of the scratch words.

Not finished: the DRC check of the whole run had done 295 of its 622 windows in 96 minutes when this record was
written and could not end in this stop, so the run has no verdict. The scan shift check was not run on build 17.
