Top layout of release 1.3
=========================

Release 1.3 builds the top again from its RTL by the whole flow (``make
final-top``), on release 1.2's floorplan, pins, pin order, bump map and grid.
Each run below started from the same synthesized netlist (16,348 cells) at
8 threads, and every full run ended with 0 router markers.

========================================  =========  ==========  ===============  ===================
Run (flow)                                Usage      Overflow    Final setup SS   Final hold SS / FF
========================================  =========  ==========  ===============  ===================
commit 7ce02ff flow with via resistance   19.17%     589         -1.4 ps          +34.1 / +13.8 ps
index hold gates hidden from placement    21.15%     4,099       -28.8 ps         +31.2 / +15.3 ps
commit a91b467 (port aim at the mean)     19.14%     601         +17.7 ps         +31.4 / +15.9 ps
release 1.1 (make eco-base)               16.13%     2           --               --
========================================  =========  ==========  ===============  ===================

Usage and overflow are the global route's after repair.

Port registers
--------------

The first run missed setup by 1.4 ps on ``west_data[95]``. Its west port
registers, on their own half of the port tree, sat at 599.0 ps at SS against
the ``clk_core`` mean of 567.5 ps (up to 603.6 ps, against a window of
33.9 ps). The tree builder had aimed them 15 ps behind the mean and read
them 27.3 ps behind, so routing put them only 4 ps further back. The hold
repair then strung five buffers ahead of each west register, whose inputs
are timed from the mean. Commit a91b467 aims the west half at the mean: its
registers read 5.3 ps behind it at the tree and setup ends at +17.7 ps.

Placement and power
-------------------

The new placement holds the datapath about 100 um in from the pins (mean x
of the west port 145 um and of the east port 397 um, against 49 and 432 um
in release 1.1's placement), and the spine's wires grow by 18%. In the
first run's power check (``signoff run --only power,clocks``, 63.89 mW for
the top in the shaped mode), 12,811 repair buffers take 19.5 mW, the sign
macros 24.7 mW, the clock tree 3.6 mW and the hold buffers 1.5 mW.

Five placements were tried and judged at placement or global route. None
brought the port units back to the edges:

============================================  =====================  ==========================
Change to global placement                    West / east port (um)  Global route
============================================  =====================  ==========================
none (commit a91b467)                         145 / 397              601 tracks, +13.8 ps
index hold gates hidden, placed at registers  56 / 419               4,099 tracks, -100.4 ps
lanes-ready nets detached                     101 / 398              358 tracks, -17.6 ps
lane index pins joined to the data nets       96 / 397               1,659 tracks, -84.9 ps
gated clock pins detached                     160 / 397              not run
no timing-driven weights                      280 / 401              not run
port units held in regions at the ends        96 / 411               120,983 tracks
============================================  =====================  ==========================

A timing-driven power recovery at global route resized no cell, and
cost 13 ps of setup in the final stage.

Clock branches
--------------

``make clock-figures`` on commit a91b467's final layout (flow parasitics):

=====================  ===============  ==============  =============  ===========  ===========
Gate                   Place (um)       Clock at gate   Registers      SS vs spine  FF vs spine
=====================  ===============  ==============  =============  ===========  ===========
``u_sign_gate``        (405.7, 183.1)   459.5 ps        22, 541.5 ps   -13.3 ps     -2.9 ps
``g_realign_gate[0]``  (340.4, 184.4)   467.4 ps        384, 587.5 ps  +32.7 ps     +28.5 ps
``g_realign_gate[1]``  (399.0, 189.5)   462.2 ps        288, 575.7 ps  +20.9 ps     +19.2 ps
``g_realign_gate[2]``  (261.1, 153.9)   451.6 ps        192, 539.2 ps  -15.5 ps     -9.4 ps
``g_realign_gate[3]``  (375.5, 156.9)   396.2 ps        96, 520.1 ps   -34.6 ps     -12.8 ps
=====================  ===============  ==============  =============  ===========  ===========

The ungated spine registers (1,619) are at 554.7 ps at SS (548.3 to
586.9 ps) and 339.8 ps at FF, and the port registers (1,775) at 566.7 ps at
SS.

The sign-off's clocks check (record run below) gives the means that the port
budgets count from: ``clk_core`` 560.4 ps at SS, 423.8 ps at TT and
346.4 ps at FF against release 1.2's 564.3, 430.0 and 353.4 ps; ``cfg_clk``
552.7 ps at SS (564.9); ``tck`` in the test modes 593.1 ps at SS (590.2).
The ``clk_core`` port window is 22.5 ps at SS of 33.9 ps (release 1.2:
9.7 ps), the latest port register an east port register.

