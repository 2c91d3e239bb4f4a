Top, build 20: routed ECO, final report and GDS
===============================================

Build 20 (runs/top_route_7.rst) is the top with the merge's total order, the AHB-Lite slave that judges an access
where its address phase is taken, ``clk`` at the die's southwest corner and ``scan_en`` timed in shift, synthesized
at commit ``d02bf04`` and built to global route at ``20fcbdc``. Its first route stage was stopped before the routed
ECO's own route. This record is the second run of that stage from the same ``5_1_grt.odb`` (``make top-route``,
12 threads, scripts unchanged since ``20fcbdc``), and the final report and GDS after it (``make top-final``).

Route stage
-----------

The stage took 299 minutes (route and fill) and the final report 17 minutes. The router's violations after each of
the 17 passes of the detailed route are those of the first run, pass for pass (30,958, 9,381, 7,554, 1,460, 533,
241, 160, 135, 128, 100, 81, 71, 69, 69, 15, 14, 14), and the routed ECO's extraction and repairs give the same
figures::

   top eco before: 49 slew and 0 capacitance violations, setup -140.7 ps (TNS -4425 ps), hold -60.4 ps
   top eco after hold repair: 8 slew and 0 capacitance violations, setup -22.6 ps (TNS -49 ps), hold 5.0 ps
   top eco: 966 cells new, resized or moved, 1040 wires removed

The ECO's own route (1 hour 27 minutes) went from 12,078 violations after its first pass to 17 after its 17th
(1,090, 753, 215, 87, 40, 35 and 18 after passes 2 to 8, 18 from pass 8 to 16). Build 19's went from 14,312 to 35
in about 2 hours. The 17 left are 10 shorts, 4 "rect only" and 3 spacing violations, 16 on M6 and one on M4, all in
the band at x 508 to 724 um, y 138 to 144 um, where builds 17 and 19 kept theirs (the flow's
``5_route_drc.rpt``). The ECO's extraction of the result, in its own process::

   top eco after: 9 slew and 0 capacitance violations, setup -113.8 ps (TNS -952 ps), hold 3.3 ps

so the route of the changed nets cost 91 ps of setup (build 19: 126 ps). The final report counts 52,309 standard
cells other than fill and tap cells (26,710 repair buffers, 5,947 flops, 1,357 clock buffers and 289 clock
inverters, 13 clock gates), 7,021.2 um2 of them.

Sign-off's timing groups
------------------------

``signoff`` ran parasitics, slack, clocks, electrical, sdc, constrained, exceptions and gatesim on the routed
database from a scratch copy of ``signoff/mhv_top.toml`` that names ``5_route.odb``, so that it could start before
the final report (``build/s-top-20t``, 14 minutes at 4 jobs). The fill step copies ``5_route.odb`` unchanged, and
the final report writes it again as ``6_final.odb``, which ``signoff/mhv_top.toml`` names; the timing groups on that
file are in ``build/s-top-20s``:

============================== ==========================================================================
Figure                         build 20, routed
============================== ==========================================================================
setup, func, SS                -113.8 ps on 16 of 14,363 endpoints, TNS -956.5 ps
setup, func, TT / FF           +132.1 / +187.4 ps
setup, shift, SS               +2,307.4 ps, from ``scan_en`` to the ``scan_en`` pin of ``u_tile15``
hold, func, SS / TT / FF       +30.9 / +19.1 / +3.3 ps (the same in shift)
port-register clock, SS        mean 771.9 ps, skew 75.9 ps against 58.8 ps (81 of 1,723 over; 142 at TT
                               and FF)
clock-pin slew, TT             44.9 ps (60 ps allowed)
slew, SS / TT / FF             9 / 1 / 1 pins over 320 ps, worst ``wire34033/A`` 351.2 ps at SS
gate-level simulation          22 of 22 runs pass on the routed netlist (also ``build/s-top-20g``, from
                               ``signoff/mhv_top.toml`` on ``6_final.odb``)
sdc, constrained, exceptions   pass
============================== ==========================================================================

