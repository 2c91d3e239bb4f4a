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

Fill, the final report and the GDS were running when this record was written, and no sign-off check had run on
build 17.
