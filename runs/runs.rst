Runs
====

Every run that decided something, in order. Timing is at the slow corner (SS,
0.63 V, 100 C), with ideal clocks except in the lane's clock-tree runs and
the lane's global routes after them, with 20 ps of setup and 8 ps of hold
uncertainty, 5% derates on cells and nets and the typical SRAM view with a
10% derate, so SRAM-path figures are estimates. Hold is at the slow corner
only until the lane's clock tree (run 12); from run 20 on it is the worst of
every mode at SS and FF (and TT from run 26), and "Overflow" holds the
detailed router's marker count or sign-off's DRC count where the stage has
one.

===  ========  ========================================  ===========  ========  =========  ========  ===============  =========  ====================
Run  Level     Change                                    Stage        WNS (ps)  TNS (ps)   Hold      Overflow         Util.      Record
===  ========  ========================================  ===========  ========  =========  ========  ===============  =========  ====================
1    both      first synthesis, ENGINES = 8              synthesis    --        --         --        --               --         first_synthesis.rst
2    ess_lane  first floorplan, repair_design only       placement    -213.8    -11,572.9  --        --               62.6%      ess_lane_place.rst
3    ess_lane  repair_timing after placement             placement    +21.6     0          --        --               62.6%      ess_lane_place.rst
4    ess_lane  trial global route of run 3               global rt.   -228.1    --         --        25% over 115%    62.6%      ess_lane_place.rst
5    ess_lane  final first floorplan (10 um strip)       placement    +15.9     0          +14.6     --               62.6%      ess_lane_place.rst
6    ess_top   four lanes, first grid                    placement    +13.7     0          +7.1      --               --         ir_grid_study.rst
7    ess_lane  fetch path 256 wires                      placement    +17.7     0          +37.4     --               62.5%      --
8    ess_top   reset select behind a cell wrapper        placement    -29.0     -57.0      --        --               --         --
9    ess_lane  denser M5 grid, cut abstract pins         placement    +9.6      0          --        --               62.5%      ess_lane_grid.rst
10   ess_lane  lane reset synchronizer                   placement    +4.3      0          +21.6     --               62.4%      --
11   ess_top   lane reset synchronizer                   placement    +140.5    0          +108.5    --               --         --
12   ess_lane  first clock tree                          clock tree   -18.4     -538.7     +13.3     --               --         ess_lane_cts.rst
13   ess_top   global route, first spine                 global rt.   +55.9     0          +6.8      2,288 tracks     --         ess_top_groute.rst
14   ess_top   sign buffer moved east, thinner M6        global rt.   +33.5     0          +6.8      32 tracks        --         ess_top_groute.rst
15   ess_lane  integration run d0ed5df                   placement    +21.8     0          --        --               62.2%      --
16   ess_lane  integration run d0ed5df                   clock tree   +6.5      0          +16.8     --               --         ess_lane_cts.rst
17   ess_lane  integration run d0ed5df                   global rt.   +9.9      0          -0.2      5 tracks         --         ess_lane_cts.rst
18   ess_top   integration run d0ed5df                   placement    +112.7    0          +94.6     --               --         --
19   ess_top   integration run d0ed5df                   global rt.   +95.1     0          +6.5      16 tracks        --         ess_top_groute.rst
20   ess_lane  routed repair, GDS, views a corner        final        +8.9      0          +5.1      0 markers        63.0%      ess_lane_route.rst
21   ess_lane  whole sign-off, commit f9c5be5's lane     sign-off     +17.1     0          +6.1      0 DRC            63.0%      signoff.csv
22   ess_top   early east branch, east clock port        clock tree   -76.3     -141.5     -34 (FF)  --               --         ess_top_cts.rst
23   ess_top   bloated lane abstract                     detail rt.   --        --         --        10,246 markers   --         ess_top_route.rst
24   ess_top   east ways at the edge, reset sync east    global rt.   +6.1      0          +4.2      20 tracks        --         ess_top_route.rst
25   ess_top   lane abstract cut at its pins             final        -4.2      -5.0       +2.9      0 markers        --         ess_top_route.rst
26   ess_top   ports buffered, TT hold, slew repair      final        +2.4      0          -19.4     0 markers        --         ess_top_route.rst
27   both      flat timing of run 26 with the lane       flat         -79.1     --         +1.7      --               --         flat_timing.rst
28   ess_top   whole sign-off of run 26, commit 8e71ad6  sign-off     +2.4      0          -24.7     0 DRC            --         signoff.csv
29   ess_lane  250.1 x 150.1 um outline, setup round     clock tree   +12.3     0          -10.5     --               61.3%      ess_outline.rst
30   ess_lane  same, global route                        global rt.   +6.6      0          +6.1      15 tracks        --         ess_outline.rst
31   ess_lane  same, routed repair                       final        +16.8     0          +4.4      0 markers        61.6%      ess_outline.rst
32   ess_lane  whole sign-off of run 31, commit 075de2a  sign-off     +15.0     0          +5.1      0 DRC            61.6%      signoff_runs.rst
33   ess_top   new outline, root at the die centre       clock tree   +24.3     0          +5.0      --               --         ess_outline.rst
34   ess_top   same, spine density 0.6                   global rt.   +28.1     0          +11.5     29 tracks        --         ess_outline.rst
35   ess_top   run 34 routed                             final        +42.2     0          +3.5      0 markers        --         ess_outline.rst
36   ess_top   spine density 0.35 (trial)                global rt.   +32.2     0          -0.4      18 tracks        --         ess_outline.rst
37   ess_top   sign buffer against north lanes (trial)   global rt.   +28.0     0          +5.5      3 tracks         --         ess_outline.rst
38   ess_top   M8 and M9 straps 1.3 um wide              detail rt.   --        --         --        1,232 markers    --         signoff_runs.rst
39   ess_top   run 37 routed, 0.96 um straps             final        +52.0     0          +3.2      0 markers        --         signoff_runs.rst
40   ess_top   sign buffer 3.6 um below lanes (trial)    global rt.   +27.2     0          +6.0      0 tracks         --         ess_outline.rst
41   ess_top   port trees split, scan_in held at 0       global rt.   +25.7     0          -2.1      10 tracks        --         ess_outline.rst
42   ess_top   run 41 routed, 15 ps test-mode pads       final        +10.2     0          +12.5     0 markers        --         signoff_runs.rst
43   ess_top   sign buffer flush with lanes (trial)      detail rt.   --        --         --        3 markers        --         ess_outline.rst
44   ess_top   whole sign-off of run 42, commit 378e064  sign-off     +6.2      0          +3.0      0 DRC            --         signoff_runs.rst
45   ess_top   sign buffer 50 um apart (trial)           global rt.   +3.6      0          -14.5     1,371 tracks     --         signoff_runs.rst
46   ess_top   denser M5 over sign buffer, M7 region     global rt.   -5.3      -6.8       +9.1      2 tracks         --         signoff_runs.rst
47   ess_top   run 46 routed                             final        +15.9     0          +15.1     0 markers        --         signoff_runs.rst
48   ess_top   whole sign-off of run 47, commit 62d6153  sign-off     pass      0          -5.7      --               --         signoff_runs.rst
49   ess_top   bypass constraints taken back, lane pads  final        +0.1      0          +15.1     0 markers        --         signoff_runs.rst
50   both      make signoff, clean clone of 2b551a0      sign-off     +10.1     0          +5.1      0 DRC            61.6%      signoff_runs.rst
51   ess_lane  whole sign-off at SS, each macro once     sign-off     +15.0     0          +5.1      0 DRC            61.9%      signoff_runs.rst
52   ess_top   M7 pairs over sign macros (m7)            global rt.   +9.9      0          +1.7      0 tracks         --         ess_top_vss_grid.rst
53   ess_top   m7, 0.216 um M5 on every macro (m7w5)     global rt.   +18.1     0          -2.1      10 tracks        --         ess_top_vss_grid.rst
54   ess_top   vf: west macro 0.12 um M5, second repair  global rt.   +7.0      0          -4.0      3 tracks         --         ess_top_vss_grid.rst
55   ess_top   whole sign-off of run 54, commit 831b3ac  sign-off     --        --         --        --               --         signoff_runs.rst
56   ess_top   vb: every macro 0.216 um, west tree aim   global rt.   +20.9     0          +1.9      2 tracks         --         ess_top_vss_grid.rst
57   ess_top   run 56 routed                             final        +7.7      0          +15.2     0 markers        --         ess_top_vss_grid.rst
58   ess_top   whole sign-off of run 57, commit 9b14fa5  sign-off     +0.7      0          +7.4      0 DRC            --         signoff_runs.rst
59   both      make signoff, clean clone of 17376ed      sign-off     +0.7      0          +5.1      0 DRC            61.9%      signoff_runs.rst
60   both      signoff run --release, commit 17376ed     sign-off     pass      0          pass      0 DRC            --         signoff_runs.rst
61   ess_top   ECO, repair free on every cell (ea49a89)  sign-off     -28.8     --         --        --               --         ess_top_eco.rst
62   ess_top   base cells held, own branches (583e130)   sign-off     -5.0      --         --        --               --         ess_top_eco.rst
63   ess_top   first west buffer free, 8 ps (68659d1)    sign-off     -0.8      --         --        --               --         ess_top_eco.rst
64   ess_top   every west buffer free, 20 ps (834cdaa)   sign-off     +6.1      0          +10.3     --               --         ess_top_eco.rst
65   ess_top   whole sign-off of 8e34150, clocks fail    sign-off     --        --         --        --               --         signoff_runs.rst
66   ess_top   five leaf clock buffers (e66f470)         sign-off     +3.5      0          +9.2      0 markers        86.5%      ess_top_eco.rst
67   both      make signoff, clean clone of 7ef0908      sign-off     +3.5      0          +5.1      0 DRC            --         signoff_runs.rst
68   both      make signoff, clean clone of b5ccf38      sign-off     +3.5      0          +5.1      0 DRC            61.9%      signoff_runs.rst
69   both      signoff run --release, commit b5ccf38     sign-off     pass      0          pass      0 DRC            --         signoff_runs.rst
70   ess_top   whole flow, 7ce02ff with via resistance   final        -1.4      -2.5       +13.8     589 tracks       --         ess_top_release13.rst
71   ess_top   index hold gates hidden in placement      final        -28.8     -1,286.0   +15.3     4,099 tracks     --         ess_top_release13.rst
72   ess_top   west port tree at the mean (a91b467)      final        +17.7     0          +15.9     601 tracks       --         ess_top_release13.rst
73   ess_top   whole sign-off of a91b467, record fails   sign-off     +15.7     0          +13.8     0 markers        --         ess_top_release13.rst
74   ess_top   whole sign-off of a91b467, --record       sign-off     +15.7     0          +13.8     0 markers        --         ess_top_release13.rst
75   both      make signoff, clean clone of 0c882ae      sign-off     +15.7     0          +5.1      0 DRC            61.9%      signoff_runs.rst
76   both      signoff run --release, commit 0c882ae     sign-off     pass      0          pass      0 DRC            --         signoff_runs.rst
77   ess_top   whole flow, four port defects (fb26cd2)   final        +26.7     0          +15.1     262 tracks       --         ess_top_release14.rst
78   ess_lane  whole sign-off, fb26cd2 RTL, lane of 1.1  sign-off     +15.0     0          +5.1      0 DRC            61.9%      ess_top_release14.rst
79   ess_top   whole sign-off of fb26cd2, record fails   sign-off     +15.7     0          +11.1     0 markers        --         ess_top_release14.rst
80   ess_top   whole sign-off of fb26cd2, --record       sign-off     +15.7     0          +11.1     0 markers        --         ess_top_release14.rst
81   both      make signoff, clean clone of d17b898      sign-off     +15.7     0          +5.1      0 DRC            61.9%      signoff_runs.rst
82   ess_top   whole flow, ENGINES in ess_pkg (dfe1334)  final        +21.9     0          +15.4     416 tracks       --         ess_top_release14.rst
83   ess_lane  whole sign-off, dfe1334 RTL, lane of 1.1  sign-off     +15.0     0          +5.1      0 DRC            61.9%      ess_top_release14.rst
84   ess_top   whole sign-off of dfe1334, --record       sign-off     +20.0     0          +12.3     0 markers        --         ess_top_release14.rst
85   both      make signoff --release, clone of 1e1cb2c  sign-off     +15.0     0          +5.1      0 DRC            61.9%      signoff_runs.rst
===  ========  ========================================  ===========  ========  =========  ========  ===============  =========  ====================