The worst setup path runs from ``u_caches.g_vert_lane[0].u_lane.last_odd_q``, clocked at 818.4 ps from the
``clock_tap_4_0`` branch, to ``u_caches.g_vert_lane[0].u_lane.g_side[1].lane_q[34]``, the east half's copy of the
lane register, clocked at 725.3 ps from ``clock_tap_5_1``: 93 ps of the miss is the later launch clock, and the data
crosses the band through 18 buffers and 3 gates in 1,185 ps. These are the east-half lane registers that limit builds 19 and 20
at every stage. The hold figures are met at every corner after the routed ECO (-60.4 ps at FF before it).

Layout of build 20, routed (``make top-figure FIGURE_ODB=.../6_final.odb``), with the hold buffers in orange:

.. image:: top_final_9.png

Sign-off's layout groups
------------------------

``signoff`` ran lvs, ir, routing, antenna, power, grid, macros, placement and structure on ``6_final.odb`` and its GDS
from ``signoff/mhv_top.toml`` (``build/s-top-20f``, 6 jobs beside the flat timing check and the scan shift
simulation):

- lvs: 6 of 7 items pass; it fails on two shorts, ``net33788`` to ``u_caches.u_fill_in.xform_write_data[113]`` and
  ``net27720`` to ``net33791``, both on M6 at x 595 um, y 143 um, among the router's 17 violations. Build 17's seven
  M2 wires missing from the GDS do not recur.
- routing: the shorts item names the same two shorts; the rules item could not run, since its OpenROAD process was
  killed when the machine ran out of memory with the flat timing check and the run's other tools beside it. Run
  again alone (``build/s-top-20w``, 35 minutes), the rules count 3 violations, all on M6 at x 595 um, y 143 um: the
  two shorts and one metal spacing between ``clknet_2_1_0_clock_gated_0`` and ``clock_trunk_4_clk``. Build 17's
  53,817 minimum-area and 9,334 corner-spacing violations do not recur.
- ir: VSS was analysed; VDD stopped, since 88 of the VDD feed points that ``make top-bumps`` wrote lie at y 279 um,
  past the north ends of the M9 straps on the die of 279.99 um (the pads of the top bump row overhang the straps).
  ``scripts/bumps.tcl`` now keeps each point within its strap's extent. With the points rewritten (2,464 on VDD,
  2,200 on VSS) the ir group passes (``build/s-top-20i``): 1.226% on VDD (7.72 mV at ``u_commit.u_rob_ram0``) and
  1.335% on VSS (8.41 mV at ``u_commit.u_rob_ram1``) against 1.5%; build 17 had 1.81% and 1.83%.
- power (211.07 mW in all, each tile at the 7.386 mW of its own run), grid, macros, placement and structure pass;
  antenna is not applicable (the kit has no antenna rules).

The scan enable check on the final stage, read with the flow's extraction (``make check-scan-enable-top``)::

   CHECK mhv_top_6_final_scan_enable PASS 5937 scan flops, 13 clock gates and 16 block pins, latest arrival
   8063.8 ps at u_caches.g_vert_lane[1].u_lane.g_side[1].lane_q[50]$_DFF_P_/SE, shift period 10000.0 ps, worst
   setup 2309.1 ps at u_tile15/scan_en, worst hold 50.7 ps at u_regs.u_core.result_hit_q$_SDFF_PN0_/SE

after global route, on the placement estimate, the same check had failed on hold at -40.9 ps.

Flat timing at SS (``make check-flat-timing``, each tile from its own netlist and SPEF) gives, in func, core clock
setup -113.8 ps on the same path as sign-off, hold +2.3 ps (``fill_addr[4]`` to a fill entry), hold inside the
tiles +12.4 ps, fabric clock setup +781.0 ps and hold +56.4 ps, and core clock skew 247.6 ps over 66,678 registers
(earliest the clock pin of ``u_caches.u_xform_ram1``, latest ``u_dispatch.tag_q[73]``) against 100 ps; in shift,
setup +2,319.1 ps from ``scan_en`` and hold as in func. At FF the core clock's hold fails at -3.2 ps, from the port
``res_ready`` to ``u_commit.res_valid_q``, in both modes (sign-off, which times ports with their budgets after the
tree, gives +3.3 ps at FF elsewhere); hold inside the tiles +1.7 ps, fabric clock hold +24.1 ps and skew 170.3 ps.
The clock tree check (``make check-clock-tree``), killed in its first run by the same memory shortage and run
again alone, gives insertion 917.6 ps at SS to the latest of 66,678 registers (``u_dispatch.tag_q[73]``) against
595 ps, and skew 247.6 ps against 100 ps, the earliest sink being the clock pin of ``u_caches.u_xform_ram1``
(build 17: 853.8 and 213.8 ps).

