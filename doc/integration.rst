Medellin-MHV integration notes
==============================

Medellin-MHV is delivered as the hard macro ``mhv_top``, which contains sixteen copies of the hardened tile
``mhv_tile``. These notes give what the chip needs to place, feed, clock and test the macro. Ports, registers and
their behaviour are given in the interface specification, and the floorplan and clocking in the specification.

Views
-----

Every view is rebuilt by ``make signoff`` from the repository. The paths are under ``build/``.

=================================== ================================================================= ==========
View                                Path                                                              Level
=================================== ================================================================= ==========
layout (GDS)                        ``mhv_top/results/asap7/mhv_top/base/6_final.gds``                top
netlist                             ``mhv_top/results/asap7/mhv_top/base/6_final.v``                  top
parasitics (SPEF)                   ``mhv_top/results/asap7/mhv_top/base/6_final.spef``               top
constraints                         ``flow/top/mhv_top.func.sdc``, ``flow/top/mhv_top.shift.sdc``     top
timing (SS, TT, FF)                 ``mhv_top/views/mhv_top_{SS,TT,FF}.lib``                          top
abstract                            ``mhv_top/results/asap7/mhv_top/base/mhv_top.lef``                top
scan chains                         ``mhv_top/views/mhv_top_scan_chains.txt``                         top
tile layout, netlist, parasitics    ``mhv_tile/results/asap7/mhv_tile/base/6_final.{gds,v,spef}``     tile
tile timing (SS, TT, FF)            ``mhv_tile/views/mhv_tile_{SS,TT,FF}.lib``                        tile
tile abstract                       ``mhv_tile/results/asap7/mhv_tile/base/mhv_tile.lef``             tile
tile scan chains                    ``mhv_tile/views/mhv_tile_scan_chains.txt``                       tile
=================================== ================================================================= ==========

The timing views are written one corner at a time from the routed macro with its extraction and the flow's
constraints at the functional clock periods. Those constraints leave ``scan_en`` free, so the views hold its arcs
and those of the scan ports. They count clock arrivals from the ``clk`` and ``hclk`` pins with no source latency.
The chip can also time the macro flat, from both netlists with each level's SPEF, as the project's flat timing
check does.

Power
-----

The macro has one supply pair, ``VDD`` and ``VSS``, on its M9 straps, which run north to south in groups of four
1.6 um straps under each column of the GPU's bumps. The macro is fed from the GPU's bump array above it. ``VDD``
bumps stand at x and y of 25 um plus multiples of 50 um from the macro's origin, and ``VSS`` bumps at 50 um plus
multiples of 50 um, so that each net has a bump every 50 um in both directions. The straps of each group are
centred 2.4 and 7.2 um either side of their bump column, so that a 16 um pad covers all four; the M8 straps
below lie the same way under each row of bumps. Each bump lands on the straps of its net under its 16 um pad, or
on the nearest one where the pad falls between two straps. Sign-off feeds the grid at these landings: on a strap
under a pad at five points, every 4 um along the pad's length, and on a nearest strap at one point. ``make
top-bumps`` writes the points from the database. The static drop limit of 2% is shared as 0.5% inside a tile
and 1.5% in the top, at the SS corner, with 4 mW for each SRAM.

Clocks and budgets
------------------

``clk`` enters at the southwest corner. Every port budget counts from the mean arrival of its clock at the port
registers, which sign-off measures at SS. For the core clock, the sign-off of build 20 after its routed ECO, the
database that is delivered, gives 771.9 ps, the mean over its 1,723 core-clock port registers (``make signoff-top``,
runs/top_final_9.rst).

Test
----

Scan shift uses ``scan_en`` high, with the clocks at the shift period of 10 ns. ``scan_en`` has the budget of
the other scan inputs, half the shift period after the clock edge, for its switch in either direction. Every flip-flop except the
synchronizers is on a chain. There are 36 chains: two in each tile, each brought to its own port pair, three in
the top's core domain and one in its fabric domain. The chain file lists each chain's flops in shift order from
its ``scan_in`` port. ``make check-scan-tile`` and ``make check-scan-top`` trace the chains on the latest built
database of each level, shift a pattern through every chain in a gate-level simulation, and only then write the
chain files, with each flop's polarity against ``scan_in`` (the kit's scan flop has only an inverted output).
