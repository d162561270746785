Runs
====

Every run that decided something, in order. Timing is at the slow corner (SS,
0.63 V, 100 C), with ideal clocks except in the lane's clock-tree runs and
the lane's global routes after them, with 20 ps of setup and 8 ps of hold
uncertainty, 5% derates on cells and nets and the typical SRAM view with a
10% derate, so SRAM-path figures are estimates. Hold is at the slow corner
only until the lane's clock tree (run 12). No run has reached detailed
routing, so there are no router DRC counts yet.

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
