Runs
====

Timing is at SS with the run's parasitics (placement estimate before routing, extracted after), in ps. Overflow is
the global router's total, DRC the detailed router's count. Cell area is the standard-cell area without macros.

================== ===== =============== ======== ========= ========= ========== ====== ========== =====================
Run                Level Stage reached   WNS      TNS       Hold WNS  Overflow   DRC    Cell area  Record
================== ===== =============== ======== ========= ========= ========== ====== ========== =====================
tile_place_1       tile  global place    -54.9    -773      +14.4     185,244    --     4,770 um2  tile_place_1.rst
top_place_1        top   global place    -473.6   --        -5        --         --     --         top_place_1.rst
top_place_2        top   placement       -53.6    -54       +0.2      --         --     6,105 um2  top_place_2.rst
top_route_1        top   global route    -102.3   -531      +8.0      138,100    --     6,675 um2  top_route_1.rst
tile_final_1       tile  final, signed   +1.2     0         +5.2      0          0      4,730 um2  tile_final_1.rst
top_route_2        top   global route    -89.5    -96       -44.5     186,797*   --     --         top_route_2.rst
top_route_3 (3)    top   global route    -137.0   -137      +10.0     142,764*   --     --         top_route_3.rst
top_route_3 (4)    top   global route    -242.3   -2,658    +10.0     0          --     --         top_route_3.rst
tile_final_2       tile  final, signed   +6.1     0         +6.7      0          0      4,772 um2  tile_final_2.rst
top_route_5 (5)    top   clock tree      +0.4     --        +10.0     --         --     --         top_route_5.rst
top_route_5 (5s)   top   global route    -716.6   -48,803   --        0          --     --         top_route_5.rst
top_route_5 (5)    top   global route    -729.2   -53,809   -55.1     0          --     --         top_route_5.rst
top_final_1        top   routed, GDS     -367.9   --        -96.8     0          0      --         top_final_1.rst
top_final_2 (7)    top   global route    -344.9   -150,474  -69.1     0          --     --         top_final_2.rst
top_final_2 (7)    top   routed, GDS     -301.1   -109,300  -49.3     0          0      6,414 um2  top_final_2.rst
top_final_2 (7r)   top   global route 1  -190.2   -26,986   -18.2     0          --     --         top_final_2.rst
top_final_2 (7r)   top   global route 2  -164.9   -26,609   -9.2      0          --     --         top_final_2.rst
tile_final_3       tile  routed, GDS     +6.6     0         +5.4      --         0      4,764 um2  tile_final_3.rst
top_final_3 (8)    top   global route    -429.4   -135,583  -153.0    0          --     --         top_final_3.rst
top_final_3 (8)    top   global route 2  -186.8   -3,907    -33.1     0          --     --         top_final_3.rst
top_final_3 (8b)   top   global route R  +6.1     0         -34.3     0          --     --         top_final_3.rst
top_final_4 (9)    top   global route 1  -5.3     -14       -30.2     205        --     --         top_final_4.rst
top_final_4 (8b)   top   routed, GDS     -97.3    -291      -13.1     0          2      --         top_final_4.rst
top_final_5 (10)   top   global route 2  -264.0   -27,785   -30.4     229        --     --         top_final_5.rst
top_final_5 (10)   top   global route R  --       --        --        152        --     --         top_final_5.rst
top_final_5 (10)   top   global route R0 -60.4    -959      -7.1      0          --     --         top_final_5.rst
top_final_5 (10)   top   detailed pass 4 --       --        --        0          12,735 --         top_final_5.rst
top_final_5 (11)   top   global route 2  -566.7   -9,807    -8.8      0          --     --         top_final_5.rst
top_final_6 (12)   top   global route 1  -582.3   -54,156   -42.4     0          --     --         top_final_6.rst
top_final_6 (12)   top   global route 2  -840.6   -79,956   -0.2      304        --     --         top_final_6.rst
top_final_6 (12)   top   global route R  --       --        --        197        --     --         top_final_6.rst
top_final_7 (13)   top   global route 0  --       --        --        179        --     --         top_final_7.rst
top_final_7 (14)   top   global route 0  -879.2   -67,426   -102.2    0          --     --         top_final_7.rst
top_final_7 (14)   top   global route 1  -486.6   -54,995   -18.3     0          --     --         top_final_7.rst
top_final_7 (14)   top   global route R  --       --        --        152        --     --         top_final_7.rst
top_final_7 (14r1) top   global route R  -366.1   -4,979    +10.4     0          --     --         top_final_7.rst
top_final_7 (14r1) top   detail pass 22  --       --        --        0          112    --         top_final_7.rst
top_final_7 (15)   top   global route 0  --       --        --        161        --     --         top_final_7.rst
top_final_7 (16)   top   global route R  -451.3   -3,077    -37.6     0          --     --         top_final_7.rst
top_final_7 (17)   top   global route R  -364.9   -2,250    -8.2      0          --     --         top_final_7.rst
top_final_8 (17)   top   detail pass 16  --       --        --        0          26     --         top_final_8.rst
top_final_8 (17)   top   routed ECO      -52.8    -53       +4.9      0          30     --         top_final_8.rst
tile_final_4       tile  routed, GDS     +4.5     0         +6.5      0          0      4,722 um2  tile_final_4.rst
top_route_6 (18)   top   global route 0  --       --        --        206        --     --         top_route_6.rst
top_route_6 (18c)  top   global route 1  -84.3    -738      +25.0     0          --     --         top_route_6.rst
top_route_6 (18c)  top   global route R  --       --        --        148        --     --         top_route_6.rst
top_route_6 (19)   top   global route 1  -102.6   -2,073    +25.0     0          --     --         top_route_6.rst
top_route_6 (19)   top   global route R  -138.7   -2,915    -4.8      0          --     6,991 um2  top_route_6.rst
top_route_6 (19)   top   detail pass 16  --       --        --        0          24     --         top_route_6.rst
top_route_6 (19)   top   routed ECO      -208.9   -2,796    +3.2      0          35     --         top_route_6.rst
top_route_7 (20)   top   global route 0  --       --        --        0          --     --         top_route_7.rst
top_route_7 (20)   top   global route 1  -115.0   -1,801    +25.0     0          --     --         top_route_7.rst
top_route_7 (20)   top   global route R  -121.6   -3,191    -7.9      0          --     6,955 um2  top_route_7.rst
top_route_7 (20)   top   detail pass 16  -140.7   -4,425    -60.4     0          14     --         top_route_7.rst
top_route_7 (20)   top   ECO repairs     -22.6    -49       +5.0      0          --     --         top_route_7.rst
top_final_9 (20)   top   routed ECO      -113.8   -952      +3.3      0          17     --         top_final_9.rst
top_final_9 (20)   top   routed, GDS     -113.8   -957      +30.9     0          17     7,021 um2  top_final_9.rst
top_final_9 (20)   top   whole sign-off  -113.8   -957      +30.9     0          17     7,021 um2  top_final_9.rst
================== ===== =============== ======== ========= ========= ========== ====== ========== =====================

