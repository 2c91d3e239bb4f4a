Top, builds 13 to 16: the clock of the fill entries and the SRAMs, and one repair round
=======================================================================================

Builds 13 to 16 are build 10's netlist (RTL ``495d267``) with the register files' place and grid of commit
``7540e78``. Build 13 has the 40 um middle gap (commit ``6c37b3d``); build 14 adds the scan order by clock gate
(commit ``cd9a6d9``); builds 15 and 16 are build 14's placement with the tree changes below. All ran with 8
threads from the stage named; build 14r1's detailed route ran with 12. This record covers what their global routes
gave, what the clock tree did to the SRAM write data, and the flow changes that followed.

Build 13: the first route stopped the stage
-------------------------------------------

Build 13's first global route (before any repair, 38 minutes) went through all 30 extra iterations and stopped
the stage with GRT-0116::

   M6             3164033        623868           19.72%             2 /  0 / 146
   M7             3187713         44008            1.38%             0 /  2 / 33
   Total         23059614       3854086           16.71%             2 /  2 / 179

Five of the ten edges in its report lie in one gcell column at x 710.8 um, y 135.1 to 137.9 um, each with the
H-tree net ``clock_h2_4_1_clk`` and outputs of a group of about 30 inverters next to the gather stage's link
registers (scratch census of ``5_1_grt-failed.odb``); the others are at x 680 um, y 100 um. Build 13 has no
repaired or routed database.

The first route only gives the first repair round its parasitics, and the last route starts again from a cleared
router and must end without overflow. Commit ``3f6c843`` lets the first route end with overflow when repair rounds
follow. Build 15 then stopped at the flow's incremental route around its power recovery, which checks the overflow
again (GRT-0116 after a first route with 161), so commit ``3ceff23`` lets that route end with overflow too, until
``global_route_post.tcl`` takes the option off for the routes that follow.

Build 14: two rounds and one
----------------------------

Build 14's global route was stopped by the end of the previous stop during its first route and ran again from
``4_cts.odb`` (commit ``62dcb2c``; its hook for the rounds changed to ``3f6c843`` during the first route, which
changes nothing for a build without the first route's option). Build 14r1 is the same tree with one repair round
(``TOP_GRT_ROUNDS`` = 1, commit ``3f6c843``), so that the repairs of the first round go straight to the last route.

=============================================== ========= ============ ========= ======= ==========
Global route, build 14                          setup     TNS          hold FF   slew    overflow
=============================================== ========= ============ ========= ======= ==========
first route, before repair                      -879.2    -67,426      -102.2    936     0
round 1, after repair_design (estimate)         -379.5    -16,690      -103.3    66      --
round 1, after setup repair (estimate)          -81.5     -919         -103.3    36      --
round 1, after hold repair (estimate)           -81.5     -1,185       +24.1     35      --
round 1, after its new route                    -486.6    -54,995      -18.3     389     0
round 2, after its repairs (estimate)           -246.2    -4,312       +25.0     77      --
last route, two rounds (build 14)               --        --           --        --      152
last route, one round (build 14r1)              -366.1    -4,979       +10.4     150     0
=============================================== ========= ============ ========= ======= ==========

The first round's hold repair added 10,904 buffers to reach its 25 ps margin; its worst endpoints through the
first 220 iterations were mostly the write data of ``u_xform_ram2`` (the log's iteration lines). The second round
added 427 buffers for slew and 1,259 for hold, and the last route after it stopped with 152 overflow (M6 106, M7
46) over ``u_vert_ram2`` (x 670 to 690 um, y 100 to 110 and 160 to 170 um, ``congestion_final.rpt``), as build
12's had with 197. With one round the last route (resistance-aware, 45 minutes) ended without overflow::

   M6             3164033        801919           25.34%             0 /  0 /  0
   M7             3187713         60181            1.89%             0 /  0 /  0
   Total         23059693       3676823           15.94%             0 /  0 /  0
   global route final: 150 slew and 0 capacitance violations, setup -366.1 ps (TNS -4979 ps), hold 10.4 ps

On that route's estimate (scratch timing session on ``5_1_grt.odb``) the worst setup endpoint is
``u_vert_ram2``'s ``wd_in[89]`` at -366.1 ps, followed by the tiles' ``load_data`` (-160.9 ps at ``u_tile12``)
and the interlock's ``stage_blocks_q`` registers (-138.7 ps); hold is +10.4 ps at FF (the dispatch stage's
``ray_q``).

Across the vertex SRAMs
-----------------------

Nets with pins on both sides of a vertical line through build 14r1's repaired placement
(``5_1_grt_repaired.odb``, scratch count): 1,911 at x 685 um, over ``u_vert_ram2``, of which 1,535 are nets of
repair buffers, 100 synthesis nets, 206 the tile result ports ``done_tag``, ``done_v``, ``done_u`` and ``done_t``,
27 the vertex lanes' ``lane_next`` and 13 ``u_vert_ram2``'s read data; 1,006 at x 620 um, over ``u_vert_ram0``.
Over a vertex SRAM only M6 runs east to west, and every overflow edge of builds 14 and 15 lies there. The
buffered nets were not followed to their sources, so which buses the 1,535 carry is not known.

The clock of the fill entries and the SRAMs
-------------------------------------------

A timing session on build 14's ``4_cts.odb`` (the flow's parasitics file, placement estimate) gives the hold path
into ``u_vert_ram0``'s write data at FF::

   u_caches.u_fill_in.g_entry[1].entry_q[155]$_DFF_P_/CLK        408.9 ps  (launch clock)
   u_caches.u_vert_ram0.u_macro/wd_in[17]                          600.2 ps  (data, after 9 hold buffers)
   u_caches.u_vert_ram0.u_macro/clk                               566.1 ps  (44.0 ps after its leaf buffer)
   required 595.5 ps (50.0 ps library hold, 8.0 ps uncertainty, -28.6 ps reconvergence)   slack +4.7 ps

