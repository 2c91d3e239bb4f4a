# Medellin-MHV

Medellin-MHV is the motion-blur instance hit validator of a film-rendering ray-tracing GPU, built as one ASAP7
hard macro at 850 MHz. It takes candidates (a ray, its time and interval, and the instance and triangle it may hit)
from the traversal unit, interpolates the instance transform and the triangle at the ray's time, decides the hit
with a division-free edge-function test, keeps the closest hit of each ray, and returns results in issue order.
Sixteen hardened tiles (`mhv_tile`) do the arithmetic, and the top (`mhv_top`) holds dispatch, the keyframe caches
in six SRAMs, the reorder window in two register files, and the AHB-Lite registers.

![Top after placement](runs/top_place_2.png)

The top after placement: sixteen tiles in two rows (the north row mirrored), and the band between them with the
register files at the west end and the six cache SRAMs at the middle. The red cells are the lane registers that
are copied for each half of the band.

**Status: not signed off.** Both levels are at full size. The tile is routed and streamed to GDS. A whole `signoff`
run on its first routing missed three checks by small margins, and the rebuilt tile passes those
three. The top is placed and has its clock tree, and it does not yet route. The RTL is not frozen. Each figure below names the run that made it. The first routed tile
(`build/s-tile-full`) was built from commit `fb0660f`, the rebuilt tile (`build/s-tile-r2`) from the commit that
adds its clock leaf buffers, and the top from `dd78a84`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup at SS | slack >= 0 | +1.2 ps (routed, extracted) | `signoff run --only slack,clocks,electrical` on the rebuilt tile, `build/s-tile-r2` |
| Tile hold at SS, TT, FF | slack >= 0 | +20.9, +13.4, +5.2 ps | `build/s-tile-r2` |
| Tile clock | insertion <= 140 ps, skew <= 40 ps | 144.2 ps mean arrival at SS (over the 140 ps budget), 29.1 ps skew | `build/s-tile-r2` |
| Tile clock-pin slew at TT | <= 60 ps | 55.4 ps | `build/s-tile-r2` |
| Tile signal slew and capacitance | Liberty and sign-off limits | pass | `build/s-tile-r2` |
| Tile DRC, LVS, routing | clean | 0 router and deck violations, LVS pass | `build/s-tile-full` (first routing) |
| Tile static IR drop | <= 0.5% | 0.35% (2.2 mV) | `build/s-tile-full` (first routing) |
| Tile power, workload activity | reported | 7.21 mW at TT | `build/s-tile-full` (first routing) |
| Tile utilization and aspect | 54%, 1.5:1 | 49.9% routed, 1.500 (121.608 x 81.810 um die) | `build/s-tile-full` (first routing) |
| Tile slack after placement | >= -59 ps | -14.6 ps | runs/tile_route_1.rst |
| Top slack after placement, SS | >= -59 ps | -53.6 ps (`fill_ready`), fabric clock +732 ps | runs/top_place_2.rst |
| Top insertion, pin to any flop | <= 595 ps | 762 to 789 ps at SS after the clock tree (placement parasitics) | runs/top_route_1.rst |
| Top setup after the clock tree, SS | slack >= 0 | -102.3 ps, hold +8.0 ps (placement parasitics) | runs/top_route_1.rst |
| Top routability | no overflow | 138,100 overflow in global routing, around the SRAM group | runs/top_route_1.rst |
| Skew across the block, flat | <= 100 ps | not measured (top not routed) | |
| Top static IR drop | <= 1.5% | not measured | |
| Candidate throughput | 1 per 4 cycles | 4.00 cycles per candidate | top bench, `test=workload` |
| Tile interval | 64 cycles | 64 cycles | tile bench, `test=interval` |
| Channels between tiles | <= 12 um | 10.0 um | `make check-channels` on the placed top |
| SLVT share | <= 32% per level | 0% of 34,613 routed tile cells, 0% of 42,161 placed top cells | `make check-vt-tile check-vt-top` on `6_final` (tile) and `3_place` (top) |
| Sliced register bits within one row | >= 95% on the routed tile | 100% (2,304 of 2,304) | `make tile-slice-figure` on the tile's `6_final` |
| Tile cells | planned 25,000 | 33,194 after synthesis, 34,580 placed | `build/s-tile-full` (first routing) |
| Top cells, own logic | planned 13,000 (bar 26,000) | 24,421 at the first synthesis, 25,716 with the copied lane registers | runs/top_place_1.rst, top_place_2 build 3 |
| Tile mutants, coverage | bars of the limits | 30 of 30, control 20 of 20; 100% lines and branches | `build/s-tile-full` (first routing) |
| Top mutants | 85% | 25 of 30 (83%), control 17 of 20 | `make ci` (listed in `signoff/pending`) |
| Top coverage | 90% | 98.9% lines, 98.0% branches | `make ci` |

