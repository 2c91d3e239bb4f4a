# Medellin-MHV

Medellin-MHV is the motion-blur instance hit validator of a film-rendering ray-tracing GPU, built as one ASAP7
hard macro at 850 MHz. It takes candidates (a ray, its time and interval, and the instance and triangle it may hit)
from the traversal unit, interpolates the instance transform and the triangle at the ray's time, decides the hit
with a division-free edge-function test, keeps the closest hit of each ray, and returns results in issue order.
Sixteen hardened tiles (`mhv_tile`) do the arithmetic, and the top (`mhv_top`) holds dispatch, the keyframe caches
in six SRAMs, the reorder window in two register files, and the AHB-Lite registers.

![Top, build 20 routed](runs/top_final_9.png)

Build 20, routed: sixteen tiles in two rows (the north row mirrored) and the band between them, with the register
files at the west end and the six cache SRAMs at the middle. Red cells are the lane registers, copied for each half
of the band, blue the load multiplexers at the tile pins, green the clock tree's buffers and orange the hold
buffers.

**Status: the tile is signed off, the top is not.** Both levels are at full size, and the RTL is not frozen.

- The tile at the 54% outline (core 115.020 x 76.680 um, commit `5f2f5f5`) passes a whole `signoff` run from
  `signoff/mhv_tile.toml` (SIGNOFF PASS, 28 checks, `build/s-tile-5` at commit `06baca8`; the same database passed
  as `build/s-tile-4` from a scratch copy of the configuration, runs/tile_final_4.rst).
