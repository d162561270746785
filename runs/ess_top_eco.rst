Top functional ECO of release 1.2
=================================

Release 1.2 changes the power sequencer, the register core, the BIST arbiter,
the isolation select and their wiring in ``ess_control``; the lane is
unchanged. The released top is release 1.1's routed layout (commit 17376ed)
with a functional patch, not the flow run on the new RTL. ``make eco-base``
builds the release by its own flow, ``make lane-from-base`` takes its lane,
and ``make final-top`` patches, checks, places, routes and repairs it
(``flow/eco``). Figures are from ``make final-top`` at commit e66f470 on 8
threads, and from the sign-off's checks on that layout, unless another
commit is named.

Run times
---------

==================================  ==========================================
Step                                Time
==================================  ==========================================
``make eco-base``, from nothing     14.2 min (both levels to GDS, checksums match)
``make eco-base``, base built       13 s
``make lane-from-base``             39 s (copy, nine stamps, stream checksum)
patch and apply                     25 s and 2 s
checks (b) and (c)                  7 s and 6 s
ECO place and route                 2.0 min
routed repair (``final.tcl``)       8.3 min, four rounds
``make final-top`` from the patch   8 to 10 min
``make eco-wrapper-test``           37 s
==================================  ==========================================

Patch
-----

179 registers are patched, 52 of them new (the sequencer's timer, unit count
and fall hold, the arbiter's lane-run flags, and the register core's
time-out fields and three cause bits). Their cones copy 972 gates and reuse
301 gates of the base whose function and inputs match; 281 register pins are
rewired and 186 kept. 633 gates are left without a load and removed. The
clamps' isolation net has the same parity on both sides, so the copy of the
new isolation gate drives it directly.

Checks
------

* (a) the 824 kit-cell wrappers of the patched database are the base's.
  ``make eco-wrapper-test`` copies the clamps into the cones and fails with
  ``eco: FAIL kit-cell wrappers differ from the base's: 132 added, 0
  removed, 0 of another cell (eco_g_lane_clamp[1].u_clamp.g_bit[8].u_and
  (AND2x2_ASAP7_75t_R), ...)``.
* (b) all 7,378 register inputs, output ports and macro inputs take in scan
  mode what the new netlist's take. Release 1.1's netlist fails it at 5 and
  lacks 52.
* (c) the patched and the final netlists are proved equal to the new RTL
  with ``scan_en`` free (6 to 8 s each). A patch that leaves the register
  core's status out is refuted in 35 s.
* The sign-off's frozen check passes on the final layout (10 of 10 items):
  ports, pins, pin order, outline, placement and clock tree against the
  base's final DEF, and M8, V8 and M9 unchanged, with the removed, resized
  and moved cells and the 52 new clock sinks listed in
  ``signoff/ess_top_frozen.toml``, which ``make final-top`` writes.

Layout
------

New cells start at the median place of the cells they join and are legalized
with every other cell locked. Each new register takes the leaf clock of the
nearest base register of its own module, so none joins a port register's
tree. 101,747 of 102,653 fill and decap cells go back where they were. The
1,719 touched nets are routed again, globally on M2 to M6. The detailed
router stops once its count no longer falls, so it is called again while
markers remain; at commit e66f470 its first call ends with 0 markers.

The ECO's incremental global route leaves 494 tracks over the adjusted
capacity on 420 gcell edges, each with free tracks left, so none over the
layers' real capacity (``eco_route.log``: "all have free tracks"). The
routed repair's incremental routes leave 393, 102, 55 and then 1 track over
the adjusted capacity in its four rounds, also with free tracks left, and
each detailed route after them ends with 0 markers. The base's own global
route ends 2 tracks over (``signoff/pending``).

The routed repair may resize only the patch's cells, the buffers between
the west ports and their first gates, and the buffers ahead of the west port
registers, and may add buffers: the other 27,424 base cells are held. After
the ECO's route the shaped mode misses setup at SS by 226.1 ps (the new
registers' reset pins load the core reset's select directly) and capture
misses hold at FF. The repair runs setup with a 20 ps margin. Where a west
port register still misses that margin, the hold buffers ahead of it are
sized down to BUFx2 and then one is taken out, as long as the end keeps 30 ps
of hold at FF. Setup below 5 ps counts as a miss, and the fourth round ends
at +4.4 ps in the router's timing, one check short of that level.