An asterisk marks the overflow of a route with no iterations, where the stock iterations did not finish. Timing
of these rows is after the clock tree's repair, before global routing. Rows of ``top_route_5`` at global route
are before any repair at that stage; (5s) is the scratch route of build 5 with the tap delay nets off the
trunk's rule, (5) the build's own route at commit ``617b8bc``. The hold figure of the clock tree row is the repair
margin that the tree step reported. Rows of ``top_final_2`` at global route
are build 7's route before repair and build 7r after each round of repair and its new route; the routed row is
sign-off's slack at SS (``build/s-top-7``).

Rows of ``top_final_3`` at global route are build 8's first route before repair, its route after the second round
(global route 2), and build 8b's resistance-aware last route of the same placement (global route R). The tile row's
hold is at FF, from sign-off (``build/s-tile-3``).

Rows of ``top_final_4``: build 9's first repair round on the corrected global-route estimate, before its new route
ended with the overflow shown, and build 8b at sign-off (``build/s-top-8b``, hold at FF).

Rows of ``top_final_5``: build 10's route after its second repair round (which may end with overflow), its last
route with the upper layers at an adjustment of 0.10, which stopped on its overflow, and the same route with every
M5 to M7 track (global route R0, commit ``26e65c6``), whose detailed route is shown after its fifth pass (pass 4),
where it was stopped, and build 11's route after its second repair round (its last route did not end in this stop).

Rows of ``top_final_6``: build 12's routes after its first and second repair rounds (the second may end with
overflow), and its last route, which stopped on its overflow.

Rows of ``top_final_7``: the first global route before any repair (global route 0) of builds 13 to 15, build 14's
route after its first repair round, and the last route of build 14 (two rounds), builds 14r1, 16 and 17 (one round each); hold
is at FF on the route's estimate. Build 14r1's detailed route (detail pass 22) is shown after its 23rd pass, where it
had stalled and was stopped.

The row of ``tile_final_4`` is the tile at the 54% outline, from sign-off (``build/s-tile-4``, hold at FF).

Rows of ``top_final_8``: build 17's detailed route after its 17th pass (detail pass 16) and after the routed ECO
and its route, on the ECO's extraction in the flow with the slow and fast corners loaded together.

Rows of ``top_route_6``: the first routes of builds 18, 18c and 19 at the 54% tile, before repair (0), after the
repair round (1; hold is the repair margin, at FF on the estimate) and the last route (R). Build 18 stopped after its
first route. The routed rows of build 19 are its detailed route after the 17th pass and the routed ECO and
its route, on the ECO's extraction in the flow with the slow and fast corners loaded together.

Rows of ``top_route_7``: build 20's first route (0), the repair round (1; hold is the repair margin, at FF on the
estimate) and the last route (R), with the merge, AHB-Lite, clock pin and scan enable changes. The routed rows are
its detailed route after the 17th pass and the routed ECO's repairs on the ECO's extraction, before the ECO's own
route, which did not run in that record.

Rows of ``top_final_9``: build 20's second route stage from the same ``5_1_grt.odb``, the routed ECO and its route on
the ECO's extraction with the slow and fast corners loaded together (hold at FF), and sign-off's timing groups on
the routed database (hold at SS; +3.3 ps at FF). The last row is the whole ``signoff`` run of the same database
(``build/s-top-20b``, and ``build/signoff/mhv_top`` with SIGNOFF OPEN): drc passes, and sign-off's routing rules count
3 of the router's 17 violations.
