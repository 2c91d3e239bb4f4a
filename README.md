# Medellin-MHV

Medellin-MHV is the motion-blur instance hit validator of a film-rendering ray-tracing GPU, built as one ASAP7
hard macro at 850 MHz. It takes candidates (a ray, its time and interval, and the instance and triangle it may hit)
from the traversal unit, interpolates the instance transform and the triangle at the ray's time, decides the hit
with a division-free edge-function test, keeps the closest hit of each ray, and returns results in issue order.
Sixteen hardened tiles (`mhv_tile`) do the arithmetic, and the top (`mhv_top`) holds dispatch, the keyframe caches
in six SRAMs, the reorder window in two register files, and the AHB-Lite registers.

![Top after the clock tree](runs/top_route_3.png)

The top after its clock tree, on the floorplan with the band channel: sixteen tiles in two rows (the north row
mirrored) and the band between them, with the register files at the west end and the six cache SRAMs at the middle.
Red cells are the lane registers, copied for each half of the band, blue the load multiplexers at the tile pins and
green the clock tree's buffers.

**Status: the tile is signed off, the top is not.** Both levels are at full size. The routed tile passes a whole
`signoff` run (SIGNOFF PASS, `build/s-tile-pass`, on the tile built from commit `6a5f268` and checked at
`2fecd34`), and its figures are recorded in `runs/signoff.csv`. The top is placed and has its clock tree, and on
the floorplan with a 22 um routing channel in the band it routes globally without overflow. Its detailed routing is
not finished, so the top has no routed database, GDS or sign-off run yet. The
RTL is not frozen. Each figure below names the run that made it. Top figures come from `top_route_3`
(runs/top_route_3.rst), build 4, whose content is that of commit `f1a0d76`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 28 checks passed | `build/s-tile-pass` (runs/tile_final_1.rst) |
| Tile setup at SS | slack >= 0 | +1.2 ps (routed, extracted) | `build/s-tile-pass` |
| Tile hold at SS, FF | slack >= 0 | +20.9, +5.2 ps | `build/s-tile-pass` |
| Tile clock | insertion <= 140 ps, skew <= 40 ps | 144.2 ps mean port register arrival at SS (over the 140 ps share), 29.1 ps skew | `build/s-tile-pass` |
| Tile clock-pin slew at TT | <= 60 ps | 55.4 ps | `build/s-tile-pass` |
| Tile DRC, LVS, routing | clean | 0 router and deck violations, LVS pass | `build/s-tile-pass` |
| Tile static IR drop | <= 0.5% | 0.49% VDD, 0.32% VSS | `build/s-tile-pass` |
| Tile power, workload activity | reported | 7.40 mW at SS | `build/s-tile-pass` |
| Tile utilization and aspect | 54%, 1.5:1 | 49.7% (4,730 of 9,514 um2 core), 1.486 (121.608 x 81.810 um die) | `build/s-tile-pass` |
| Tile slack after placement | >= -59 ps | -14.6 ps | runs/tile_route_1.rst |
| Top slack after placement, SS | >= -59 ps | -53.6 ps (`fill_ready`), fabric clock +732 ps | runs/top_place_2.rst |
| Top insertion, pin to any flop | <= 595 ps | top registers 714 to 862 ps, tile clock pins 622 to 692 ps plus 143.5 ps inside the tile, at SS after the clock tree (placement parasitics) | runs/top_route_3.rst, build 4 |
| Top setup, SS | slack >= 0 | -242.3 ps after the tree (26 endpoints), -248.6 ps with global-route parasitics (800 endpoints); hold repaired after the tree (5,319 buffers) | runs/top_route_3.rst, build 4 |
| Top routability | no overflow | 0 overflow in global routing with the 22 um band channel (142,764 before iterations and no convergence without it); detailed routing not finished | runs/top_route_3.rst |
| Skew across the block, flat | <= 100 ps | not measured (top not routed); the top's registers alone spread over 148 ps | runs/top_route_3.rst, build 4 |
| Top static IR drop | <= 1.5% | not measured | |
| Candidate throughput | 1 per 4 cycles | 4.00 cycles per candidate | top bench, `test=workload` |
| Tile interval | 64 cycles | 64 cycles | tile bench, `test=interval` |
| Channels between tiles | <= 12 um | 10.008 um in both rows | `make check-channels` on build 4's `4_cts` (runs/top_route_3.rst) |
| SLVT share | <= 32% per level | 0% of 34,613 routed tile cells, 0% of 44,950 top cells after the tree | `make check-vt-tile check-vt-top` on the tile's `6_final` and build 4's `4_cts` |
| Sliced register bits within one row | >= 95% on the routed tile | 100% (2,304 of 2,304) | `make tile-slice-figure` on the tile's `6_final` |
| Tile cells | planned 25,000 | 33,194 after synthesis, 34,580 placed | `build/s-tile-pass` |
| Top cells, own logic | planned 13,000 (bar 26,000) | 24,828 after synthesis | runs/top_route_2.rst |
| Tile mutants, coverage | bars of the limits | 30 of 30, control 20 of 20; 100% lines and branches | `build/s-tile-pass` |
| Top mutants | 85% | 24 of 30 (80%), control 17 of 20 | `build/s-top-mut3` on `5dafc70` (listed in `signoff/pending`) |
| Top coverage | 90% | 99.8% lines, 99.7% branches | `build/s-top-mut3` |

