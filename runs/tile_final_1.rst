Tile, routed and signed off
===========================

Run ``tile_final_1``: the tile rebuilt from its clock tree (leaf buffers, repair margins, no buffer removal in the
scan-enable tree), routed on M1 to M5, filled, checked by the ECO step and streamed, at the content of commit
``6a5f268``, with 8 threads. The ECO step read the routed and extracted tile and found nothing to repair, so the
routed database went to the final report as it was::

   eco before: 0 slew and 0 capacitance violations, setup 1.24 ps, hold 5.21 ps
   eco: nothing to repair, the routed tile is left as it is

.. image:: tile_final_1.png

The picture shows M1 to M6 of ``6_final.gds``: the scratch in the middle columns, the two FMA pipelines at the
west and east ends, and the M5 and M6 straps.

Sign-off
--------

``signoff run signoff/mhv_tile.toml --record`` (``build/s-tile-rec``) passed 27 checks. The only failure was
``record``, because the pending row that waited for the first recorded run had nothing left to fail. The row is
removed and the figures are in ``runs/signoff.csv``. The whole run repeated on the same tile with the row gone
(``build/s-tile-pass``, commit ``2fecd34``) ended::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mhv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

================================== ======================================= ===============================
Figure                             Value                                   Limit
================================== ======================================= ===============================
setup, SS                          +1.2 ps                                 >= 0
hold, SS / FF                      +20.9 ps / +5.2 ps                      >= 0
clock-pin slew, TT                 55.4 ps                                 60 ps
port register arrival, SS          mean 144.2 ps, spread 14.7 ps           140 ps budget (own), 58.8 ps
static IR drop, SS                 0.49% VDD, 0.32% VSS                    0.5%
power, SS, workload vectors        7.40 mW                                 reported
cells after synthesis              33,194                                  planned 25,000
cell area / core area              4,730 / 9,514 um2 (49.7%)               54% target
DRC, LVS, routing                  clean                                   clean
coverage, mutants                  100% lines and branches, 30 of 30       90%, 85%
================================== ======================================= ===============================

The IR drop on VDD rose from 0.35% on the first routing to 0.49%, at the leaf clock buffers in the middle of the
tile, which the rebuild added. It passes with little margin.

Clock insertion
---------------

The clock report on ``6_final`` at SS gives 122.6 to 152.9 ps from the clock pin to the flops with the late derate
(116.7 to 145.6 ps without). The mean port register arrival of 144.2 ps is over the 140 ps share of the block's
insertion budget. An attempt to lower it by swapping the tree builder's buffers above the leaves to BUFx24, which
carry twice the load since the leaves were split, was built through the clock tree in a scratch build. It left
the latest flop at 180.8 ps from the clock source against 179.7 ps, so it was not taken.

Not run here: the flat timing of the tile inside the top, which waits for the routed top.