Scan shift on the routed top
----------------------------

``make check-scan-top`` on ``5_route.odb`` with the routed tile, started when the route stage ended (67 minutes of
Icarus simulation beside the final report and the checks above)::

   FIGURE mhv_top_scan_flops 66737
   FIGURE mhv_top_unchained_scan_flops 0
   CHECK mhv_top_scan_shift PASS 36 chains of 71 to 2780 flops (66737 in all) shifted 2844 cycles, every bit out
   after exactly its chain length with the traced inversions

It wrote the top's chain file, ``build/mhv_top/views/mhv_top_scan_chains.txt`` (36 chains, shift with ``scan_en``
high on ``clk`` and ``hclk``). The chains and their counts are those of the global-route database
(runs/top_route_7.rst), and they still shift after the routed ECO's repairs and route.

Whole sign-off runs
-------------------

``make signoff-top`` ran ``signoff/mhv_top.toml`` whole on ``6_final.odb`` and its GDS, alone on the machine, at
commit ``b867a9c`` (``build/s-top-20a``). Its verdict was FAIL on the levels check alone, since no whole run of
the tile lay under ``build/signoff``::

   FAIL  levels       0 of 1 items passed, 0 s
           fail mhv_tile: no run of its own has judged this GDS; see 'signoff help levels'

Without the tile's run, power also counted each tile by its Liberty view alone (92.89 mW in all). ``make
signoff-tile`` then passed on the unchanged tile (``build/signoff/mhv_tile``, SIGNOFF PASS, 28 checks with the
record compared), and the top ran whole again with ``--record`` at ``4aee213`` (``build/s-top-20b``, 1 h 50 min)::

   PASS  drc          3 of 3 items passed, 5497 s
           note: the deck ran on 628 of the die's 3136 windows; --seed draws others
           note: 398462 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row mhv_top:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mhv_top (not signed off): 23 passed; failed: record; open: mutants, routing, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, faults

The drc check, which build 17's run could not finish, passes on build 20 in the 628 windows that it draws. The
record item failed only because its pending row had nothing left to hold, and the row is removed with the
figures committed (``06746df``). ``make signoff-top`` at ``06746df`` (``build/signoff/mhv_top``, 1 h 43 min)
then ends::

   PASS  drc          3 of 3 items passed, 6168 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN mhv_top (not signed off): 24 passed; open: mutants, routing, lvs, slack, clocks, electrical; not
   applicable: frozen, antenna, rebuilt, faults

Every failure is one of the pending rows: setup at SS, port-register skew,
slew, the three routing violations and the two LVS shorts on M6, and the top's mutants (a tool row). Figures of
the run:

=============================== =============================================================================
Figure                          build 20, ``build/s-top-20b``
=============================== =============================================================================
checks                          23 pass, 6 open, 4 not applicable (24 pass in the last run)
setup / hold, worst corner      -113.8 ps at SS / +3.3 ps at FF
power, workload                 211.07 mW, of which 174.64 mW in the tiles and SRAMs
static IR drop                  1.335% (VSS)
drc                             0 violations in 628 windows
routing-rule violations         3, all on M6 at x 595 um
cells, all levels               514,282 (52,309 placed in the top, 7,021.2 um2)
wire length, vias               2,061,217 um, 683,110
=============================== =============================================================================

Hold at FF, flat and in sign-off
--------------------------------

The flat check's FF hold miss at ``res_ready`` (-3.2 ps) and sign-off's +3.3 ps differ in the register that the
port budgets count from. ``at_mean_arrival`` in the constraints takes the register nearest the mean clock arrival
of the registers it sees. Two ``sta`` sessions at FF in func, loaded exactly as ``scripts/flat_timing.tcl`` loads
the design (``flat_load_only`` set), printed the chosen reference, the means and the port's hold path, the second
after ``set_input_delay 0 -min -clock core_clk -reference_pin`` on sign-off's reference::

   flat reference          u_tile13/g_fma[0].u_fma.sum_row_q2[64]$_DFF_P_/CLK, early arrival 459.2 ps
   flat mean               493.8 ps over 66,678 register and SRAM clock pins
   top-level mean          508.2 ps over 5,878 of them outside the tiles
   sign-off's reference    u_caches.g_xform_lane[2].u_lane.capture_q[152]$_DFF_P_/CLK (effective.sdc of
                           build/s-top-20s at FF), early arrival 475.0 ps, late 541.4 ps
   res_ready hold          -3.2 ps against the flat reference, +12.7 ps against sign-off's