Run 4 showed that the table port's fetch gathered all eight engines' 256-bit
words (2,048 wires) into one multiplexer in the port strip. The fetch now
sends 32 bits from each engine, one slice a cycle, so 256 wires reach the
strip (run 7).

Run 8 removed a false path from ``rst_n`` to the lanes' reset pins, which
synthesis had made necessary by folding the test-mode reset select into other
gates. The select is now a kit-cell wrapper that case analysis cuts. The path
that was left, from the power sequencer's lane reset register to a lane's
reset pin, missed by 29.0 ps, because the lane's view asked for 452 ps of the
cycle for its own reset tree. Runs 10 and 11 add a reset synchronizer inside
the lane whose second stage drives the tree, so the port takes the ordinary
400 ps budget; the top's worst path is now the ``rst_n`` recovery into the
spine (+140.5 ps).

Runs 29 to 50 are the second pass on the 3:2 outline (``ess_outline.rst``,
``ess_top_classes.rst``). Run 48 found lane-to-spine hold at FF 5.7 ps short
on seven ends that the flow had read as met: the top's stages read the modes
one after another into one session, and the bypass mode's cut lanes and held
clamps stayed in force for the modes read after it, so no repair saw a path
from a lane. Run 49 takes them back before each mode.

Runs 51 to 60 are the revision at release 1.1, with power and drop at SS.
Run 55 passed the drop (VSS 1.86%) but failed the clocks check on the west
port registers' window (43.8 ps against 33.9 ps), and its worst VSS point was
the west macro with narrow M5; runs 56 to 58 fix both.

Runs 15 to 19 are the integration run (``make ci``) of commit d0ed5df. In
run 17 the hold figure is the worst over the modes and both corners: the
capture mode misses by 0.2 ps at the fast corner, and the shaped mode has
+17.7 ps. From run 12 on, the lane's hold figures come from both corners with
its clock tree; the top's are still at the slow corner with ideal clocks.

Run 10 is the lane that the top of run 11 uses. Its worst path is inside an
engine, from the registered count word to its parity flags (+4.3 ps).
