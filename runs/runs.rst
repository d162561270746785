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

Runs 15 to 19 are the integration run (``make ci``) of commit d0ed5df. In
run 17 the hold figure is the worst over the modes and both corners: the
capture mode misses by 0.2 ps at the fast corner, and the shaped mode has
+17.7 ps. From run 12 on, the lane's hold figures come from both corners with
its clock tree; the top's are still at the slow corner with ideal clocks.

Run 10 is the lane that the top of run 11 uses. Its worst path is inside an
engine, from the registered count word to its parity flags (+4.3 ps).