Whole sign-off of commit a91b467's layout
-----------------------------------------

``make signoff-top`` in the build of this session, without ``--record``,
with the lane's whole sign-off at SIGNOFF PASS (29 checks) beside it. It
ends SIGNOFF FAIL on the record check alone, since release 1.3's figures
differ from release 1.2's record and no run with ``--record`` has been made:

::

  PASS  frozen       7 of 7 items passed, 116 s
  PASS  slack        90 of 90 items passed, 179 s
  PASS  power        5 of 5 items passed, 447 s
  PASS  clocks       32 of 32 items passed, 466 s
  PASS  lvs          7 of 7 items passed, 551 s
  PASS  ir           3 of 3 items passed, 713 s
  PASS  mutants      2 of 2 items passed, 1196 s
  PASS  drc          3 of 3 items passed, 1622 s
  FAIL  record       19 of 23 items passed, 0 s
          fail cell_area_um2: 4163.1, recorded as 3854.5 (within 77.1)
          fail excepted_endpoints: 9584, recorded as 9572 (within 0.02)
          fail synth_cells: 16341, recorded as 15945 (within 319)
          fail wire_length_um: 7.7304e+05, recorded as 6.572e+05 (within 1.31e+04)
  SIGNOFF FAIL ess_top (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The 12 more excepted endpoints are traced to their exception lines below
(section Record run), but not to single endpoints.
Lock, design, bench, coverage, gatesim, equiv, rtl, structure, placement,
macros, grid, parasitics, sdc, constrained, exceptions and size passed too.
Worst slack by mode and corner from its timing reports, with release 1.2's
in parentheses where the README gives it:

========  ======  ===========  ===========
Mode      Corner  Setup (ps)   Hold (ps)
========  ======  ===========  ===========
shaped    SS      +15.7 (+3.5) +39.2
shaped    TT      +108.3       +25.5
shaped    FF      +161.6       +15.4
bypass    SS      +15.7        +39.2
shift     SS      +1,802.9     +32.1
shift     FF      +2,124.6     +14.1 (+9.2)
capture   SS      +1,802.7     +13.8
capture   FF      +2,124.5     +14.5
========  ======  ===========  ===========

The power check gives 64.7 mW for the top in the shaped mode, and with the
four lanes at 98.5 mW each the block draws 458.6 mW, over release 1.3's
target of 456.6 mW (``signoff/pending``, ess_top_shaped_power).

Record run
----------

``make signoff-top SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in the same build,
on the same layout (code of commit ff7babd), gives SIGNOFF PASS with 30
checks (frozen 7 of 7, slack 90 of 90, clocks 32 of 32, drc at 2,067 s) and
wrote the 21 figures of commit eea8791 to ``runs/signoff.csv``::

  figures: synth_cells=16341 cell_area_um2=4163.1 wire_length_um=7.7304e+05 power_mw=458.61 period_ns=0.6779 setup_slack_ns=0.015656 hold_slack_ns=0.013778 timed_endpoints=33439 exceptions=14 excepted_endpoints=9584
  SIGNOFF PASS ess_top: 30 passed; not applicable: antenna, rebuilt, faults, record

Its slack, power, IR and frozen items equal those of the run above. The
9,584 excepted endpoints are the sum, over the four modes at SS, of the
endpoints that each exception line of the constraints covers (the timing
audit of each mode): shaped 1,838, bypass 720, shift 3,686 and capture
3,340; the bound on the asynchronous inputs covers 581, 46, 1,843 and 1,670
endpoints of them, each counted once for its ``set_max_delay`` and once for
its hold ``set_false_path``. No such split of release 1.2's run is kept, so
the 12 endpoints more than release 1.2's have not been named.

Flow parasitics against the sign-off's extraction
-------------------------------------------------

Release 1.2 found the sign-off's extraction up to 25% heavier than the
router's on the long west nets. Commit a91b467 gives the cut layers the kit's
via resistance before each extraction of the flow, as the sign-off does.
``make spef-compare`` (commit 192f22e) then compares the flow's final SS
parasitics with the sign-off's ``parasitics/SS.spef`` net by net, capacitance
in fF summed over each group, per-net ratios flow / sign-off:

=========================  ======  =========  =========  =======  ======  ======  ======  =======
Group                      Nets    Sign-off   Flow       C ratio  p5      Median  p95     R ratio
=========================  ======  =========  =========  =======  ======  ======  ======  =======
top, all nets              34,382  140,157.0  151,761.9  1.083    1.008   1.154   1.555   0.990
top, nets above 10 fF      4,273   61,902.9   65,193.2   1.053    0.978   1.045   1.185   0.991
west inputs                578     8,901.9    9,438.2    1.060    0.983   1.064   1.167   0.996
east outputs               578     4,319.6    4,628.0    1.071    0.965   1.080   1.248   0.993
repair buffers' nets       12,647  104,104.5  112,264.7  1.078    0.989   1.077   1.263   0.991
hold buffers' nets         2,642   288.7      368.5      1.277    1.164   1.312   1.662   0.977
clock tree                 364     1,678.5    1,873.7    1.116    1.007   1.173   1.314   0.981
lane, all nets             40,818  75,201.4   79,950.8   1.063    1.037   1.139   1.454   0.985
lane, nets above 10 fF     1,319   30,189.8   31,051.3   1.029    0.986   1.035   1.082   0.991
=========================  ======  =========  =========  =======  ======  ======  ======  =======

With the via resistance set, the two extractions agree on resistance within
1% on every group, and the flow reads 5 to 8% more capacitance on the long
nets, more on short ones. On the west inputs the flow is now 6% heavier,
where release 1.2's sign-off read up to 25% more than the router. Timing
follows: the flow's final stage reads setup +17.7 ps at SS, the sign-off
+15.7 ps (``west_data[486]`` into its port register), and flat timing on the
flow's parasitics (``make flat-timing``) +18.5 ps. No margin is
added for the extraction: the flow reads the heavier side on capacitance and
stays within 2 ps of the sign-off on setup. The power sessions now read the
sign-off's own extraction (commit fc4a528), since the flow's 8% more
capacitance read the top's shaped power 2.02% over the sign-off's.

Power after the change
----------------------

``make power-modes`` and ``make power-groups`` on this layout, with the
sign-off's SS extraction (code of commit 0c882ae), in mW at SS for the block
with its four lanes::

  power-modes: shaped, ess_lane: 98.59 mW in this run, 98.48 mW at the sign-off (+0.12%)
  power-modes: shaped, ess_top without lanes: 64.80 mW in this run, 64.71 mW at the sign-off (+0.15%)
  power-modes: shaped  model + macro_mw         98.5       64.7     458.6  sign-off
  power-modes: shaped  estimates                88.0       47.5     399.3  sign-off, macros replaced
  power-modes: bypass  model + macro_mw          off       26.8      26.8  make power-modes
  power-modes: bypass  estimates                 off       26.4      26.4  make power-modes
  power-modes: shift   model + macro_mw         10.2        5.8      46.7  make power-modes
  power-modes: shift   estimates                 7.6        4.3      34.6  make power-modes

Bypass reads 26.8 mW against the target of 30 mW (release 1.2: 55.7 mW). The
same run with the flow's parasitics, the method of release 1.2's figure,
read 27.8 mW in bypass and failed its check on the shaped figure (+2.02%).
The table by group is in ``runs/power_modes.rst`` (section Release 1.3).

Project steps on this layout
----------------------------

In the build of this session, on the layout of commit a91b467 with the code
of commits ff7babd to 0c882ae:

=========================  ===================================================================
Step                       Result
=========================  ===================================================================
power-modes, power-groups  PASS (above)
ir-peak                    PASS at SS: VDD 1.395%, VDD_S 0.714%, VSS 2.396% (limit 3%)
views, views-check         PASS: 43 files; the top's worst slack through its views within
                           3.0 ps of the sign-off's in every mode and corner (shaped SS
                           setup +15.6 ps against +15.7), the lane's port slack within
                           7.9 ps (tolerance 10), every timed port with an arc
flat-timing                PASS in every mode: shaped setup +18.5 ps at SS, hold +12.6 ps
                           (shift, FF), outputs +39.5 ps setup and +43.9 ps hold
sims-netlist               PASS: scan through every chain, the power sequence, the 32
                           supply-fault cases and the gated-clock probes on the final
                           netlists, each deliberate fault caught
equiv-lane-final           PASS (9 s)
scan-independence-lane     PASS on the synthesized and the final netlists
spef-compare               the table above
=========================  ===================================================================