Sign-off reads the tiles and SRAMs as macros and leaves them out of the mean, so its budgets count from a
register about 16 ps later at FF. The flat check is left as written and still fails.

Margins of the late clock tap
-----------------------------

``make top-tap-report`` (``flow/top/tap_report.tcl``) reads ``6_final.odb`` with its extraction and the func
constraints, one corner a session, names the tap that captures each failing setup endpoint and gives the margins
of one tap's registers against every other tap. At SS, 15 of the 16 failing endpoints are captured under
``clock_tap_5_1`` and one, ``cand_data[326]`` to ``u_cand_in.judge_fields_q[6]`` at -4.6 ps, under
``clock_tap_0_1``::

   tap report: clock_tap_5_1 drives 238 register clock pins, late arrival 802.7 to 846.4 ps
   tap report: setup into it from other taps: 97 endpoints under 130 ps, worst -113.8 ps from
      u_caches.g_vert_lane[0].u_lane.last_odd_q$_SDFFE_PN0P_/QN to u_caches.g_vert_lane[0].u_lane.g_side[1].lane_q[34]$_DFF_P_/D
   tap report: setup out of it to other taps: no endpoint under 130 ps
   tap report: hold into it from other taps: 15 endpoints under 130 ps, worst 65.7 ps
   tap report: hold out of it to other taps: 14 endpoints under 130 ps, worst 51.8 ps

and at FF, where the same registers are clocked at 531.3 to 556.5 ps::

   tap report: setup into it from other taps: no endpoint under 130 ps
   tap report: setup out of it to other taps: no endpoint under 130 ps
   tap report: hold into it from other taps: 16 endpoints under 130 ps, worst 12.5 ps from
      u_caches.g_xform_lane[1].u_lane.g_side[1].lane_q[16]$_DFF_P_/QN to u_caches.g_xform_lane[2].u_lane.g_side[1].lane_q[5]$_DFF_P_/SI
   tap report: hold out of it to other taps: 24 endpoints under 130 ps, worst 26.7 ps

A clock under ``clock_tap_5_1`` later by 115 to 130 ps at SS would therefore clear its 15 endpoints without a
setup miss out of it. At FF, about two thirds of that delay, the hold of up to 16 scan inputs fed from other
taps would fall below zero (the worst by about 70 ps) and need hold buffers. The port path under
``clock_tap_0_1`` is not changed by it. No change was made: the tap's delay buffers are placed by the clock tree
step, so the change needs the route stage again.

Abstract and timing views
-------------------------

``make top-views`` (commit ``6b13cc9``) wrote ``mhv_top.lef`` and ``mhv_top_{SS,TT,FF}.lib`` from ``6_final.odb``
and ``6_final.spef`` with ``flow/top/mhv_top.flow.sdc``, each corner in a session of its own that reads the
tile's view of that corner. Each session's worst paths match sign-off's:

======== ============== ============ ================================
Corner   setup, core    hold, core   ``clk`` to ``res_valid``, 1.44 fF
======== ============== ============ ================================
SS       -113.77 ps     +30.93 ps    1,288.1 ps
TT       +132.10 ps     +19.10 ps    987.1 ps
FF       +187.38 ps     +3.32 ps     812.6 ps
======== ============== ============ ================================

The abstract is 1119.96 x 279.99 um with 981 pins (979 signal pins, ``VDD`` and ``VSS``). ``make check-views-top``
holds the abstract and the three views to the netlist's ports, the abstract to the die and each clock-to-output
arc to SS > TT > FF::

   CHECK mhv_top_views PASS 979 ports in the netlist, abstract and three timing views, abstract 1119.96 x 279.99 um
   as the die, 208 clock-to-output arcs ordered SS > TT > FF

The same check on the tile's views passes with 211 ports and 140 arcs. Its self-test fails on a fast view that
is the slow one, on an abstract without one pin and on a taller abstract.
