# Medellin-MHV

Medellin-MHV is the motion-blur instance hit validator of a film-rendering ray-tracing GPU, built as one ASAP7
hard macro at 850 MHz. It takes candidates (a ray, its time and interval, and the instance and triangle it may hit)
from the traversal unit, interpolates the instance transform and the triangle at the ray's time, decides the hit
with a division-free edge-function test, keeps the closest hit of each ray, and returns results in issue order.
Sixteen hardened tiles (`mhv_tile`) do the arithmetic, and the top (`mhv_top`) holds dispatch, the keyframe caches
in six SRAMs, the reorder window in two register files, and the AHB-Lite registers.

**Status: not signed off.** The design is at full size at both levels and placed. No level has a clock tree,
routing or a whole sign-off run yet. The figures below come from the runs named in each row, made on the content of the commit that adds `flow/top`
(the first commit with a `README.md`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 1,176 ps, slack >= 0 | tile -54.9 ps after global placement (within the 5% allowed at placement) | runs/tile_place_1.rst |
| Core clock at SS, top | 1,176 ps, slack >= 0 | -473.6 ps after global placement on a scan-out path, functional paths about -61 ps | runs/top_place_1.rst |
| Fabric clock | 2,500 ps | +834 ps after global placement | runs/top_place_1.rst |
| Hold at SS and FF | >= 0 | not measured (no clock tree) | |
| Insertion delay, pin to any flop | <= 595 ps | not measured (no clock tree) | |
| Skew across the block | <= 100 ps | not measured (no clock tree) | |
| Candidate throughput | 1 per 4 cycles | 4.00 cycles per candidate | top bench, `test=workload` |
| Tile interval | 64 cycles | 64 cycles | tile bench, `test=interval` |
| Tile utilization and aspect | 54%, 1.5:1 | 50.1% after global placement, 1.500 | runs/tile_place_1.rst |
| Channels between tiles | <= 12 um | 10.0 um | `make check-channels` on the placed top |
| SLVT share | <= 32% per level | 0% tile, 0% top (placed) | `make check-vt-tile check-vt-top` |
| Static IR drop | 0.5% tile, 1.5% top | not measured | |
| Sliced register bits within one row | >= 95% on the routed tile | 100% after global placement | `make tile-slice-figure` |
| Tile cells | planned 25,000 | 33,009 after synthesis | runs/tile_place_1.rst |
| Top cells, own logic | planned 13,000 | 24,421 after synthesis | runs/top_place_1.rst |
| Tile routability | no overflow | 36,000 overflow at 10 router iterations | runs/tile_place_1.rst |

## Closed and open

Closed:

- Specification, interface and design review table (`doc/`), with every review finding tied to a test or run.
- Bit-exact reference model and the schedule generator with its checks (`model/`), ROM generated from the schedule.
- RTL of both levels at full size. Both benches pass every run under `signoff` (tile 6 runs, top 9 runs).
- Tile mutants 30 of 30 and 20 of 20, tile coverage 100% of lines and branches; top coverage 98.9% of lines and
  98.0% of branches.
- Constraints of both levels in func and shift. The placed tile passes `signoff run --early`.
- Tile flow through global placement with scan swap and stitch (two chains of 1,900 flops), slice placement, pins
  and power grid; top flow through global placement with the tiles, SRAMs, pins and grid placed by script.
- Own checks: scan shift through every chain, four-state reset, SLVT share, channels, floorplan.

Open:

- The tile does not route as placed: the scratch column overflows global routing (runs/tile_place_1.rst).
- The top's placed slack is outside the 5% allowed at placement: the scan order ends a chain far from its port
  (-473.6 ps), and the lane paths into the east tiles miss by about 61 ps (runs/top_place_1.rst).
- Top mutants: 24 of 30 caught against a bar of 26 (listed in `signoff/pending`).
- Clock trees, routing, GDS, hand-off views and a whole `signoff` run at each level are not done.
- A schedule for three FMA pipelines is not generated. The RTL takes N_FMA = 3, but the ROM supports only 2, which
  is the planned and built configuration.

## Running it

The required tools are on the machine image: `signoff` (the project's sign-off; only its SIGNOFF PASS counts),
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog and Python 3. The test command, which CI runs, is:

    make ci

It checks the lock, runs the model tests and the own checks' self-test, runs `signoff` on both levels for design,
bench and mutants, takes the tile through global placement, and runs `signoff --early` on the placed tile and on
the top's synthesized netlist. `make tile-place` and `make top-place` build the placed databases under `build/`.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | reference model, schedule generator, vector writer |
| `rtl/` | tile, top and common RTL (`rtl/tile/mhv_tile_rom.sv` and two more are generated) |
| `sim/macros/` | behavioural models of the SRAM macros |
| `tb/` | the two benches |
| `tests/` | model tests, unit benches, own-check tests and the vectors in `tests/cases/` |
| `flow/` | constraints, flow settings and Tcl hooks of both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks |
| `runs/` | run table and records |