## Closed and open

Closed:

- Specification, interface, integration notes and design review table (`doc/`), with every review finding and the
  four cases of the second review tied to a test or run.
- Bit-exact reference model and the schedule generator with its checks (`model/`), ROM generated from the schedule.
- RTL of both levels at full size. Both benches pass every run under `signoff` (tile 6 runs, top 10 runs,
  including the tile corner cases sent to every tile).
- Constraints of both levels in func and shift, with a flow SDC that leaves the scan enable free.
- The tile: grouped scratch reads (routable, runs/tile_route_1.rst), scan swap and two chains, slice placement,
  clock tree, routing on M1 to M5, fill and GDS, and timing views at SS, TT and FF written one corner a session.
- The top through placement within 5% of the period, with scan chains that start and end at their port pairs, and
  its clock tree (trunk and H-tree) built.
- Own checks with self-tests: scan shift through every chain, four-state reset, SLVT share, channels, floorplan,
  flat timing and clock tree (the last two are not yet run on the design).
- CI (`make ci`) took about 28 minutes in a trial from a clean copy on this machine.

Open:

- The tile was rebuilt from its clock tree with leaf buffers for the clock, repair margins and the scan-enable
  tree kept whole. Setup, clock and electrical checks now pass on it (`build/s-tile-r2`). The other rows of the
  tile come from the whole run on the first routed tile (`build/s-tile-full`), which is not yet repeated on the
  rebuilt one, and no run is recorded in `runs/signoff.csv` yet. The tile's internal insertion (144.2 ps) is over
  its 140 ps share of the block's budget.
- The tile's routed utilization is 49.9% against the 54% target: the outline was derived before the grouped reads
  cut the cell area.
- The top does not route: global routing overflows around the SRAM group, where the SRAMs and tiles leave only M6
  to cross the band and the lane copies double the wires that cross it (runs/top_route_1.rst). Its detailed
  routing, GDS and whole `signoff` run, and the flat timing and clock checks on the routed macro, are not done.
- The top's insertion delay (762 to 789 ps after the tree) is over the 595 ps limit: the trunk and H-tree from the
  southwest corner are too long for the budget of the specification.
- Top mutants 25 of 30 against a bar of 26. The survivors lie in logic that the generated schedule never reaches,
  as `signoff/pending` lists. The read network has selects for 249 of its 384 port and word pairs that the ROM
  never reads, which no test can reach. Generating the read selects from the schedule is the open RTL change
  before freeze.
- RTL freeze is not declared.
- A schedule for three FMA pipelines is not generated. The RTL takes N_FMA = 3, but the ROM supports only 2, which
  is the planned and built configuration.

## Running it

The required tools are on the machine image: `signoff` (the project's sign-off; only its SIGNOFF PASS counts),
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog and Python 3. The test command, which CI runs, is:

    make ci

It runs the model tests, the own checks' self-tests and the four-state runs, `signoff` on both levels for design,
bench, coverage and mutants, the tile through global placement with the floorplan check and `signoff --early`, and
`signoff --early` on the top's synthesized netlist. `make signoff` builds both levels to GDS and runs `signoff` and
every own check.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `model/` | reference model, schedule generator, vector writer |
| `rtl/` | tile, top and common RTL (`rtl/tile/mhv_tile_rom.sv` and two more are generated) |
| `sim/macros/` | behavioural models of the SRAM macros |
| `tb/` | the two benches |
| `tests/` | model tests, unit benches, own-check tests and the vectors in `tests/cases/` |
| `flow/` | constraints, flow settings and Tcl hooks of both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks |
| `runs/` | run table and records |