==================  ====================================================
Figure              Value
==================  ====================================================
cells added         1,826 (1,024 of the patch, 5 leaf clock buffers, the
                    rest repair buffers and pads)
cells removed       789 (633 of the patch, the rest west hold buffers)
cells resized       608 (west input and hold buffers, patch cells)
cells moved         44 (beside new cells and resized buffers)
nets rerouted       2,681, besides 1,825 new and 788 removed
M8, M9              unchanged
M7                  grid unchanged; 536 signal nets' M7 wire changed
DRC, antennas       0 router markers, 0 antenna violations
==================  ====================================================

Attempts, each judged by the sign-off's slack check at SS:

==========================================================  ===========================
Layout                                                      Setup at SS (sign-off)
==========================================================  ===========================
repair free on every cell, new registers on the port trees  -28.8 ps (commit ea49a89)
base cells held, new registers on their own module's tree   -5.0 ps ``west_frame`` (583e130)
first west input buffer free, 8 ps margin                   -0.8 ps ``west_data[528]`` (68659d1)
hold buffers ahead of the west registers sized down         -9.5 ps ``west_frame``
same, 20 ps margin                                          -0.6 ps, BIST fail path
same, new cells moved to their peers' median eight times    -5.8 ps (router), BIST fail path
20 ps margin, misses below 5 ps                             -6.7 ps ``west_frame``
every west input buffer free (commit 834cdaa)               +6.1 ps
five leaf clock buffers added (commit e66f470)              see Timing
==========================================================  ===========================

The rows without a commit were runs of the working tree. Two causes set
the result. The walk that freed the west input buffers stopped after the
first buffer, since it took a net with two pins (driver and load) for one
with a fan-out above one, so ``west_frame``'s two long-wire buffers stayed
held. And the sign-off's extraction reads those nets up to 25% heavier than
the router's (9.5 fF against 7.7 fF on one), and its input reference
register 7 ps later, so it read ``west_frame`` 18 ps worse than the router's
timing; the patch's BIST fail path read 4 ps worse. The repair's margin and
miss level cover both. Moving the new cells to their peers' median again
after the first pass shortened the OR tree's detour but lengthened another
lane's fail path, so it was not kept.

The whole sign-off of commit 8e34150 failed clocks: 42 clock pins over the
60 ps slew limit at TT (69.0 ps at ``u_power_seq.count[4]``), on the leaf
that took 18 of the new registers. Commit e66f470 gives each leaf that takes
over four new registers a buffer of its own, a copy of the leaf's driver on
the same branch net, placed at the median of its registers. Five leaves get
one (8, 18, 6, 5 and 11 registers), and the generated frozen section lists
them.

Commit 8e34150 names the new cells as the base names its registers, with
escaped brackets at the last level (``lane_aborted\[2\]$_DFFE_PN0P_``).
With plain brackets the timer did not find them in the sign-off's
parasitics, and the power and IR checks stopped with ``the parasitics do
not fit the layout``. The layout is otherwise the same as that of commit
834cdaa.

Timing
------

``make final-top``, worst slack in ps (router's timing), against the base's
own final report:

=========  ======  ===========  ==========  ================
Mode       Corner  Setup        Hold        Base setup, hold
=========  ======  ===========  ==========  ================
shaped     SS      +4.4         +42.9       +7.7, +42.9
shaped     TT      +119.5       +25.7       +119.3, +25.7
shaped     FF      +173.6       +15.4       +174.7, +15.4
bypass     SS      +6.2         +42.9       +7.7, +42.9
shift      SS      +1,698.0     +34.3       +1,697.7, +31.4
shift      FF      +2,076.8     +15.2       +2,085.6, +15.2
capture    SS      +1,697.7     +23.2       +1,697.5, +18.3
capture    FF      +2,076.8     +15.4       +2,085.5, +15.4
=========  ======  ===========  ==========  ================

The sign-off's slack check reads setup at SS as +6.1 ps and hold as +10.3 ps
worst on the layout of commit 834cdaa (release 1.1: +0.7 ps and +7.4 ps).
On the layout of commit e66f470 its figures are in ``runs/signoff_runs.rst``
(Runs for release 1.2).
