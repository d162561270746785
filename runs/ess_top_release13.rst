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

The 12 more excepted endpoints have not been traced to their exception.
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