so every write-data path from a fill entry needs 187 ps for hold. The fill entries' clock gates are fed from the
H-tree root, and their taps stopped at the cap of six delay buffers: at SS their registers came at 754 to 756 ps,
the cache slot gate's at 749 ps and the dispatch gate copies' at 675 and 690 ps, against 816 ps for the latest tap
(the tree step's log). The SRAM clock pins were on the leaf net of the nearest free register.

Commit ``a1a3fc3`` raises the cap to 12 delay buffers (build 15, the same placement): the taps reached 792 to 807
ps, the top's registers lie from 775.9 to 889.2 ps (668.4 to 863.7 on build 14), and the tree's hold repair added
4,284 buffers (4,931). Commit ``8b71a38`` puts each SRAM clock pin on the root net of the local tree that holds
the nearest free register (build 16, on top of build 15): the registers lie from 776.0 to 847.4 ps and the hold
repair added 2,871 buffers, 1,557 of them at x 560 to 600 um (2,869 on build 14); there, 218 end at
``u_vert_ram0``'s write data, none at ``u_xform_ram2``'s (159 on build 15, scratch census) and 69 at the fill entries' scan inputs.
On the same placement estimate:

=================================== ============== ==============
Worst slack (ps), placement est.    build 14       build 16
=================================== ============== ==============
hold into u_vert_ram0 wd_in, FF     +4.7           +10.5
hold into u_xform_ram2 wd_in, FF    +9.1           +29.2
setup into u_vert_ram0 wd_in, SS    +161.9         +193.4
setup from u_vert_ram0 clk, SS      +84.1          +141.4
=================================== ============== ==============

(build 14's hold figures are after its own 4,931 hold buffers, build 16's after its 2,871). Build 15's first
global route ended with 161 overflow (M6 108, M7 53) at x 680 to 687 um, y 107.7 um over ``u_vert_ram2``, and the
stage stopped at the incremental route described above. Build 16 (commit ``8b71a38``, one repair round) ran its
global route through:

=============================================== ========= ============ ========= ======= ==========
Global route, build 16                          setup     TNS          hold FF   slew    overflow
=============================================== ========= ============ ========= ======= ==========
first route, before repair                      -789.1    -68,973      -95.4     934     0
round 1, after setup repair (estimate)          -74.8     -844         -96.7     32      --
round 1, after hold repair (estimate)           -74.8     -1,019       -10.9     31      --
last route                                      -451.3    -3,077       -37.6     203     0
=============================================== ========= ============ ========= ======= ==========

Its hold repair stopped at -10.9 ps on ``u_caches.xform_addr_q[8]`` (RSZ-0064). The tool's own count of its
buffers (134) does not match its iteration table, whose buffer column restarts several times; a census of the
repaired database (``5_1_grt_repaired.odb``) finds 13,019 cells named ``hold*`` in the band, against 2,871 after
the tree, and 15,830 on build 14r1. So the global route's estimate still asks for about 10,000 hold buffers with the
SRAMs on the local tree roots: before repair it put hold at -96.7 ps (TNS -29,526 ps over 6,277 endpoints; build
14: -103.3 ps, -32,104 ps); the repair's worst endpoints were the cache address registers and the interlock,
whose hold the placement estimate after the tree had met with a 10 ps margin. Why the two estimates part by up to 100 ps on these groups was not traced.

Scratch timing sessions
-----------------------

The scratch script behind the placement-estimate figures of the previous record (``runs/top_final_6.rst``: -158.1
ps and TNS -3,779 ps on build 12, -149.7 ps and -21,100 ps on build 10) sourced the platform's RC file after the
flow had loaded the top's parasitics file, so its clock wires had the platform's clock estimate instead of M6.
Those figures are not comparable with the ones above; this stop's sessions load only the flow's file.

The first route's clock
-----------------------

The first repair round reads the first route's estimate, written as SPEF and read back over the placement estimate
(``5_1_grt_estimate_{slow,fast}.spef``). On build 16, a scratch timing session that reads those files over
``4_cts.odb`` gives the hold path into ``u_caches.xform_addr_q[8]`` (the endpoint where the round's hold repair
stopped) at FF as -89.3 ps; the same path on the placement estimate after the tree and on the last route's
estimate (``5_1_grt.odb``) put each end's clock within 12 ps of the other:

===================================== ============== ============== ==============
FF arrival (ps)                       placement      first route    last route
===================================== ============== ============== ==============
stage clock_trunk_4                   41.4           80.3           42.7
stage clock_h1_west_1                 42.8           82.2           47.0
stage clock_h1_west_2                 46.6           81.5           48.4
stage clock_h2_2_1                    48.1           80.8           51.5
launch, u_caches.stage_inst_q[8]/CLK  457.8          513.5          468.9
capture, xform_addr_q[8]/CLK          540.2          704.1          539.7
===================================== ============== ============== ==============

(the placement and first-route columns are before the round's hold buffers, the last-route column after them;
the capture column's stages are those of the capture clock path.) On the first route each trunk and H-tree stage
takes about 80 ps at FF, against 41 to 52 ps on the other two estimates, so on this path the register
behind the H-tree comes 108 ps later, relative to the one behind the clock gate root, than on the placement
estimate. The round's hold repair (about 10,000 buffers on builds 14r1 and 16) works on that estimate; how many of
its buffers this difference accounts for was not counted. Why the first route gives those nets so much more delay
than the last, which has the same clock layer range, was not found at this commit. The first route's H-tree nets
carry about 45% more capacitance and resistance than the last route's (SPEF totals, FF: ``clock_h1_west_1_clk``
37.5 fF and 3.10 kohm against 25.6 fF and 1.99 kohm, ``clock_trunk_3_clk`` 37.1 fF against 22.4 fF), so they take
longer paths; the SPEF round trip itself changes nothing (the last route's estimate written and read back moved
that path's slack by 2.8 ps). A scratch first route made resistance-aware like the last one, on the same
``4_cts.odb``, gave the same picture (stages of 63 to 76 ps at FF, hold -103.3 ps) and ended with 174 overflow.

Clock arrival at the top's register clock pins by unit (scratch sessions on build 16's ``4_cts.odb``, arrival of
the late corner, ps):

=============== ===== =========================== ===========================
Unit            flops placement: mean (p10-p90)   first route: mean (p10-p90)
=============== ===== =========================== ===========================
u_caches        2,432 823.9 (803.9-837.3)         939.4 (889.3-1009.9)
u_cand_in       704   791.7 (785.0-805.0)         902.4 (869.9-973.4)
u_commit        1,014 799.5 (786.1-808.8)         926.6 (913.7-937.6)
u_dispatch      896   802.3 (793.3-820.7)         914.3 (873.0-966.4)
u_gather        548   825.4 (803.3-842.1)         941.8 (889.1-1003.9)
=============== ===== =========================== ===========================

The same census on the last route's estimate stopped with a crash of the session (signal 11), so it has no
column here. Commit ``d9ea4be`` keeps the clock nets of the repair round on the placement estimate
(``TOP_GRT_CLOCK_FROM_PLACEMENT`` = 1): the round drops the 1,063 clock nets from the first route's SPEF before
reading it. Build 17 is build 16's tree with that change, from global route (commit ``d9ea4be``):

=============================================== ========= ============ ========= ======= ==========
Global route, build 17                          setup     TNS          hold FF   slew    overflow
=============================================== ========= ============ ========= ======= ==========
round 1, on the parasitics read back            -652.4    -19,865      -103.2    913     --
round 1, after setup repair (estimate)          -22.8     -23          -103.9    43      --
round 1, after hold repair (estimate)           -22.8     -23          +25.0     42      --
last route                                      -364.9    -2,250       -8.2      181     0
=============================================== ========= ============ ========= ======= ==========

(build 16 read -779.7 ps and TNS -63,025 ps back from the same first route, and its setup repair stopped at
-74.8 ps, TNS -844 ps.) The hold repair added 6,636 buffers (9,487 cells named ``hold*`` in the band of
``5_1_grt_repaired.odb``, against 13,019 on build 16), 3,955 of them at x 560 to 600 um (6,686 on build 14r1). Its
worst hold endpoints are now the fill entries' data inputs from the fill port (-103.9 ps at FF on
``u_caches.u_fill_in.g_entry[2].entry_q[7]``, the round's first endpoint). Build 17 has the best
total negative slack of this record's last routes; its detailed route had not started at the last commit.

.. image:: top_final_7.png

Build 17 after its last global route (``5_1_grt.odb``, drawn by ``make top-figure`` with ``FIGURE_ODB`` set to it):
hold buffers are orange, the lane registers red, the load multiplexers blue and the clock tree's buffers green.
The hold buffers fill the middle gap between the transform SRAMs (west) and the vertex SRAMs (east), in a column
that runs down to the band's south edge toward the fill pins' channel, and gather at the transform SRAMs' pin
edges and at the candidate entries at the west end.

Build 14r1: detailed route
--------------------------

Build 14r1's detailed route (12 threads, from its last global route, at commit ``3ceff23``; its detailed route's
hook is the same as at ``3f6c843``) went from 33,782 violations
after the first pass to 13,543, 11,798, 4,305, 3,093, 2,192, 1,946, 1,735, 1,394, 1,348, 1,050, 684 and 602 after
the thirteenth, then 437, 347, 272, 247, 186, 138, 114, 112, 112 and 112 after the twenty-third. From the
twentieth pass on each pass took about six minutes with its CPU time equal to its elapsed time, so with 41 of its
64 passes left it could not end within this stop, and it was stopped during the twenty-fourth (111 violations at
40%). It left no routed database. Build 17's detailed route (12 threads, commit ``1c5760e``) was started in its
place and was running when this record was written. After the fifth pass, 1,969 of its 2,192 violations lay at x 550 to 600 um, y 120 to 160 um
(``5_route_drc.rpt-5.rpt``), in the middle gap, where 6,686 of build 14r1's 15,830 hold buffers stand (census of
``5_1_grt_repaired.odb`` in 40 um bins). Over the whole die, 1,264 of the 2,192 are end-of-line keep-outs and shorts
on M2 to M4.
