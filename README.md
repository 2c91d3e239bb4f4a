# Medellin-MHV

Medellin-MHV is the motion-blur instance hit validator of a film-rendering ray-tracing GPU, built as one ASAP7
hard macro at 850 MHz. It takes candidates (a ray, its time and interval, and the instance and triangle it may hit)
from the traversal unit, interpolates the instance transform and the triangle at the ray's time, decides the hit
with a division-free edge-function test, keeps the closest hit of each ray, and returns results in issue order.
Sixteen hardened tiles (`mhv_tile`) do the arithmetic, and the top (`mhv_top`) holds dispatch, the keyframe caches
in six SRAMs, the reorder window in two register files, and the AHB-Lite registers.

![Routed top, build 8b](runs/top_final_4.png)

The routed top of build 8b: sixteen tiles in two rows (the north row mirrored) and the band between them, with the
register files at the west end and the six cache SRAMs at the middle. Red cells are the lane registers, copied
for each half of the band, blue the load multiplexers at the tile pins and green the clock tree's buffers.

**Status: the tile is signed off, the top is not.** Both levels are at full size. The tile, rebuilt from an
empty build folder, passes a whole `signoff` run (SIGNOFF PASS, `build/s-tile-3`, runs/tile_final_3.rst). The top's
best routed database is build 8b: build 8's placement and tree (commit `0859c02`) with the resistance-aware last
global route of commit `91a4a25`, routed in detail, given the corrected grid and streamed (runs/top_final_4.rst).
Its timing groups at sign-off (`build/s-top-8b`) give setup -97.3 ps at SS on 23 endpoints and hold -13.1 ps at FF
on 47, against -229.4 ps and -96.7 ps on build 8g; its detailed route left 2 violations, its flat insertion is 823.9 ps and skew 127.3 ps
at SS, and DRC, LVS, IR and the scan check were not run on it. The last whole `signoff` run of the top is build 8g's (`build/s-top-8g`,
runs/top_final_3.rst). Since then the fill path holds three beats and meets the fill rate that the specification
states (commit `495d267`), the global route estimates the clock trunk as the extraction does (`d91a772`), and a
clock gate whose registers are spread over the band is copied for each column (`b6ffa60`). Build 10, at these
commits, is not routed: its last global route overflowed over the SRAM group, and with every M5 to M7 track
given to that route (`26e65c6`, since taken back) the detailed route stood at 12,735 violations after five passes
(runs/top_final_5.rst). Build 12 adds the register files' place and grid for the static drop (`7540e78`) and
moves the cache SRAMs' middle gap over the fill pins' channel (`12b9a9e`); its second repair round's global route
ended with 304 overflow at both edges of the 20 um gap, which held the fill path and 3,000 hold buffers
(runs/top_final_6.rst). Its last global route, at the top's 0.10 adjustment of M5 to M7, stopped with 197 overflow (M6 80, M7 109), so build 12 is not routed. Build 13 widens the gap to 40 um (`6c37b3d`), which did not lower
the hold buffers there, and its first global route stopped with 179 overflow. Build 14 orders the scan chains by
clock gate within each column (`cd9a6d9`); with two repair rounds at global route its last route stopped with 152
overflow over the vertex SRAMs, and with one round (build 14r1, now the default, `b4fd995`) it ended without
overflow, at setup -366.1 ps and hold +10.4 ps on the route's estimate (runs/top_final_7.rst). Build 14r1's detailed
route (with the routed ECO of `1fdf509` to follow in its session) went from 33,782 violations to 112 after 23
passes, most of them in the middle gap, where 6,686 of its 15,830 hold buffers stand; it had stalled there, with
41 passes of about six minutes left, and was stopped without a routed database. Builds 15 and 16 change the tree: the clock gates'
taps may take 12 delay buffers (`a1a3fc3`) and the SRAM clock pins sit on the root of a local tree (`8b71a38`),
which took the tree step's hold buffers from 4,931 to 2,871; build 16's last global route ended without overflow
(setup -451.3 ps, hold -37.6 ps on its estimate), but its repair at global route again added about 10,000 hold
buffers. That repair works on the first route's estimate of the clock, which makes each trunk and H-tree stage
about 80 ps at FF against 41 to 52 ps on the placement and last-route estimates; commit `d9ea4be` keeps the clock nets
of the repair round on the placement estimate, and on build 17 (build 16's tree) the round's hold repair added
6,636 buffers instead of about 10,150 and the last global route ended without overflow at setup -364.9 ps,
TNS -2,250 ps and hold -8.2 ps on its estimate; its detailed route was running at the last commit. The RTL is not
frozen. Each figure below names the run that made it; the figures are from commit `1c5760e` and earlier.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 28 checks passed | `build/s-tile-3` (runs/tile_final_3.rst) |
| Tile setup at SS | slack >= 0 | +6.6 ps (routed, extracted) | `build/s-tile-3` |
| Tile hold at SS, FF | slack >= 0 | +16.5, +5.4 ps | `build/s-tile-3` |
| Tile clock | insertion <= 140 ps, skew <= 40 ps | 143.2 ps mean port register arrival at SS (over the 140 ps share), 26.6 ps skew | `build/s-tile-3` |
| Tile clock-pin slew at TT | <= 60 ps | 54.5 ps | `build/s-tile-3` |
| Tile DRC, LVS, routing | clean | 0 router and deck violations, LVS pass | `build/s-tile-3` |
| Tile static IR drop | <= 0.5% | 0.494% (3.11 mV) | `build/s-tile-3` |
| Tile power, workload activity | reported | 7.41 mW at SS | `build/s-tile-3` |
| Tile utilization and aspect | 54%, 1.5:1 | 50.4% (4,764 um2 of cells in a 9,514 um2 core), 1.486 (121.608 x 81.810 um die) | `build/s-tile-3` |
| Tile slack after placement | >= -59 ps | -14.6 ps | runs/tile_route_1.rst |
| Top slack after placement, SS | >= -59 ps | -53.6 ps (`fill_ready`), fabric clock +732 ps | runs/top_place_2.rst |
| Top sign-off | SIGNOFF PASS | not signed off: slack, electrical, clocks, ir, and record (the drc row is stale: the deck found nothing on its 622 sampled windows); structure, crossings, macros, LVS, grid, power and the rest pass | `build/s-top-8g` on build 8g (runs/top_final_3.rst) |
| Top insertion, pin to any flop | <= 595 ps | 823.9 ps at SS, flat, routed, on build 8b (latest sink the register file 1 read clock); 998.9 ps on build 8g | `make check-clock-tree` on builds 8b and 8g (runs/top_final_4.rst) |
| Top setup, SS | slack >= 0 | -97.3 ps core clock (`fill_data[60]` to a fill entry register), 23 endpoints, TNS -291.5 ps on build 8b; -229.4 ps on 500 endpoints on build 8g; fabric clock +705.1 ps (flat, build 8g) | `build/s-top-8b`, `build/s-top-8g`, `make check-flat-timing` on build 8g; runs/top_final_4.rst |
| Top hold | slack >= 0 | build 8b: SS met, -0.2 ps at TT (1 endpoint), -13.1 ps at FF (47 endpoints, register file write data); build 8g: -96.7 ps at FF; +16.1 ps inside the tiles (flat, SS, build 8g) | `build/s-top-8b`, `build/s-top-8g`, `make check-flat-timing` on build 8g |
| Top routability | no overflow | 0 global-route overflow on builds 8 and 8b; detailed route 0 violations on build 8, 2 on build 8b (an M4 short between the H-tree and an SRAM's VSS pin); at the current RTL, 152 on build 10's last global route, 304 and 197 on build 12's second repair round's route and last route, 152 on build 14's last route (two rounds), 0 on builds 14r1, 16 and 17 (one round); build 14r1's detailed route stalled at 112 violations after 23 passes and was stopped | runs/top_final_3.rst to runs/top_final_7.rst |
| Skew across the block, flat | <= 100 ps | 127.3 ps at SS on build 8b; 207.6 ps at SS, 181.6 ps at FF on build 8g | `make check-clock-tree` on builds 8b and 8g |
| Top static IR drop | <= 1.5% | 2.54% VDD, 3.41% VSS, at the reorder-buffer register files (4.81% and 5.15% on build 7) | `build/s-top-8g` (runs/top_final_3.rst) |
| Candidate throughput | 1 per 4 cycles | 4.00 cycles per candidate | top bench, `test=workload` |
| Fill rate, 60 beats | 76 (transform) and 136 (vertex) cycles at idle, 96 and 256 under dispatch | 60 cycles for transform beats and 117 for vertex beats at idle, 79 and 230 under dispatch | top bench, `test=fill_rate`, `build/s-top-mut5` |
| Tile interval | 64 cycles | 64 cycles | tile bench, `test=interval` |
| Channels between tiles | <= 12 um | 10.008 um in both rows | `make check-channels` on build 8g |
| SLVT share | <= 32% per level | 0% of 35,021 routed tile cells, 0% of 50,517 routed top cells | `make check-vt-tile check-vt-top` on the tile's `6_final` (tile_final_3) and build 8g's `6_final` |
| Sliced register bits within one row | >= 95% on the routed tile | 100% (2,304 of 2,304) | `make tile-slice-figure` on the tile's `6_final` (tile_final_3) |
| Tile cells | planned 25,000 | 33,194 after synthesis, 35,021 placed | `build/s-tile-3` |
| Top cells, own logic | planned 13,000 (bar 26,000) | 24,828 after synthesis | runs/top_route_2.rst |
| Tile mutants, coverage | bars of the limits | 30 of 30, control 20 of 20; 100% lines and branches | `build/s-tile-3` |
| Top mutants | 85% | 25 of 30 (83.3%), control 17 of 20; all 8 survivors proved unobservable at the pins by the own check | `build/s-top-mut5` on `495d267`, `make check-mutant-survivors` (a tool row in `signoff/pending`) |
| Top coverage | 90% | 99.8% lines, 99.7% branches | `build/s-top-mut5` |

## Closed and open

Closed:

- Specification, interface, integration notes and design review table (`doc/`), with every review finding and the
  four cases of the second review tied to a test or run.
- Bit-exact reference model and the schedule generator with its checks (`model/`), ROM generated from the schedule.
- RTL of both levels at full size. Both benches pass every run under `signoff`.
- Constraints of both levels in func and shift, and flow constraints that leave the scan enable free.
- The tile, signed off: grouped scratch reads, scan swap and two chains, slice placement, clock tree with leaf
  buffers, routing on M1 to M5, fill, GDS, a routed ECO step that repairs with margins in rounds until nothing
  misses, timing views at SS, TT and FF from the routed and extracted tile (one corner a session), and its scan
  chain file. Rebuilt from an empty build folder with `make tile-final` and signed off again (runs/tile_final_3.rst).
- The top through placement and clock tree, with the lane words selected once at their source, taps of at most
  400 registers, the clock gates on a trunk of their own, the judge fields of the candidate buffer taken from a
  register loaded at acceptance, and the core reset synchronizer anchored between the core and the fill port;
  setup after the tree is met on placement parasitics (runs/top_route_5.rst).
- The top's global route with the trunk, H-tree and the tree builder's upper nets on M6 and M7 and no overflow
  (runs/top_route_4.rst, runs/top_route_5.rst).
- Own checks with self-tests: scan shift through every chain (which also writes each level's chain file), four-state
  reset, SLVT share, channels, floorplan, flat timing and clock tree.
- The top routed and streamed by the flow (build 7, runs/top_final_2.rst): fill pins in the channel between columns
  3 and 4 on M3, M5 and M7, so that no fill path is among the worst; 0 global-route overflow and 0 detailed-route
  violations. Its sign-off run passes structure and crossings (the unused ports and the register handshake's
  crossings are listed with their reasons), macros (the floorplan reads the routed tile's LEF), LVS, grid,
  placement, equivalence, the benches and gate-level simulation.
- Repair at global route that ends: the parasitics of the route are read back as SPEF over a placement estimate,
  so a repair no longer reroutes incrementally, and each round routes the top again (runs/top_final_2.rst).
- The flat sessions that had printed no result on the first routed top had printed them later in the log; all four
  are in runs/top_final_1.rst.
- The top's grid under the bumps: four M9 straps of each rail under every bump column and four M8 straps under
  every bump row, and M5 straps every 1.08 um over the register files and every 2.7 um over the SRAMs; sign-off
  feeds each bump at 20 points (runs/top_final_3.rst). The drop fell from 4.81% to 2.54% on VDD and from 5.15%
  to 3.41% on VSS.
- The trunk's rule at five times the minimum width (DRC figure in the table).
- Repair at global route to a 50 ps setup margin, with slew and capacitance margins: total negative slack at
  global route -3.9 ns against -26.6 ns on build 7r, and a last route that is resistance-aware for the critical
  nets (+6.1 ps at global route on build 8's placement).
- The top's surviving mutants are all proved unobservable by the project's own check; the fill rate run catches
  mutant 15.
- The fill path holds three beats and frees an entry as its last write is chosen, so the fill port meets the rates
  that the specification states; the top bench's `test=fill_rate` measures them (runs/top_final_4.rst).
- The global route estimates the clock trunk with the resistance that the extraction gives it: on build 8g the
  estimate had put the H-tree's registers 139 ps early at FF on average, which hid the hold misses
  (runs/top_final_4.rst).
- A clock gate whose registers the placer spreads over the band is copied for each column (build 10's tree).
- The resistance-aware last route at sign-off: setup -97.3 ps on 23 endpoints and hold -13.1 ps at FF on build 8b,
  against -229.4 ps and -96.7 ps on build 8g (`build/s-top-8b`).
- The repaired placement is kept ahead of the top's last global route, and `make top-grt-final` runs that route
  again on its own (commit `26e65c6`).
- The last global repair round goes straight to the last route, which starts from a cleared router: the round's own
  route took 1 h 49 min on build 12 and was read by nothing but the log (commit `541d306`).
- CI (`.ci/run`, which calls `make ci`) passed from clean clones of commits `ce44158` and `01b6755` with an empty
  HOME in 13 minutes each on this machine, beside three top runs; its `signoff` run of the top's mutants (1.6d)
  again caught 25 of 30. It passed again from clean clones of `b4fd995` and `baa98a6` in 12 min 52 s and 17 min 38 s, beside a
  detailed route.
- A global route that reaches its last route: the first route, and the flow's incremental route after it, may end
  with overflow when a repair round follows (`3f6c843`, `3ceff23`; build 13's first route had stopped the stage
  with 179), and one repair round is the default (`b4fd995`), after which build 14r1's and build 16's last routes
  ended without overflow (runs/top_final_7.rst).
- Clock gate taps of up to 12 delay buffers and SRAM clock pins on the root of a local tree (`a1a3fc3`,
  `8b71a38`): on build 16 the top's registers lie from 776.0 to 847.4 ps at SS on the placement estimate after the
  tree (668.4 to 863.7 ps on build 14), and the tree's hold repair added 2,871 buffers (4,931).

Open:

- Top timing. Build 8b's timing groups at sign-off give setup -97.3 ps at SS on 23 endpoints (the fill port's
  inputs into the fill entries, and the fabric clock's AHB-Lite address into the core registers), hold -13.1 ps at
  FF on 47 endpoints (register file write data) and -0.2 ps at TT on one, and 28 pins over the slew limit at SS
  (`build/s-top-8b`). Its detailed route left 2 violations (an M4 short between the H-tree net
  `clock_h1_west_2_clk` and the VSS pin of a transform SRAM). DRC, LVS, IR and the scan check were not run on it;
  its flat timing check was running at this commit.
  Build 10 carries the corrected clock estimate, a 25 ps hold margin at global route and the copied clock gates.
  Its last global route stopped with 152 overflow on M6 and M7 over the SRAMs beside the middle gap, where the
  transform write data, the vertex lanes and the tile results cross the SRAM group on M6. With every upper-layer
  track given to that route it ended without overflow (setup -60.4 ps, TNS -959 ps, hold -7.1 ps on the route's
  estimate), and the detailed route then kept 12,735 violations after five passes (3,504 M6 shorts), so the
  setting went back to 0.10 (runs/top_final_5.rst). Build 12 puts the SRAMs' middle gap over the fill
  pins' channel, so that the fill path sits between the two SRAM groups (`12b9a9e`). Its placement estimate improved
  (TNS -3,779 ps against -21,100 ps after the tree), but its second round's global route ended with 304 overflow
  at both edges of the 20 um gap, where the fill path's 821 registers and 3,000 of the tree step's hold buffers (on
  the fill entries' scan inputs and the SRAMs' write data) sat (runs/top_final_6.rst). Build 13 widens the gap to
  40 um (`6c37b3d`); its tree step then added 8,794 hold buffers, 4,572 of them in and around the gap, so the room
  does not set their number. 1,291 of them serve chain hops between clock gates' trees: commit `cd9a6d9` keeps the flops
  behind one clock gate together within each serpentine column, which on build 12's placement cuts the top's
  chains' changes of clock net from 1,305 to 124 for 7 to 22% more chain length. On it, build 14's tree step
  added 4,931 hold buffers, 59 of them on the fill entries' scan inputs (1,291 on build 13), and 2,869 still lie
  around the gap. With one repair round at global route, build 14r1's last route ended without overflow (setup
  -366.1 ps, TNS -4,979 ps, hold +10.4 ps on its estimate, worst at `u_vert_ram2`'s write data, the tiles'
  `load_data` and the interlock), and its detailed route stalled at 112 violations after 23 passes (stopped, no routed
  database), most of them in the middle gap, where its repair at global route had put 6,686 of its 15,830 hold
  buffers. That repair read the
  first route's estimate of the clock, which on build 16 spread the registers' clocks three to five times wider
  than the placement estimate in four of the five core units and gave its H-tree nets about 45% more wire than the
  last route did; commit `d9ea4be` keeps the clock nets on the placement estimate for the round, and on build 17
  its last global route ended without overflow with 6,636 hold buffers from the round (3,955 of them still in the
  middle gap, the worst now at the fill entries' data inputs from the fill port); build 17's detailed route was
  running at the last commit (runs/top_final_7.rst, figure runs/top_final_7.png). Build 9, with the
  estimate alone, stopped in its first repair round's route with an overflow of 205 at the same place
  (runs/top_final_4.rst).
- The routed ECO of the top now runs in the detailed route's session (`flow/top/detail_route_post.tcl`,
  `TOP_ECO = 1`, commit `1fdf509`). Run in a session of its own on build 8b, its repairs met setup (+5.1 ps) and
  hold (+5.2 ps) on the flow's extraction in a minute, but the detailed router then routed every net again over
  the kept wires (1.5 million violations a third into its first pass), so it was stopped (runs/top_final_5.rst).
  A dry run on build 8b's routed database with the detailed router stubbed went through without an error
  (runs/top_final_6.rst); no top has yet been routed with it.
- Static IR drop: 2.54% (VDD) and 3.41% (VSS) against 1.5% on build 8g, still at the reorder-buffer register
  files. A scratch study put about half of it on the single M7 strap pair over each register file; its best grid
  (register-file M7 straps, wider M5, an M8 strap of the other rail in each bump row) would scale to about 2.2%,
  so the register files also need to sit nearer a VSS bump row (runs/top_final_4.rst). Commit `7540e78` makes both
  changes: each register file now spans a VSS bump row and the VDD row above it, with that grid, which read 0.67%
  in the same study (about 1.2% at sign-off's scale). The study's worst point then moves to cells east of the
  vertex SRAM `u_vert_ram1` (1.42% in the study), where its ratio to sign-off is not known. Builds 11 to 17 carry the
  change; none is routed, and its M7 straps take 128 of the 131 M7 tracks over each register file.
- DRC: clean on the deck's 622 sampled windows of build 8g; the M6.W.3 and M7.W.3 shapes of build 7 are gone with the trunk's new rule. The pending drc row is still in place, so sign-off reports it as stale.
- The insertion delay is over the 595 ps limit and the flat skew over 100 ps (figures in the table). On build 8b
  the tile pins are reached at 635 ps against the plan's 400 ps: each trunk and H-tree stage of about 130 um takes
  55 to 65 ps, and the extraction gives the trunk rule's 0.16 um wires the resistance of the minimum width (2,015
  ohm on the 203 um net `clock_h1_west_1_clk` in sign-off's SS extraction), so the rule's width gains nothing
  (runs/top_final_5.rst). The port
  registers' skew is met on build 8b (68.6 ps over the limit on 34 registers on build 8g), and the clock-pin slew
  reaches 179.2 ps at TT on 26 pins, at the load multiplexers' select registers (`build/s-top-8b`). Stage
  lengths of 100, 200 and 250 um did not lower the insertion (runs/top_route_5.rst).
- The tile's internal insertion (143.2 ps on `build/s-tile-3`) is over its 140 ps share. Upsizing the tree above its leaves did not
  lower it (runs/tile_final_1.rst).
- The tile's utilization is 50.4% against the 54% target: the outline was derived before the grouped reads cut the
  cell area.
- Top mutants 25 of 30 against a bar of 26. At this size `signoff` does not try survivors for equivalence, so
  the project's own proofs stand in (`make check-mutant-survivors`, a tool row in `signoff/pending`): all 8
  survivors are proved unobservable at the pins. The read network of the tile has selects for 249 of its 384
  port and word pairs that the ROM never reads; generating them from the schedule is an open RTL change.
- RTL freeze is not declared: the top's routing has called for RTL changes (three were made for it: the lane
  selection, the gather's column words and the judge register), and the top does not yet meet setup on a routed
  build. Whether the remaining long paths need RTL changes (such as a pipeline stage on the dispatch start to the
  far columns) waits on a routed build at commit `495d267` or later (builds 10 to 17). The fill path change of
  `495d267` came from a failing test (`test=fill_rate`).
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