## Closed and open

Closed:

- Specification, interface, integration notes and design review table (`doc/`), with every review finding and the
  four cases of the second review tied to a test or run.
- Bit-exact reference model and the schedule generator with its checks (`model/`), ROM generated from the schedule.
- RTL of both levels at full size. Both benches pass every run under `signoff`.
- Constraints of both levels in func and shift, and flow constraints that leave the scan enable free.
- The tile, signed off: grouped scratch reads, scan swap and two chains, slice placement, clock tree with leaf
  buffers, routing on M1 to M5, fill, GDS, a routed ECO step that repairs only real misses, timing views at SS, TT
  and FF from the routed and extracted tile (one corner a session), and its scan chain file.
- The top through placement and clock tree, with the lane words selected once at their source, taps of at most
  400 registers, and the clock gates on a trunk of their own (runs/top_route_2.rst, runs/top_route_3.rst).
- Own checks with self-tests: scan shift through every chain (which also writes each level's chain file), four-state
  reset, SLVT share, channels, floorplan, flat timing and clock tree.
- CI (`.ci/run`, which calls `make ci`) passed from a clean clone of commit `494d651` in 29 minutes on this machine,
  with a detailed route running beside it.

Open:

- The top is not routed in detail. Global routing converged only once the band got a 22 um channel beside the
  vertex SRAMs, which widens the die to 1103.76 x 275.94 um (runs/top_route_3.rst). Detailed routing, GDS, the whole
  `signoff` run on the top, the top's IR drop and the flat timing and clock checks on the routed macro are not done.
  Setup misses by 242 ps after the tree and by 249 ps (800 endpoints) with global-route parasitics on that
  floorplan. The flow's repair at global routing did not move the worst slack and stopped with GRT-0229, so it is
  skipped, and the routed top is to be repaired by ECO.
- The insertion delay is over the 595 ps limit: the trunk and H-tree from the southwest pin reach the leaves at
  about 575 ps at SS with the flow's wire estimate, before the tile's 143.5 ps and the top's local trees.
- The tile's internal insertion (144.2 ps) is over its 140 ps share. Upsizing the tree above its leaves did not
  lower it (runs/tile_final_1.rst).
- The tile's utilization is 49.7% against the 54% target: the outline was derived before the grouped reads cut the
  cell area.
- Top mutants 24 of 30 against a bar of 26. The survivors lie in logic that the generated schedule never reaches
  or that no output can see, as `signoff/pending` lists. The read network of the tile has selects for 249 of its
  384 port and word pairs that the ROM never reads. Generating them from the schedule is an open RTL change.
- RTL freeze is not declared, because the top's routing still calls for RTL changes (two were made for it in
  this round: the lane selection and the gather's column words).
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
