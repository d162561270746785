Top functional ECO of release 1.2
=================================

Release 1.2 changes the power sequencer, the register core, the BIST arbiter,
the isolation select and their wiring in ``ess_control``; the lane is
unchanged. The released top is release 1.1's routed layout (commit 17376ed)
with a functional patch, not the flow run on the new RTL. ``make eco-base``
builds the release by its own flow, ``make lane-from-base`` takes its lane,
and ``make final-top`` patches, checks, places, routes and repairs it
(``flow/eco``). Figures are from the run on the RTL of release 1.2 as it
stood before its commit, on 8 threads.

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

179 registers are patched, 52 of them new (the sequencer's timer, elapsed
count and loss hold, the arbiter's lane ended and aborted bits, the limits
and three status bits of the register core). Their cones copy 948 gates and
reuse 317 gates of the base whose function and inputs match; 281 register
pins are rewired and 186 kept, whose cone ends on the signal they already
read. 619 gates are left without a load and removed. The clamps' isolation
net has the same parity on both sides, so the copy of the new isolation gate
drives it directly and no inverter is added.

Checks
------

* (a) the 824 kit-cell wrappers of the patched database are the base's.
  ``make eco-wrapper-test`` copies the clamps into the cones and fails with
  ``eco: FAIL kit-cell wrappers differ from the base's: 132 added, 0
  removed, 0 of another cell (eco_g_lane_clamp[1].u_clamp.g_bit[8].u_and
  (AND2x2_ASAP7_75t_R), ...)``.
* (b) all 7,378 register inputs, output ports and macro inputs take in scan
  mode what the new netlist's take (4,480 of the 4,526 register inputs from
  one register or port). Release 1.1's netlist fails it at 5 and lacks 52.
  The final netlist passes too.
* (c) the patched netlist is proved equal to the new RTL in 6 s, and the
  final netlist by ``make equiv-top-final`` in 6 s. A patch that leaves the
  register core's status out is refuted in 35 s, and check (b) names its
  ``status[0]``, which takes ``drops[15]`` in scan mode where the new netlist
  takes ``ramp_limit[7]``.

Layout
------

New cells start at the median place of the cells they join, leaving out nets
of over 40 pins, and are legalized with every other cell locked; 175 of them
land more than 12 rows away, at most 8.3 um. Each new register takes the leaf
clock of the nearest register of its clock (35 of 52 moved to a nearer leaf).
Of 102,653 fill and decap cells, 101,798 go back where they were. The 1,696
touched nets are routed again with their global routes on M2 to M6; the route
ends with 0 DRC markers and 0 antenna violations.

Tried and left out: drawing the new cells to their neighbours' mean packed
them and left 8,285 markers; feeding each new input from the nearest net of
the same signal left 2,926; allowing M7 to the global route also ends clean,
with 305 nets changed on M7 against 292.

After the ECO's route the shaped mode misses setup at SS by 574 ps, on a cone
whose last gate sits beside its register 170 um east of the rest, and
capture misses hold at FF by 10 ps. The routed repair closes both in one
round: it adds 364 buffers, 130 hold buffers, 22 slew buffers and 15
test-mode pads, resizes 665 cells of the base (most of them to another
threshold voltage) and routes 2,888 nets again.

Size against the base's final DEF:

==================  ====================================================
Figure              Value
==================  ====================================================
cells added         1,531 (1,000 of the patch, 531 of the repair)
cells removed       619
cells resized       665
cells moved         62 (by the repair's legalization)
nets rerouted       2,604, besides 1,530 new and 618 removed
M8, M9              unchanged
M7                  grid unchanged; 532 signal nets' M7 wire changed
==================  ====================================================

The detailed route takes M7 for touched nets even with their global routes
below it, and shifts M7 wires beside them: after the ECO's route 292 nets
differ on M7, 223 of them touched. A lower top layer for the detailed route
would route every net with M7 wire again.

Timing
------

``make final-top``, worst slack in ps:

=========  ======  ===========  ==========  ==========
Mode       Corner  Setup        Hold        Base setup, hold
=========  ======  ===========  ==========  ==========
shaped     SS      +0.8         +42.9       +7.7, +42.9
shaped     TT      +113.6       +25.7       +119.3, +25.7
shaped     FF      +160.7       +15.4       +174.7, +15.4
bypass     SS      +0.8         +42.9       +7.7, +42.9
shift      SS      +1,697.9     +34.3       +1,697.7, +31.4
shift      FF      +2,079.6     +15.2       +2,085.6, +15.2
capture    SS      +1,697.7     +23.0       +1,697.5, +18.3
capture    FF      +2,079.6     +15.4       +2,085.5, +15.4
=========  ======  ===========  ==========  ==========

TNS is 0 everywhere. The worst setup path is no longer in the control
block: it runs from ``west_data[184]`` into the west port register, where
the repair's hold padding of ends that hold narrowly added a buffer and took
the slack from +7.7 to +0.8 ps.

.. image:: ess_top_eco.png

``make picture-eco-top``: the patch's new cells and the new and rerouted
wires on M2 to M6 over the region of the new cells; every other cell and
wire is left out.
