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

**Status: the tile is signed off, the top is not.** Both levels are at full size, and the RTL is not frozen.

- The tile at the 54% outline (core 115.020 x 76.680 um, commit `5f2f5f5`) passes a whole `signoff` run (SIGNOFF
  PASS, `build/s-tile-4`, runs/tile_final_4.rst). No top has been built around it yet: every top below reads the
  first outline (121.608 x 81.810 um die, signed off as `build/s-tile-3`, runs/tile_final_3.rst).
- The top at the current RTL (`495d267`) is build 17 (runs/top_final_8.rst). It is routed in detail: the router
  left 26 violations after 17 passes, and the routed ECO in the same session took setup from -337.5 ps to
  -52.8 ps and hold from -67.1 ps to +4.9 ps on the flow's extraction, with 30 router violations left. Its GDS is
  streamed. Sign-off's timing groups (`build/s-top-17t`) give setup -52.8 ps at SS on 59 endpoints and hold met at
  every corner, with 96 slew misses on nets routed out of the band around the vertex SRAMs and the port-register
  skew 5 ps over its limit. In the whole `signoff` run (`build/s-top-17`) IR drop (1.81%
  and 1.83%), routing (53,817 minimum-area violations from router patches that the ECO's extraction dropped), LVS
  (one short and 7 wires missing from the GDS) and gate-level simulation (one reset-time mismatch in every test)
  fail too; its DRC check had done 295 of its 622 windows in 96 minutes and could not end in this stop, so the run
  has no verdict. The flat checks give an insertion of 853.8 ps and a skew of 213.8 ps,
  and flat timing fails only on the same setup path and the skew.
- The best earlier routed top is build 8b, at an older RTL (runs/top_final_4.rst): setup -97.3 ps at SS and hold
  -13.1 ps at FF at sign-off (`build/s-top-8b`), 2 router violations, flat insertion 823.9 ps and skew 127.3 ps.

Figures name their run. Those of the tile come from commit `151e0bc`. Build 17 was routed at commit `96e9818`, and
its sign-off runs started at commits `acf4f7a` (`build/s-top-17t`) and `a0bb857` (`build/s-top-17`), which change
only records and the pending list; the flow change of `1ec7b60` came after them.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 28 checks passed | `build/s-tile-4` (runs/tile_final_4.rst) |
| Tile setup at SS | slack >= 0 | +4.5 ps (routed, extracted) | `build/s-tile-4` |
| Tile hold at SS, FF | slack >= 0 | +18.4, +6.5 ps | `build/s-tile-4` |
| Tile clock | insertion <= 140 ps, skew <= 40 ps | 144.1 ps mean port register arrival at SS (over the 140 ps share), 38.8 ps skew | `build/s-tile-4` |
| Tile clock-pin slew at TT | <= 60 ps | 50.0 ps | `build/s-tile-4` |
| Tile DRC, LVS, routing | clean | 0 router and deck violations, LVS pass | `build/s-tile-4` |
| Tile static IR drop | <= 0.5% | 0.351% (2.21 mV, VDD) | `build/s-tile-4` |
| Tile power, workload activity | reported | 7.39 mW at SS | `build/s-tile-4` |
| Tile utilization and aspect | 54%, 1.5:1 | 53.5% (4,721.6 um2 of cells in an 8,819.7 um2 core), core 1.500 (115.020 x 76.680 um), die 117.180 x 78.840 um | `build/s-tile-4`, floorplan check on `build/mhv_tile_54` |
| Sliced register bits within one row | >= 95% on the routed tile | 100% (2,304 of 2,304) | slice figure on the routed tile of `build/mhv_tile_54` |
| Tile scan shift | every chain | 2 chains of 1,900 flops pass | scan shift check on the routed tile of `build/mhv_tile_54` |
| Tile cells | planned 25,000 | 33,194 after synthesis, 34,594 placed | `build/s-tile-4` |
| Tile slack after placement | >= -59 ps | -14.6 ps | runs/tile_route_1.rst |
| Tile mutants, coverage | bars of the limits | 30 of 30, control 20 of 20; 100% lines and branches | `build/s-tile-4` |
| Top slack after placement, SS | >= -59 ps | -53.6 ps (`fill_ready`), fabric clock +732 ps | runs/top_place_2.rst |
| Top sign-off | SIGNOFF PASS | not signed off; last whole run on build 8g: slack, electrical, clocks, ir and record open, structure, crossings, macros, LVS, grid, power and the rest pass | `build/s-top-8g` (runs/top_final_3.rst) |
| Top setup, SS | slack >= 0 | build 17: -52.8 ps on 59 endpoints, TNS -380.3 ps (`u_dispatch.phase_q[1]` to a ray lane register); shift met; build 8b: -97.3 ps on 23 endpoints | `build/s-top-17t` (runs/top_final_8.rst); `build/s-top-8b` (runs/top_final_4.rst) |
| Top hold | slack >= 0 | build 17: +34.3, +16.4 and +4.9 ps at SS, TT and FF, both modes; build 8b: -13.1 ps at FF, -0.2 ps at TT | `build/s-top-17t`; `build/s-top-8b` |
| Top slew | within the library limits | build 17: 96 pins over at SS, 71 at TT, 66 at FF, worst 1,274 ps against 320 ps, 64 of their 80 nets routed out of the band; build 8b: 28 at SS | `build/s-top-17t`; `build/s-top-8b` |
| Top clock-pin slew, port-register skew | 60 ps at TT, 58.8 ps | build 17: 43.2 ps; 63.9 ps at SS and 71.3 ps at FF on 72 and 144 of 1,723 port registers (the candidate buffer's entries) | `build/s-top-17t` |
| Top routability | no overflow, no router violation | build 17: last global route 0 overflow, detailed route 26 violations after 17 passes and 30 after the routed ECO's route (all on M6 and V5 in the band); at sign-off 53,817 minimum-area and 9,334 corner-spacing violations, the former from the router patches that the ECO's extraction dropped; build 8b: 2 | runs/top_final_7.rst, runs/top_final_8.rst, `build/s-top-17` |
| Top insertion, pin to any flop | <= 595 ps | 853.8 ps at SS, flat, on build 17 (latest sink a candidate buffer entry); 823.9 ps on build 8b | `make check-clock-tree` on builds 17 and 8b (runs/top_final_8.rst, runs/top_final_4.rst) |
| Skew across the block, flat | <= 100 ps | 213.8 ps at SS on build 17, from the read clock pin of register file 0 to a candidate buffer entry; 127.3 ps on build 8b | `make check-clock-tree` on builds 17 and 8b |
| Top static IR drop | <= 1.5% | build 17: 1.81% VDD at a clock gate tap in the band, 1.83% VSS by the register files; 2.54% and 3.41% on build 8g before their new place and grid (`7540e78`) | `build/s-top-17` (runs/top_final_8.rst); `build/s-top-8g` |
| Top LVS | pass | build 17: fails on one short (a router violation) and 7 M2 wires of the database missing from the GDS | `build/s-top-17` |
| Flat timing, func and shift, SS and FF | setup and hold >= 0 | build 17: core clock setup -52.8 ps at SS in func (shift met); hold +18.0 ps at SS and +4.9 ps at FF, inside the tiles +18.0 and +6.5 ps; fabric clock hold +45.5 and +15.7 ps; skew 213.8 ps at SS, 156.5 ps at FF | `make check-flat-timing` on build 17 |
| Channels between tiles | <= 12 um | 10.008 um in both rows | `make check-channels` on build 8g |
| Candidate throughput | 1 per 4 cycles | 4.00 cycles per candidate | top bench, `test=workload` |
| Fill rate, 60 beats | 76 (transform) and 136 (vertex) cycles at idle, 96 and 256 under dispatch | 60 cycles for transform beats and 117 for vertex beats at idle, 79 and 230 under dispatch | top bench, `test=fill_rate`, `build/s-top-mut5` |
| Tile interval | 64 cycles | 64 cycles | tile bench, `test=interval` |
| SLVT share | <= 32% per level | 0% of 34,594 routed tile cells, 0% of 50,517 routed top cells | `make check-vt-tile` on `build/mhv_tile_54`, `make check-vt-top` on build 8g |
| Top cells, own logic | planned 13,000 (bar 26,000) | 24,828 after synthesis | runs/top_route_2.rst |
| Top mutants | 85% | 25 of 30 (83.3%), control 17 of 20; all 8 survivors proved unobservable at the pins by the own check | `build/s-top-mut5` on `495d267`, `make check-mutant-survivors` (a tool row in `signoff/pending`) |
| Top coverage | 90% | 99.8% lines, 99.7% branches | `build/s-top-mut5` |

## Closed and open

Closed:

- Specification, interface, integration notes and design review table (`doc/`), with every review finding and the
  four cases of the second review tied to a test or run.
- Bit-exact reference model and the schedule generator with its checks (`model/`), ROM generated from the schedule.
- RTL of both levels at full size. Both benches pass every run under `signoff`.
- Constraints of both levels in func and shift, and flow constraints that leave the scan enable free.
- The tile, signed off at its 54% outline (runs/tile_final_4.rst): grouped scratch reads, scan swap and two chains,
  slice placement, clock tree with leaf buffers, routing on M1 to M5, fill, GDS, a routed ECO step, timing views
  at SS, TT and FF written one corner a session from an SDC without driving cells, and its scan chain file.
- Own checks with self-tests: scan shift through every chain (which also writes each level's chain file), four-state
  reset, SLVT share, channels, floorplan, flat timing and clock tree.
- The top's floorplan: two rows of eight tiles (the north row mirrored) around a band that holds the commit logic
  and register files at the west end and the six cache SRAMs at the middle, the fill pins in the channel between
  columns 3 and 4, and the grid under the bumps with sign-off fed at the bump sites (runs/top_final_3.rst).
- The top's clock: the scripted trunk and the three-level H-tree on M6 and M7 at five times the minimum width,
  leaves at each tile column, clock gates on taps of their own with up to 12 delay buffers, and the SRAM clock pins
  on the root of a local register tree (runs/top_final_7.rst).
- The top's global route, repaired in one round on the route's read-back parasitics with the clock nets kept on
  the placement estimate, then a resistance-aware last route; builds 14r1, 16 and 17 end without overflow at the
  top's 0.10 adjustment of M5 to M7 (runs/top_final_7.rst).
- The top's detailed route capped at 16 passes, with the routed ECO in the same session (runs/top_final_8.rst).
- The fill path holds three beats and meets the fill rates that the specification states (`test=fill_rate`).
- The top's surviving mutants are all proved unobservable by the project's own check; the fill rate run catches
  mutant 15.
- CI (`.ci/run`, which calls `make ci`) passed from clean clones of commits `151e0bc` and `6587a39` with an empty
  HOME in 15 min 50 s and 12 min 25 s on this machine, beside the top's routed ECO and its sign-off run; its
  `signoff` run of the top's mutants (1.6d) caught 25 of 30 again.

Open:

- The top around the 54% tile. Its outline rule gives a die of 1080.00 x 270.00 um with the band unchanged at
  110.16 um; no top has been synthesized, placed or routed with the new tile's abstract and views.
- Build 17's timing and routing (runs/top_final_8.rst). Sign-off's timing groups give setup -52.8 ps at SS on 59
  endpoints, 96 slew misses at SS and the port-register skew at 63.9 ps against 58.8 ps, and the router left 30
  violations on M6 and V5 in the band, most between the transform SRAMs' write data and the clock trunk. 64 of the
  80 nets with slew misses are routed from the middle gap to east of the vertex SRAMs out of the band, through the
  channels between tiles and along the die edge. Flat timing in both modes at SS and FF fails only on that setup
  path and on the skew (`make check-flat-timing`).
- Congestion in the band. Across the vertex SRAMs only M6 runs east to west, and 1,911 nets cross x 685 um over
  `u_vert_ram2` on build 14r1's repaired placement, 1,535 of them repair-buffer nets. 3,955 of build 17's hold buffers from the repair at
  global route stand in the middle gap between the SRAM groups, the worst at the fill entries' data inputs from the
  fill port (runs/top_final_7.rst). The buffered nets were not followed to their sources.
- The first global route's clock estimate. On build 16 the H-tree nets carry about 45% more capacitance and
  resistance on the first route than on the last one, which spreads the registers' clocks three to five times
  wider than the placement estimate; the cause was not found, and the repair round reads the placement estimate
  for the clock nets instead (`d9ea4be`, runs/top_final_7.rst).
- Static IR drop: 1.81% (VDD) and 1.83% (VSS) on build 17 against 1.5%, with the register files across a VSS bump
  row and the VDD row above it and their own M7 straps (`7540e78`); 2.54% and 3.41% on build 8g before that. The
  worst VDD point is now a clock gate tap in the band at x 457 um, the worst VSS point the clock tap by the
  register files (`build/s-top-17`).
- Gate-level simulation on build 17 fails every top bench test on the synthesized and the routed netlist with one
  mismatch at 9.120 ns: hreadyout 1 and hresp 1 on an idle bus four hclk edges after the fabric reset falls. Every
  later check passes. The AHB-Lite response registers take no reset, and by the RTL a start with `hreadyout_q` low
  and `pending_q` high gives that state one edge after the synchronized reset clears `pending_q`, while the
  interface specification asks for OKAY and `hreadyout` high on an idle bus throughout the synchronized reset.
  This is reasoning, not traced in the simulation; build 8g's netlists passed the same runs. Resetting the two
  response registers is an open RTL change for the next build (`build/s-top-17`).
- Sign-off's routing rules on build 17 count 53,817 minimum-area and 9,334 corner-spacing violations. The routed
  ECO's extraction in the route's session had dropped every router patch from the database (94,289 patch shapes
  before it, none in the final DEF), which accounts for the minimum-area count; commit `1ec7b60` moves that
  extraction into a process of its own, and the next build is the first to run it. Whether the corner-spacing
  violations have the same cause was not traced.
- LVS on build 17 fails on one short, which is one of the router's violations, and on 7 M2 wires or vias of the
  database that are missing from the GDS; why the stream left them out was not traced (`build/s-top-17`).
- Clock insertion and flat skew: 853.8 ps and 213.8 ps at SS on build 17 (823.9 and 127.3 ps on build 8b), against
  595 and 100 ps. On build 17 the earliest sink is the read clock pin of register file 0, which sits on the root of
  a local tree, and the latest a candidate buffer entry. Each trunk and
  H-tree stage of about 130 um takes 55 to 65 ps, since the extraction gives the trunk rule's 0.16 um wires the
  resistance of the minimum width, and stage lengths of 100 to 250 um did not lower the insertion
  (runs/top_route_5.rst, runs/top_final_5.rst). Clock-pin slew reached 179.2 ps at TT on 26 pins of build 8b.
- The tile's port registers see the clock at 144.1 ps mean at SS, over the 140 ps share (`build/s-tile-4`).
  Upsizing the tree above its leaves did not lower it (runs/tile_final_1.rst), nor did the smaller outline
  (143.2 ps on the first one).
- Top mutants 25 of 30 against a bar of 26. At this size `signoff` does not try survivors for equivalence, so
  the project's own proofs stand in (`make check-mutant-survivors`, a tool row in `signoff/pending`): all 8
  survivors are proved unobservable at the pins. The read network of the tile has selects for 249 of its 384
  port and word pairs that the ROM never reads; generating them from the schedule is an open RTL change.
- RTL freeze is not declared: no top built around the 54% tile is routed and signed off yet, and whether the
  remaining long paths need RTL changes waits on that build.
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