- Build 20 is the top at the current RTL and constraints (synthesized at `d02bf04`, runs/top_route_7.rst): the
  merge's total order, the AHB-Lite slave that judges an access where its address phase is taken, `clk` at the
  die's southwest corner, and `scan_en` timed in shift at both levels. Its last global route ends without overflow
  at setup -121.6 ps (TNS -3,191 ps), hold -7.9 ps and 82 slew misses on the estimate. The tile, rebuilt from its
  unchanged scripts, passes a whole `signoff` run with the new shift constraints (`build/s-tile-7`, and again at
  `4aee213` in `build/signoff/mhv_tile`). Build 20's
  detailed route ends with 14 router violations after 17 passes (build 19: 24), and the routed ECO's repairs reach
  setup -22.6 ps, hold +5.0 ps and 8 slew misses on the ECO's extraction (build 19: -83.2 ps). Routed with the
  ECO's route and through the final report and GDS (runs/top_final_9.rst), it ends with 17 router violations, and
  sign-off's timing groups give setup -113.8 ps at SS on 16 of 14,363 endpoints (TNS -956.5 ps; met at TT and FF),
  hold met at every corner (+3.3 ps at FF), 9 slew misses at SS and port-register skew 75.9 ps against 58.8 ps;
  its routed netlist passes all 22 gate-level runs (`build/s-top-20t`, `build/s-top-20s`, `build/s-top-20g`).
  LVS fails only on two of the router's violations (shorts), the static IR drop passes at 1.335%, and the scan
  shift check passes on the routed top and writes its chain file. `make signoff-top` on build 20 at `06746df`
  (`build/signoff/mhv_top`, with the tile's whole run beside it) ends SIGNOFF OPEN: 24 checks pass, drc among them
  (0 violations in the 628 windows it draws) and the record, and slack, clocks, electrical, routing, lvs and
  mutants are open, each in a pending row (runs/top_final_9.rst).
- The top around that tile before those changes is build 19 (RTL `06baca8`, runs/top_route_6.rst): with the band channel beside the
  vertex SRAMs widened from 22 to 32 um the die is 1119.96 x 279.99 um, and its first global route ended without
  overflow in 4 minutes, where build 18 at 22 um kept 206 overflow after 30 iterations. Its last global route gives
  setup -138.7 ps, hold -4.8 ps and 117 slew misses on the estimate (build 17: -364.9 ps, -8.2 ps, 181). Its
  synthesized netlist passes all 11 gate-level runs that failed on build 17. Routed at commit `982901a`: 24 router
  violations after 17 passes, and after the routed ECO and its route 35 violations, hold +3.2 ps, 50 slew misses
  and setup -208.9 ps on the flow's extraction, with the worst paths at the east half's lane registers launched
  from gated registers whose clock comes about 200 ps later than the tree step's estimate had it. Its database
  was lost with the build folder before its final report, GDS and sign-off ran.
- The routed top before build 20 is build 17, at RTL `495d267` and the tile's first outline (runs/top_final_8.rst): setup
  -52.8 ps at SS after the routed ECO, hold met at every corner, 96 slew misses, and in the whole `signoff` run
  IR drop, routing, LVS and gate-level simulation fail (the run has no verdict, as its DRC check could not end).
  Its minimum-area and corner-spacing violations come from the router patches that the ECO's extraction dropped,
  which commit `1ec7b60` prevents from build 19 on.

Figures name their run. The tile's come from commit `151e0bc` (`build/s-tile-4`), `06baca8`
(`build/s-tile-5`), `d870fe9` (`build/s-tile-7`, the tile built at `94a7b46`) and `4aee213`
(`build/signoff/mhv_tile`); build 20 ran at `d02bf04` to global route (runs/top_route_7.rst), and its route stage
and final report again from `5_1_grt.odb` at `0b39222`, with the flow scripts of `20fcbdc` (runs/top_final_9.rst);
its whole sign-off ran at `b867a9c` (`build/s-top-20a`), `4aee213` (`build/s-top-20b`) and `06746df`
(`build/signoff/mhv_top`), its views and tap
report at `6b13cc9` and `4aee213`; builds 18 and 19 ran at commits `06baca8` to `982901a` (runs/top_route_6.rst), and the tile
clock trial at `d418ca8` and `fe8973b` (runs/tile_final_5.rst); build 17 was
routed at commit `96e9818` and signed off from `acf4f7a` (`build/s-top-17t`) and `a0bb857` (`build/s-top-17`).
The registers unit bench ran at `f9b5f81`, the simulation of the registers unit's resets on the RTL of `9ddb0c6`,
and the top's mutants again at `286c765` (`build/s-top-mut7`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 28 checks passed with the record compared, `scan_en` timed in shift | `make signoff-tile` at `4aee213` (`build/signoff/mhv_tile`, the tile built at `94a7b46`, the same files as `build/s-tile-7`); `build/s-tile-7` at `d870fe9` (27 checks, the run wrote the record); `build/s-tile-5`, `build/s-tile-4` (runs/tile_final_4.rst) |
| Scan enable in shift | every enable pin timed, slack >= 0 | tile: worst setup +4.420 ns at SS from `scan_en`, hold met; 3,864 enable pins timed. Top, build 20 routed: sign-off's shift setup +2,307.4 ps at SS, from `scan_en` to `u_tile15`, shift hold met at every corner; the own check on the final stage times all 5,966 enable pins, latest arrival 8,063.8 ps, setup +2,309.1 ps, hold +50.7 ps (after global route, on the placement estimate: hold -40.9 ps) | `build/s-tile-7`; `make check-scan-enable-tile`; `build/s-top-20t` (runs/top_final_9.rst); `make check-scan-enable-top` on `6_final.odb` and `5_1_grt.odb` |
| Top clock pin | at the southwest corner | 0.192 um east of the corner on the south edge (2 um allowed) | `make top-check` on build 20 |
| Tile setup at SS | slack >= 0 | +4.5 ps (routed, extracted) | `build/s-tile-4` |
| Tile hold at SS, FF | slack >= 0 | +18.4, +6.5 ps | `build/s-tile-4` |
| Tile clock | insertion <= 140 ps, skew <= 40 ps | pin to flop 115.5 to 152.2 ps at SS without derate (over 140 ps), port registers 144.1 ps mean; 38.8 ps skew; the third attempt's signed-off trial copy: 117.6 to 141.6 ps, 24.0 ps skew | `build/s-tile-4`; `make tile-clock-report TILE_CLOCK_STAGE=6_final`; `build/s-tile-c` (runs/tile_final_5.rst) |
| Tile clock-pin slew at TT | <= 60 ps | 50.0 ps | `build/s-tile-4` |
| Tile DRC, LVS, routing | clean | 0 router and deck violations, LVS pass | `build/s-tile-4` |
| Tile static IR drop | <= 0.5% | 0.351% (2.21 mV, VDD) | `build/s-tile-4` |
| Tile power, workload activity | reported | 7.39 mW at SS | `build/s-tile-4` |
| Tile utilization and aspect | 54%, 1.5:1 | 53.5% (4,721.6 um2 of cells in an 8,819.7 um2 core), core 1.500 (115.020 x 76.680 um), die 117.180 x 78.840 um | `build/s-tile-4`, floorplan check on the tile's build |
| Sliced register bits within one row | >= 95% on the routed tile | 100% (2,304 of 2,304) | slice figure on the routed tile of `build/mhv_tile` |
| Tile scan shift | every chain | 2 chains of 1,900 flops pass | scan shift check on the routed tile of `build/mhv_tile` |
| Tile cells | planned 25,000 | 33,194 after synthesis, 34,594 placed | `build/s-tile-4` |
| Tile slack after placement | >= -59 ps | -14.6 ps | runs/tile_route_1.rst |
| Tile mutants, coverage | bars of the limits | 30 of 30, control 20 of 20; 100% lines and branches | `build/s-tile-4` |
| Top slack after placement, SS | >= -59 ps | -53.6 ps (`fill_ready`), fabric clock +732 ps | runs/top_place_2.rst |
| Top sign-off | SIGNOFF PASS | not signed off. Build 20: SIGNOFF OPEN, 24 checks passed, slack, clocks, electrical, routing, lvs and mutants open; build 17's whole run had no verdict (its DRC check could not end) | `build/signoff/mhv_top` at `06746df`, after `build/s-top-20b` at `4aee213` wrote the record (runs/top_final_9.rst); `build/s-top-17` (runs/top_final_8.rst) |
| Top DRC | clean | build 20: 0 violations in the 628 windows that the deck draws of 3,136 | `build/s-top-20b`, `build/signoff/mhv_top` |
| Top power, workload activity | reported | build 20: 211.07 mW, 174.64 mW of it in the tiles and SRAMs | `build/s-top-20b` |
| Top setup, SS | slack >= 0 | build 20: -113.8 ps on 16 of 14,363 endpoints, TNS -956.5 ps (`u_caches.g_vert_lane[0].u_lane.last_odd_q` to an east-half lane register), +132.1 ps at TT, shift met (+2,307.4 ps); build 17: -52.8 ps on 59 endpoints | `build/s-top-20t` (runs/top_final_9.rst); `build/s-top-17t` (runs/top_final_8.rst) |
| Top hold | slack >= 0 | build 20: +30.9, +19.1 and +3.3 ps at SS, TT and FF, both modes; build 17: +34.3, +16.4 and +4.9 ps | `build/s-top-20t`; `build/s-top-17t` |
| Top slew | within the library limits | build 20: 9 pins over at SS, 1 at TT and FF, worst `wire34033/A` 351.2 ps against 320 ps; build 17: 96 at SS | `build/s-top-20t`; `build/s-top-17t` |
| Top clock-pin slew, port-register skew | 60 ps at TT, 58.8 ps | build 20: 44.9 ps; skew 75.9 ps at SS on 81 of 1,723 port registers (142 at TT and FF), mean 771.9 ps; build 17: 43.2 ps, 63.9 ps | `build/s-top-20t`; `build/s-top-17t` |
| Top routability | no overflow, no router violation | build 20: first and last global route 0 overflow (the first after 10 extra iterations), detailed route 14 violations after 17 passes and 17 after the routed ECO's route (16 on M6 in the band), sign-off's routing rules 3 (2 shorts and a spacing on M6); build 19: first and last global route 0 overflow (build 18 at the 22 um band channel: 206 after the first route), detailed route 24 violations after 17 passes and 35 after the routed ECO's route; build 17: last global route 0 overflow, detailed route 26 violations after 17 passes and 30 after the routed ECO's route (all on M6 and V5 in the band); at sign-off 53,817 minimum-area and 9,334 corner-spacing violations, the former from the router patches that the ECO's extraction dropped; build 8b: 2 | runs/top_final_9.rst, `build/s-top-20w`, runs/top_route_6.rst, runs/top_final_7.rst, runs/top_final_8.rst, `build/s-top-17` |
| Top insertion, pin to any flop | <= 595 ps | build 20: 917.6 ps at SS, flat (latest sink `u_dispatch.tag_q[73]`); build 17: 853.8 ps | `make check-clock-tree` on build 20 (runs/top_final_9.rst) and build 17 (runs/top_final_8.rst) |
| Skew across the block, flat | <= 100 ps | build 20: 247.6 ps at SS and 170.3 ps at FF, from the clock pin of `u_caches.u_xform_ram1` to `u_dispatch.tag_q[73]`; build 17: 213.8 ps at SS | `make check-clock-tree`, `make check-flat-timing` on builds 20 and 17 |
| Top static IR drop | <= 1.5% | build 20: 1.226% on VDD (7.72 mV at register file 0) and 1.335% on VSS (8.41 mV at register file 1), fed at the bump sites; build 17: 1.81% and 1.83% | `build/s-top-20i` (runs/top_final_9.rst); `build/s-top-17` |
| Top LVS | pass | build 20: fails on two shorts on M6 at x 595 um in the band, among the router's 17 violations; build 17: one short and 7 M2 wires of the database missing from the GDS, which do not recur | `build/s-top-20f` (runs/top_final_9.rst); `build/s-top-17` |
| Top scan shift | every chain | build 20, routed: all 36 chains (71 to 2,780 flops, 66,737 in all) shift 2,844 cycles with every bit out after its chain length; the top's chain file is written | `make check-scan-top` on build 20's `5_route.odb` (runs/top_final_9.rst); the same script on its global-route database and its route before the routed ECO (runs/top_route_7.rst) |
| Flat timing, func and shift, SS and FF | setup and hold >= 0 | build 20: core clock setup -113.8 ps at SS in func, +2,319.1 ps in shift; hold +2.3 ps at SS and -3.2 ps at FF (port `res_ready` to `u_commit.res_valid_q`, both modes), inside the tiles +12.4 and +1.7 ps; fabric clock hold +56.4 and +24.1 ps; skew 247.6 ps at SS, 170.3 ps at FF; build 17: setup -52.8 ps, hold +18.0 and +4.9 ps | `make check-flat-timing` on builds 20 (runs/top_final_9.rst) and 17 |
| Channels between tiles | <= 12 um | 10.020 um in both rows | `make check-channels` on builds 19 and 20 after global route |
| Candidate throughput | 1 per 4 cycles | 4.00 cycles per candidate | top bench, `test=workload` |
| Fill rate, 60 beats (from the first beat offered to the 60th accepted, `fill_valid` held high) | 76 (transform) and 136 (vertex) cycles at idle, 96 and 256 under dispatch | 60 cycles for transform beats and 117 for vertex beats at idle, 79 and 230 under dispatch | top bench, `test=fill_rate`, `build/s-top-mut5` |
| Tile interval | 64 cycles | 64 cycles | tile bench, `test=interval` |
| SLVT share | <= 32% per level | 0% of 34,594 routed tile cells, 0% of 51,473 top cells | `make check-vt-tile` on `build/mhv_tile`, `make check-vt-top` on build 20 after global route |
| Top cells, own logic | planned 13,000 (bar 26,000) | 25,880 after synthesis (24,828 before the merge order's forward registers) | build 20 (`d02bf04`), runs/top_route_2.rst |
| Top mutants | 85% | 25 of 30 (83.3%), control 17 of 20; all 8 survivors proved unobservable at the pins by the own check | `build/s-top-mut5` on `495d267`, CI at `fa41ceb`, `d870fe9` and `2352bc0`, `build/s-top-mut6` on `3584c4f` and `build/s-top-mut7` on `286c765` (the same 8 survivors), `make check-mutant-survivors` (a tool row in `signoff/pending`) |
| Top coverage | 90% | 99.8% lines, 99.7% branches | `build/s-top-mut5` |

## Closed and open

Closed:

- Specification, interface, integration notes and design review table (`doc/`), with every review finding and the
  four cases of the second review tied to a test or run.
- Bit-exact reference model and the schedule generator with its checks (`model/`), ROM generated from the schedule.
- RTL of both levels at full size. Both benches pass every run under `signoff`.
- Constraints of both levels in func and shift, with `scan_en` timed in shift as an input on the shift clocks, and
  flow constraints that leave the scan enable free. `make check-scan-enable-tile` and `make check-scan-enable-top`
  time it to every scan flop and clock gate test enable, and flat timing does the same in shift.
- The tile, signed off at its 54% outline from the project's own configuration (`build/s-tile-5`,
  runs/tile_final_4.rst): grouped scratch reads, scan swap and two chains,
  slice placement, clock tree with leaf buffers, routing on M1 to M5, fill, GDS, a routed ECO step, timing views
  at SS, TT and FF written one corner a session from an SDC without driving cells, and its scan chain file.
- Own checks with self-tests: scan shift through every chain (which writes the level's chain file when it passes),
  four-state reset, SLVT share, channels, floorplan, the top's clock pin, scan enable timing, flat timing, clock
  tree and the hand-off views.
- The top's floorplan: two rows of eight tiles (the north row mirrored) around a band that holds the commit logic
  and register files at the west end and the six cache SRAMs at the middle, the fill pins in the channel between
  columns 3 and 4, and the grid under the bumps with sign-off fed at the bump sites (runs/top_final_3.rst).
- The top's clock: the scripted trunk and the three-level H-tree on M6 and M7 at five times the minimum width,
  leaves at each tile column, clock gates on taps of their own with up to 12 delay buffers, and the SRAM clock pins
  on the root of a local register tree (runs/top_final_7.rst).
- The top's global route, repaired in one round on the route's read-back parasitics with the clock nets kept on
  the placement estimate, then a resistance-aware last route; builds 14r1, 16 and 17 end without overflow at the
  top's 0.10 adjustment of M5 to M7 (runs/top_final_7.rst).
- The top's detailed route capped at 16 passes, with the routed ECO in the same session (runs/top_final_8.rst). The
  ECO's extractions run in a process of their own (`1ec7b60`); on build 17's route before the ECO that step, run
  alone, gave the same figures as the route's session (setup -337.5 ps, hold -67.1 ps, 150 slew misses).
- The top around the 54% tile (runs/top_route_6.rst): fill pins at 0.2 um from the channel's edges (`1846c97`), the
  band channel at 32 um (`982901a`, die 1119.96 x 279.99 um in the specification, feed points rewritten), and the
  trunk and H-tree buffers kept apart on rows that share rails (`fa41ceb`). Build 19 reaches global route without
  overflow.
- The AHB-Lite response registers' next state in the fabric reset depends only on the address phase (`06baca8`):
  the top bench passes on the RTL (`build/s-ahb`) and on build 18's synthesized netlist from every start
  (`build/s-top-18gs`), where build 17 failed every gate-level run.
- The AHB-Lite slave judges every access in the cycle its address phase is taken (`773ad98`): an address phase that
  waits behind another slave's wait states through a fabric reset and is taken after it gets wait states and OKAY.
  The merge's replace rule is a total order over every result field (`57dc55d`, `7c50316`): after `t`, `prim_id`
  and `inst_id` it compares the words of `t`, `u` and `v`, in the interface, the model and the RTL with its forward
  path. The top bench's new groups (`rays raw ties` in `test=rays`, 3 pairs in both orders, and `fabric reset held
  address` in `test=fabric_reset`, 28 cases) fail on the RTL before those commits (13 of 15 bench items, run from
  commit `e8944d2`) and pass after (`build/s-top-bench`, 15 of 15). The unit benches of the commit unit and the
  registers follow the same rules (`tests/unit/top_ctrl`).
- `clk` enters at the die's southwest corner (`25a832c`): the pin takes the first free M7 track within 2 um of the
  corner, found from the die area, and the trunk starts there. `make top-check`, which CI runs on the top's pin
  placement, holds it there (0.192 um on build 20) and fails on a copy with the pin 111 um east, where it stood
  before.
- `scan_en` is timed in the shift mode at both levels (`25a832c`): the shift constraints leave it free with the
  scan ports' budget, and the tile passes a whole `signoff` run with them (SIGNOFF PASS, `build/s-tile-7`), its
  shift mode's worst setup path now from `scan_en` (+4.420 ns at SS). The scan enable checks fail on the constraints
  that held it at 1 (every enable pin untimed) and pass on the new ones. On build 20's final stage, read with the
  flow's extraction, `make check-scan-enable-top` passes: 5,937 scan flops, 13 clock gates and 16 tile `scan_en`
  pins timed, latest arrival 8,063.8 ps, worst setup +2,309.1 ps at `u_tile15/scan_en` and worst hold +50.7 ps
  (after global route, on the placement estimate, it had failed on hold at -40.9 ps).
- Whole `signoff` runs of build 20: the run at `4aee213` (`build/s-top-20b`, 1 h 50 min alone on the machine)
  wrote the top's record (`06746df`), and `make signoff-top` at `06746df` (`build/signoff/mhv_top`) ends SIGNOFF
  OPEN with 24 checks passed. drc passes with no violation in the 628 windows that the deck draws, levels passes on
  the tile's own whole run, and the record check passes (18 of 18 items). Its open checks are those of the
  pending rows.
- Static IR drop on build 20: 1.226% on VDD and 1.335% on VSS against 1.5%, fed at the bump sites, the worst at
  the two register files at the west end (`build/s-top-20i`); build 17 had 1.81% and 1.83%.
- The top's scan shift on the routed top: `make check-scan-top` on build 20's `5_route.odb` (the routed database
  that the final report writes again as `6_final.odb`) traces all 36 chains, 71 to 2,780 flops and 66,737 in all,
  and shifts 2,844 cycles with every bit out after exactly its chain length (67 minutes in Icarus); it wrote the
  top's chain file, `build/mhv_top/views/mhv_top_scan_chains.txt`.
- Gate-level simulation at the current RTL: build 20's synthesized netlist, the netlist of its global-route
  database and its routed netlist pass all 22 runs (`build/s-top-20gs`, `build/s-top-20t`, and `build/s-top-20g` from `signoff/mhv_top.toml` on `6_final.odb`, which removes the gatesim row from `signoff/pending`). Build 17's netlists
  failed every run at 9.120 ns (hreadyout 1 and hresp 1 on an idle bus), where the response registers' next state
  in the fabric reset came from the random start; `06baca8` mended that.
- The top's abstract and timing views: `make top-views` writes `mhv_top.lef` (1119.96 x 279.99 um, 979 signal
  pins and the supply pair) and a Liberty view at SS, TT and FF, each corner in an openroad session of its own,
  from build 20's `6_final.odb` with its extraction and the flow's constraints (`6b13cc9`). Each session's worst
  setup and hold equal sign-off's (-113.77, +132.10 and +187.38 ps setup, +30.93, +19.10 and +3.32 ps hold at SS,
  TT and FF), and `clk` to `res_valid` at the smallest load is 1,288.1, 987.1 and 812.6 ps. `make
  check-views-top` and `make check-views-tile` hold each level's abstract and views to its netlist's ports, the
  abstract's size to the die, and every clock-to-output arc to SS > TT > FF; both pass (208 and 140 arcs).
- The interface states the retirement rate under merges of hits, a shortest `hresetn` pulse of three `hclk` cycles,
  and the core reset's edge bounds over every clock ratio that the specification allows: an access taken up to the
  third `hclk` edge after E0, or the fourth with the core clock below the fabric clock's frequency, may get wait
  states before its ERROR; an access in progress at E0 may end with OKAY by the fourth edge with the core clock at
  least twice the fabric clock's frequency, the fifth with it at least equal and the sixth below that; and with the
  core clock above 8.5 times the fabric clock's frequency `rst_n` must stay low for at least two `hclk` cycles. The
  bounds are worked out from `rtl/top/mhv_regs_ahb.sv`, `rtl/top/mhv_regs_core.sv` and the synchronizer paths, with
  each synchronizer resolving a change up to one edge late. A simulation of the registers unit with such a
  synchronizer model, outside the project's tests, stayed within these bounds and reached each of them at 19 ratios
  of core to fabric frequency from 0.5 to 8 (3,000 core resets a run, 24 runs a ratio, with and without idle cycles
  between accesses). A second one held, at 11 ratios from 0.5 to 20 (2,000 fabric resets a run, 8 runs a ratio), the
  Fabric reset paragraph's two-cycle ERROR for an access taken in the synchronized reset, ERROR at the first and
  second edge after `hresetn` rises and a performed access from the fourth, and the rule that an old acknowledge
  never ends a new access (reads of ID and CTRL checked against the writes); it fails with the settling wait
  shortened to one cycle or with a one-cycle ERROR in the reset. With `rst_n` pulses shorter than two `hclk` cycles
  at 12 and 20 times, the fabric missed core resets, and accesses in progress waited until a later one (145 and 241
  of 3,000 resets) or ended with OKAY after the core performed them out of the reset. The registers unit bench's
  `short_fabric_reset` test holds `hresetn` low for three cycles and passes seeds 1 to 3 in Icarus and Verilator,
  with the main test and the commit bench, and all nine faults are caught (`tests/unit/top_ctrl/run.sh`, which CI
  does not run). The bench's main test and the top bench's `test=fabric_reset` also hold `hresetn` low for two
  cycles among longer pulses, since two low edges are what the synchronizer can see of a three-cycle pulse whose
  fall it resolves late. The integration notes give the port-register arrival of the delivered database, 771.9 ps at
  SS (`build/signoff/mhv_top`).
- The fill path holds three beats and meets the fill rates that the specification states (`test=fill_rate`).
- The top's surviving mutants are all proved unobservable by the project's own check; the fill rate run catches
  mutant 15.
- CI (`.ci/run`, which calls `make ci`) passed from clean clones of commits `151e0bc`, `6587a39`, `fa41ceb`,
  `d870fe9`, `2352bc0`, `4f547e0`, `4aee213`, `76a9b0c`, `f9b5f81` and `9a5cdc7` with an empty HOME in 15 min
  50 s, 12 min 25 s, 11 min 32 s, 18 min 10 s, 19 min 41 s, 19 min 27 s, 24 min 16 s, 24 min 29 s, 22 min 25 s and
  24 min 54 s on this machine, beside other
  runs (`2352bc0` at the lowest priority beside the top's detailed route, `4f547e0` beside sign-off's routing
  rules, `4aee213` and `76a9b0c` beside whole `signoff` runs of the tile and the top); since `25a832c` it takes the top through pin placement; its
  `signoff` run of the top's mutants (1.6d) caught 25 of 30 again, with the same 8 survivors.

Open:

- The top at the current RTL is routed but not signed off. Build 20 (runs/top_final_9.rst) misses setup by
  113.8 ps at SS on 16 endpoints (met at TT and FF), the port-register skew (75.9 ps against 58.8 ps) and the slew
  limit on 9 pins at SS, and keeps 17 router violations in the band, 3 of which sign-off's rules count. Its whole
  `signoff` run leaves these open (`build/s-top-20b`). The worst paths
  end at the east half's lane registers (`u_caches.g_vert_lane[0].u_lane.g_side[1].lane_q`), as on build 19:
  on build 20 the worst is launched at 818.4 ps from one tap and captured at 725.3 ps from another, and its data
  crosses the band through 18 buffers; on build 19 the launching registers sat behind the dispatch slot gate,
  whose clock came at 907 ps against 702 ps at the lane registers. `make top-tap-report` on build 20 finds 15 of
  the 16 failing endpoints under `clock_tap_5_1` (238 registers) and no setup path out of them under 130 ps, so a
  clock later by 115 to 130 ps at SS under that tap would clear them; at FF it would take the hold of up to 16 scan
  inputs from other taps below zero (worst now +12.5 ps), to be buffered (runs/top_final_9.rst). The tap's delay
  buffers come from the clock tree hook on the placement estimate, so the change needs the route stage again and
  is not made. The 16th endpoint is a port path, `cand_data[326]` at -4.6 ps. The route of the ECO's changed nets
  cost 91 ps of setup on build 20 (126 ps on build 19).
- Flat timing of build 20 (`make check-flat-timing`) fails on setup at SS (-113.8 ps, the path that sign-off
  names), on the flat skew (247.6 ps at SS, 170.3 ps at FF) and on core clock hold at FF: -3.2 ps from the port
  `res_ready` to `u_commit.res_valid_q`, in both modes. Sign-off gives +3.3 ps as its worst hold at FF. The two
  place the port budgets against different registers: `at_mean_arrival` in the constraints picks the register
  nearest the mean clock arrival of the registers it sees, which flat are all 66,678 with the tiles' own (mean
  493.8 ps at FF, reference `u_tile13/g_fma[0].u_fma.sum_row_q2[64]`, early arrival 459.2 ps), and in sign-off only
  the top's, with the tiles and SRAMs as macros (reference `u_caches.g_xform_lane[2].u_lane.capture_q[152]`). The
  same flat session at FF with sign-off's reference pin gives `res_ready` +12.7 ps (its early arrival 475.0 ps;
  the mean of the top's 5,878 registers and SRAM clock pins is 508.2 ps). The check still fails as written. Build 17's 96 slew
  misses, most on nets routed out of the band, fell to 9 on build 20 (`build/s-top-20s`); where build 20's nets
  run was not looked at.
- Congestion in the band. Across the vertex SRAMs only M6 runs east to west, and 1,911 nets cross x 685 um over
  `u_vert_ram2` on build 14r1's repaired placement, 1,535 of them repair-buffer nets. 3,955 of build 17's hold buffers from the repair at
  global route stand in the middle gap between the SRAM groups, the worst at the fill entries' data inputs from the
  fill port (runs/top_final_7.rst). The buffered nets were not followed to their sources.
- The first global route's clock estimate. On build 16 the H-tree nets carry about 45% more capacitance and
  resistance on the first route than on the last one, which spreads the registers' clocks three to five times
  wider than the placement estimate; the cause was not found, and the repair round reads the placement estimate
  for the clock nets instead (`d9ea4be`, runs/top_final_7.rst).
- Sign-off's routing rules on build 20 count 3 violations, all on M6 at x 595 um, y 143 um in the band: two shorts
  (which LVS names too) and one spacing between a gated clock net and the clock trunk (`build/s-top-20w`). Build
  17 counted 53,817 minimum-area and 9,334 corner-spacing violations from the router patches that its ECO's
  extraction dropped; since `1ec7b60` that extraction runs in a process of its own, and none recur.
- LVS on build 20 fails on two shorts on M6 at x 595 um in the band, which are among the router's 17 violations
  (`build/s-top-20f`). Build 17's seven M2 wires missing from the GDS (each at a scan flop's SI pin, where the
  router's wire ended with a 3 nm piece) do not recur on build 20.
- Clock insertion and flat skew: 917.6 ps and 247.6 ps at SS on build 20, against 595 and 100 ps (build 17: 853.8
  and 213.8 ps). On build 20 the earliest sink is the clock pin of transform SRAM 1 and the latest
  `u_dispatch.tag_q[73]`; the trunk from the southwest corner is about 110 um longer than build 19's. Each trunk and
  H-tree stage of about 130 um takes 55 to 65 ps, since the extraction gives the trunk rule's 0.16 um wires the
  resistance of the minimum width, and stage lengths of 100 to 250 um did not lower the insertion
  (runs/top_route_5.rst, runs/top_final_5.rst). Clock-pin slew reached 179.2 ps at TT on 26 pins of build 8b.
- The tile's clock: 115.5 to 152.2 ps from the pin to its flops at SS without derate, against 140 ps, and 144.1 ps
  mean at the port registers (`build/s-tile-4`). Upsizing the tree above its leaves did not lower it
  (runs/tile_final_1.rst), nor did the smaller outline (143.2 ps on the first one). On the routed tile each of the
  four buffers under the root drives 19 leaves over 60 fF, with 30 to 38 ps of wire and 116 to 134 ps of slew at the
  leaf inputs. A third attempt split those buffers like the leaves: 118.2 to 140.8 ps and 22.6 ps of skew on a
  routed copy, still 0.8 ps over. That copy's ECO stopped in its second round on a fault of `flow/tile/eco.tcl`
  (`EST-0104` after the first round's extraction in the same session); since `fe8973b` each round runs in a session
  of its own, and the copy's second round so run ended clean (setup +6.64 ps, hold +9.07 ps on the flow's
  extraction), and the copy then passed a whole `signoff` run (SIGNOFF PASS, `build/s-tile-c`, from a scratch copy
  of the configuration) at 117.6 to 141.6 ps and 24.0 ps of skew. The split stays off in the flow because build 19
  was built on the signed-off tile's views; taking the trial's tile is a choice for the next top build
  (runs/tile_final_5.rst). The target stays missed after three attempts.
- Top mutants 25 of 30 against a bar of 26. At this size `signoff` does not try survivors for equivalence, so
  the project's own proofs stand in (`make check-mutant-survivors`, a tool row in `signoff/pending`): all 8
  survivors are proved unobservable at the pins. The read network of the tile has selects for 249 of its 384
  port and word pairs that the ROM never reads; generating them from the schedule is an open RTL change.
- The project's benches run the resets at the rated clocks only. The core reset's bounds at other clock ratios, and
  the Fabric reset paragraph there, rest on the analysis and the simulation above, which are not among the
  project's tests.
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
