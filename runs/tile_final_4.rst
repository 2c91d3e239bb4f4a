Tile at 54% utilization
=======================

Run ``tile_final_4``: the tile on the outline of commit ``5f2f5f5`` (core 115.020 x 76.680 um, die 117.180 x
78.840 um), built in a folder of its own (``build/mhv_tile_54``) from synthesis to GDS with 4 threads in 78 minutes,
beside the top's detailed route. The build ran at commit ``96e9818`` with the new outline given on make's command
line, which is the only difference from ``5f2f5f5``. Its views were written one corner a session from the routed
tile.

The first outline had been sized from the synthesized area with 15% added for scan, tree and repair (4,402 um2),
and the routed tile held 4,764 um2 on it, 50.4% of the core. The new core is that routed area over 0.54 at 1.5:1.
On it the routed cell area is 4,721.6 um2, or 53.5%, and the detailed router went from 14,363 violations after its
first pass to none after its eighth (17,091 and nine passes on ``tile_final_3``). The routed ECO found nothing to repair (setup
+4.5 ps, hold +6.5 ps on the flow's extraction).

The record was written with ``signoff run ... --record`` (``build/s-tile-4rec``, SIGNOFF PASS with the record
check not applicable) and the whole run repeated against it (``build/s-tile-4``). Both runs read a configuration
that differs from ``signoff/mhv_tile.toml`` only in naming ``build/mhv_tile_54`` for the netlist, database and GDS,
because the top's build 17 was still reading the previous tile from ``build/mhv_tile``::

   SIGNOFF PASS mhv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The own checks on the same tile: the floorplan check after global placement (core 115.020 x 76.680 um, aspect
1.500, utilization 51.6% at that stage), slice placement 100% (2,304 of 2,304 bits within one row), SLVT 0% of
34,594 cells, and the scan shift through both chains of 1,900 flops, all passing.

================================== ======================================= ===============================
Figure                             tile_final_4                            tile_final_3
================================== ======================================= ===============================
core, die                          115.020 x 76.680, 117.180 x 78.840 um   119.448 x 79.650, 121.608 x 81.810 um
placed cells, cell area            34,594, 4,721.6 um2 (53.5%)             35,021, 4,764.2 um2 (50.4%)
setup, SS / TT / FF                +4.5 / +197.6 / +282.5 ps               +6.6 / +185.0 / +262.2 ps
hold, SS / TT / FF                 +18.4 / +14.2 / +6.5 ps                 +16.5 / +10.5 / +5.4 ps
clock arrival at port registers    144.1 ps mean at SS, 19.4 ps skew       143.2 ps, 13.0 ps
clock skew, clock-pin slew at TT   38.8 ps, 50.0 ps                        26.6 ps, 54.5 ps
static IR drop, SS                 0.351% VDD (2.21 mV)                    0.494% (3.11 mV)
power, SS, workload vectors        7.39 mW                                 7.41 mW
wire length                        206,052 um                              212,282 um
DRC, LVS, routing                  clean                                   clean
================================== ======================================= ===============================

The smaller core did not lower the clock arrival at the port registers, which stays 4.1 ps over the tile's 140 ps
share, and the skew rose by 12 ps to within 1.2 ps of its 40 ps limit. No top has been built around this tile yet;
build 17 and every earlier top read the first outline.
