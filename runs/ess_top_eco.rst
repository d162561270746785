Top functional ECO of release 1.2
=================================

Release 1.2 changes the power sequencer, the register core, the BIST arbiter,
the isolation select and their wiring in ``ess_control``; the lane is
unchanged. The released top is release 1.1's routed layout (commit 17376ed)
with a functional patch, not the flow run on the new RTL. ``make eco-base``
builds the release by its own flow, ``make lane-from-base`` takes its lane,
and ``make final-top`` patches, checks, places, routes and repairs it
(``flow/eco``). Figures are from ``make final-top`` at commit 68659d1 on 8
threads, and from the sign-off's frozen and slack checks on that layout,
unless another commit is named.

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
routed repair (``final.tcl``)       4.5 min, one round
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
  base's final DEF, and M8, V8 and M9 unchanged, with the 633 removed cells,
  3 moved cells and 52 new clock sinks listed in
  ``signoff/ess_top_frozen.toml``, which ``make final-top`` writes.

Layout
------

New cells start at the median place of the cells they join and are legalized
with every other cell locked. Each new register takes the leaf clock of the
nearest base register of its own module, so none joins a port register's
tree. 101,747 of 102,653 fill and decap cells go back where they were. The
1,712 touched nets are routed again, globally on M2 to M6. The detailed
router stops once its count no longer falls, so it is called again while
markers remain: 2,261, then 1,564, then 0.

The routed repair may resize only the patch's cells and add buffers: the
30,649 base cells are held. After the ECO's route the shaped mode misses
setup at SS (the new registers' reset pins load the core reset's select
directly) and capture misses hold at FF, and one round of repair with 30
test-mode pads closes both.

==================  ====================================================
Figure              Value
==================  ====================================================
cells added         1,652 (1,024 of the patch, the rest buffers and pads)
cells removed       633
cells resized       74 (west input buffers, which the repair may touch)
cells moved         30 (beside new cells and resized buffers)
nets rerouted       1,858, besides 1,651 new and 632 removed
M8, M9              unchanged
M7                  grid unchanged; 419 signal nets' M7 wire changed
DRC, antennas       0 router markers, 0 antenna violations
==================  ====================================================

A first version let the repair resize base cells (665 of them) and clocked
new registers from the east port registers' tree. The repair then slowed the
``west_frame`` input path to mend capture hold, and the sign-off read setup
at SS as -28.8 ps. Holding the base cells and keeping new registers on their
own module's branches (commit 583e130: 0 resized, 3 moved) brought it to
-5.0 ps on ``west_frame``. The reference of the input budgets, the register
clocked nearest the mean arrival, is 6.3 ps later after the ECO
(``u_trunk_stage.data_q[83]`` at 603.1 ps against
``u_realign0.stage_q[213]`` at 596.8 ps), which the router's own timing does
not see. Commit 68659d1 frees the buffers between the west ports and their
registers and repairs setup with an 8 ps margin, which gives -0.8 ps.

Timing
------

``make final-top``, worst slack in ps (router's timing), against the base's
own final report:

=========  ======  ===========  ==========  ================
Mode       Corner  Setup        Hold        Base setup, hold
=========  ======  ===========  ==========  ================
shaped     SS      +0.4         +42.9       +7.7, +42.9
shaped     TT      +111.6       +25.7       +119.3, +25.7
shaped     FF      +172.8       +15.4       +174.7, +15.4
bypass     SS      +0.4         +42.9       +7.7, +42.9
shift      SS      +1,696.4     +34.3       +1,697.7, +31.4
shift      FF      +2,083.8     +15.2       +2,085.6, +15.2
capture    SS      +1,696.2     +24.6       +1,697.5, +18.3
capture    FF      +2,083.7     +15.4       +2,085.5, +15.4
=========  ======  ===========  ==========  ================

The sign-off's slack check on this layout reads shaped and bypass setup at
SS as -0.8 ps at one endpoint, ``west_data[528]`` into
``u_west_port.data_q[528]``, a path that the ECO does not change (release
1.1: +0.7 ps on ``west_frame``), and hold +10.0 ps worst. This miss is open.
