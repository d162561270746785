Heaven-ESS integration notes
============================

Heaven-ESS (``ess_top``) is delivered as a hard block of 511.488 x 350.19 um.
It routes its signals on M1 to M7, carries its own power meshes on M8 and M9,
and has its supply pins at its bump sites on M9. The FEC encoder drives its
west edge with one 576-bit word every ``clk_core`` cycle, and its east edge
gives 192 8-ASK labels at the same rate. The DSP carries two of these blocks,
one for each polarization. You need the Heaven-ESS interface for the ports,
registers and budgets, and the Heaven-ESS specification for the function and
the derivation of the sizes.

Figures below that come from a layout are from the release run of release
1.2, ``make signoff`` in a clean clone of commit b5ccf38, which builds both
levels from a clean checkout and signs off the final layouts (run record
Whole sign-off runs, Release run of release 1.2), unless they name another
release. The clock means are release 1.4's, from the top's whole sign-off on
the layout of commit dfe1334 (run record Release 1.4). The lane's layout and
figures are release 1.1's. A figure from another run names it.

Placement
---------

Outline and orientation
~~~~~~~~~~~~~~~~~~~~~~~

The block's rows run to its outline, so you place it as any hard macro, with
the halo that your own rules ask for. The long side runs west to east.

===================  =========================================================
Item                 Size
===================  =========================================================
Block                511.488 x 350.19 um (1.46:1), 179,118 um²
Lanes                250.128 x 150.12 um each, two above and two below the
                     spine, the lower two mirrored about x
Spine                full width x 49.95 um, from y = 150.12 to 200.07 um
Channel              11.232 um between the west and east lanes, from
                     x = 250.128 to 261.36 um
===================  =========================================================

Place each instance with its west edge towards the FEC encoder's outputs and
its east edge towards the logic that takes the labels. The west and east pins
fill the spine's 49 um on two layers, so keep the drivers and receivers of
these 1,156 pins close to the edges and reach the pins straight in. The
block's bump map is symmetric about both centre lines of the block, nets
included, so any orientation (R0, MX, MY, R180) keeps it, and the two
instances can be mirrored against each other.

Bump grid
~~~~~~~~~

The block's bumps form a 50 um grid whose first bump stands at
(30.744, 25.095) um from the lower left corner of the placed outline, in every
orientation. That point must fall on the chip's 50 um bump grid. With the
chip's bumps at whole multiples of 50 um, the lower left corner of each
instance therefore sits at x = 19.256 um and y = 24.905 um modulo 50 um. Two
instances side by side then stand 38.512 um apart, and two instances one
above the other 49.81 um apart, or either gap plus a multiple of 50 um. The
map itself is given under Power.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Edge
     - Pins
     - Layer
     - Ports
   * - West, within the spine's height
     - 578
     - M4, M6
     - ``west_data[575:0]``, ``west_valid``, ``west_frame``
   * - North, within the channel
     - 82
     - M5
     - ``clk_core``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``reg_*``, ``pwr_vdds_en``, ``pwr_vdds_good``
   * - East, within the spine's height
     - 578
     - M4, M6
     - ``east_data[575:0]``, ``east_valid``, ``east_frame``
   * - South, within the channel
     - 39
     - M5
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

The placer spreads the pins of each edge over its range (0.5 um inside the
spine's or the channel's edges), at least one track apart, so the order and
the exact places come from the layout. ``make views`` writes them to
``build/views/ess_top.pins``, which ``flow/pin_order.py`` reads from the final
DEF. The file has two comment lines and then one line for each signal pin::

    west 1 west_data[0] input M4 0.042 153.564

The fields are the edge, the pin's position along it (from 1), the port, its
direction, its layer and the centre of the pin in um from the block's lower
left corner. The edges come in the order west, north, east, south. West and
east pins run from south to north, north and south pins from west to east.
Supply pins are left out. The script stops with an error on a pin that it
cannot read or that touches no edge, so a file that exists is complete.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

========  ===================================================================
Layers    Use inside the block
========  ===================================================================
M1-M6     Lane signals and the lanes' own VDD_S and VSS grids, lane supply
          pins on M6
M1-M7     Top signals and the spine's grid, the top crossing the lanes north
          to south on M7 only
M8, M9    Power meshes only, and the bump pins on M9
========  ===================================================================

The abstract (``ess_top.lef``) marks every layer up to M9 as occupied over the
whole outline, cut open only at the signal pins. Route nothing over the block,
and reach each pin from outside the outline on its own layer. Every bump site
over the block belongs to the block's supplies as the map gives them, so put
no signal bump and no other supply there.

Power
-----

Domains and the UPF
~~~~~~~~~~~~~~~~~~~

The spine and the channels are on VDD and always on. The four lanes are on
VDD_S, which the board's regulator removes in bypass mode. VSS is common, and
both supplies are nominally 0.7 V (0.63 V at SS), so there are no level
shifters.

==========  =================================  ======  ==========================
Domain      Elements                           Supply  In bypass
==========  =================================  ======  ==========================
PD_TOP      the block, spine and channels      VDD     on
PD_LANE     ``u_lane0`` to ``u_lane3``         VDD_S   off, outputs clamped to 0
==========  =================================  ======  ==========================

``upf/ess_top.upf`` describes both domains, the supply ports VDD, VDD_S and
VSS, the isolation strategy and the power states (shaped with both supplies
on, bypass with VDD_S off). The isolation strategy names the AND clamps that
the RTL already contains on the VDD side of every lane output, enabled by the
sequencer's ``isolate``, so no tool must insert isolation cells. There is no
retention and no power switch. Load the file at each instance's scope in your
own UPF (``load_upf upf/ess_top.upf -scope`` with the instance's name),
connect your supply nets to the block's supply ports, and give each instance's
VDD_S the regulator that its ``pwr_vdds_en`` controls.

Bumps
~~~~~

The bumps are 25 um pads on M9 at a 50 um pitch. Each is a supply pin of the
abstract, made of the M9 straps under the pad, so the grid is fed over the
pad's width. The block's grid below the bumps is given in the Heaven-ESS
specification (section Power grid and IR drop). The map has ten columns at
x = 30.744 + 50i um (i = 0 to 9) and seven rows, 70 bumps in all: 10 VDD,
28 VDD_S and 32 VSS.

==========  ===========================  ==========================================
y (um)      Over                         Bumps
==========  ===========================  ==========================================
325.095     north lanes, outer row       VSS at i = 0, 2, 4, 5, 7, 9 and VDD_S at
                                         i = 1, 3, 6, 8
275.095     north lanes                  VDD_S
225.095     north lanes, next to spine   VSS
175.095     spine                        VDD
125.095     south lanes, next to spine   VSS
75.095      south lanes                  VDD_S
25.095      south lanes, outer row       as at y = 325.095
==========  ===========================  ==========================================

No bump falls in the channel. ``make pdn-top`` writes the same list to
``build/ess_top/bumps.csv``, and ``make picture-bumps-top`` draws the map
(``runs/ess_top_bumps.png``). The block's drop budget is 3% at 1.25 times
shaped-mode peak power, counted from these bumps with ideal supplies at them
(0.5% in each lane and 1.9% in the top at the workload's power), so the drop
in the package and in whatever feeds the bumps comes on top of it. Power and
drop are taken at SS (0.63 V, 100 C). At the workload's power the top reads
1.10% on VDD, 0.33% on VDD_S and 1.67% on VSS, and each lane 0.243% on VDD_S
and 0.257% on VSS. Scaled to 1.25 times the peak power of the workload's
five-cycle windows (``make ir-peak``, run record Static IR drop at peak
power), the block reads 1.39% on VDD, 0.71% on VDD_S and 2.42% on VSS,
within the 3% budget.

Regulator handshake
~~~~~~~~~~~~~~~~~~~

``pwr_vdds_en`` asks the regulator for VDD_S, and ``pwr_vdds_good`` tells the
block that VDD_S is up. The block drives ``pwr_vdds_en`` from a ``clk_core``
register and samples ``pwr_vdds_good`` through a two-flop synchronizer on
``clk_core``, so ``pwr_vdds_good`` must be a steady level. The sequencer's
states and counts are given in the Heaven-ESS interface (section Power). From
the regulator's side they mean:

=====================================  ==========================================
Event                                  Timing
=====================================  ==========================================
``pwr_vdds_en`` rises                  when the sequencer enters RAMP after a
                                       POWER write with on = 1
``pwr_vdds_good`` rises                once VDD_S is in range, within 1.5 ms of
                                       ``pwr_vdds_en`` rising; the block gives up
                                       after POWER.ramp_limit (2.0 ms after reset)
Lanes out of isolation                 88 ``clk_core`` cycles (about 60 ns) after
                                       the synchronized ``pwr_vdds_good``
                                       (SETTLE 64, CLOCK 16, RELEASE 8)
``pwr_vdds_en`` falls                  24 ``clk_core`` cycles (about 16 ns) after
                                       the sequencer leaves ON on a POWER write
                                       with on = 0 (ISOLATE 4, RESET 16, STOP 4)
``pwr_vdds_good`` falls                once VDD_S is out of range, within 10 ms of
                                       ``pwr_vdds_en`` falling; the block waits
                                       for it in DISCHARGE however long it takes,
                                       and reports a wait beyond
                                       POWER.discharge_limit (11.3 ms after reset)
``pwr_vdds_good`` falls unasked        at least 5 ns before VDD_S leaves its range
=====================================  ==========================================

The board's regulator must meet three requirements. It raises
``pwr_vdds_good`` within 1.5 ms of ``pwr_vdds_en``. With ``pwr_vdds_en`` low
and the lanes in reset and unclocked, VDD_S must leave its range within
10 ms; the lanes then draw only leakage, so a regulator without an output
discharge may need a bleed resistor on a large VDD_S capacitance. On a fault
of its own it lowers ``pwr_vdds_good`` at least 5 ns before VDD_S leaves its
range, because the block closes the lane clamps on that edge, before the lane
outputs become unreliable.

A fall of ``pwr_vdds_good`` while the lanes are powered (states 2 to 8) is a
supply loss. The clamps close at once, the sequencer isolates, resets and
stops the lanes, drops ``pwr_vdds_en`` and waits in DISCHARGE, and it sets
STATUS.supply_lost and clears POWER.on. A RAMP time-out drops
``pwr_vdds_en`` the same way and sets STATUS.ramp_timeout. While either bit
is set the block stays in OFF and never requests VDD_S by itself. A
DISCHARGE time-out only sets STATUS.discharge_timeout. A core reset
(``rst_n``) puts the sequencer in DISCHARGE with ``pwr_vdds_en`` at 0, so the
regulator removes VDD_S on every core reset. The regulator must keep VDD_S off while
VDD is down, since ``pwr_vdds_en`` is not driven then. In test mode
``pwr_vdds_en`` is held at 1 and isolation follows ``pwr_vdds_good``
directly, so ``test_mode`` must be 0 while VDD comes up, or VDD_S is requested
at once.

If both instances share one VDD_S regulator, power them up and down together.
A block that has dropped its enable waits in DISCHARGE until ``pwr_vdds_good``
falls, which never happens while the regulator holds VDD_S for the other
block.

Power-up and power-down
~~~~~~~~~~~~~~~~~~~~~~~

Assert ``rst_n``, ``cfg_rst_n`` and ``trst_n`` while VDD comes up. Once
``rst_n`` is released the block is in bypass with the lanes off, and its
sequencer reaches OFF as soon as it reads ``pwr_vdds_good`` low. You move it
through the register port on ``cfg_clk``. To power up:

#. Write POWER.on = 1 and wait until POWER.lanes_on reads 1.
#. Run memory BIST if you want it (section Test).
#. Open the table window, load both tables of every engine, and close it
   (Heaven-ESS interface, section Table window).
#. Write MODE.shaped = 1.

To power down, write MODE.shaped = 0, wait until MODE.active and
MODE.draining read 0, and write POWER.on = 0. The tables are lost with VDD_S,
so every power-up needs the table load again.

A POWER write sets the time-out fields with POWER.on, so write them back with
every write (their reset values are 180 for RAMP and 255 for DISCHARGE).

After a supply fault (STATUS.supply_lost or STATUS.ramp_timeout), the lanes'
tables are lost and shaped frames that were in flight left with wrong
amplitudes (Heaven-ESS interface, section Supply faults). To recover:

#. Wait until POWER reads state 0 (OFF).
#. Write STATUS with bits [4:0] set, BOUND_ERR and PARITY_ERR with all ones,
   and DROPS, to clear them.
#. Power up as above: POWER.on = 1, BIST if you want it, the table load,
   then MODE.shaped = 1.

Until both cause bits are cleared the block ignores POWER.on, so firmware
that retries a power-up must clear them first. STATUS.discharge_timeout
means that VDD_S took longer than POWER.discharge_limit to fall. It blocks
nothing, but a regulator that never lowers ``pwr_vdds_good`` keeps the block
in DISCHARGE until the pin falls, and a core reset does not change that.

Power per mode
~~~~~~~~~~~~~~

The block's power at SS (0.63 V, 100 C) in each mode is given below for one
lane, for the top's own cells and macros, and for the block with its four
lanes (run record Power of each mode). The shaped rows come from the
sign-off's power checks on the bench's steady shaped window, the others from
``make power-modes`` on the same final netlists, each reading the level's
sign-off extraction. Release 1.4's figures come from the whole sign-off of the
top built from commit dfe1334, and release 1.3's from its release run. The
lane is release 1.1's in both releases, so it has one column. Each macro counts at its kit
model plus the sign-off's ``macro_mw``, or in the rows marked "estimates" at
the specification's estimate, and in shift at the ``tck`` rate that it
receives. Glitches are left out. In bypass the lanes' leakage is left out, as
VDD_S is off, and a lane leaks 2.6 mW with VDD_S up. The macro models are
themselves estimates, so every figure is one.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 8 17 8 17 18

   * - Mode
     - Macros
     - ``ess_lane``
     - ``ess_top``, 1.3
     - ``ess_top``, 1.4
     - Block, 1.3
     - Block, 1.4
     - Run
   * - shaped
     - model + ``macro_mw``
     - 98.5
     - 64.7
     - 62.0
     - 458.6
     - 455.9
     - sign-off power checks of both levels
   * - shaped
     - estimates
     - 88.0
     - 47.5
     - 44.9
     - 399.3
     - 396.7
     - the same, each macro at its estimate
   * - bypass
     - model + ``macro_mw``
     - off
     - 26.8
     - 25.4
     - 26.8
     - 25.4
     - ``make power-modes``
   * - bypass
     - estimates
     - off
     - 26.4
     - 25.0
     - 26.4
     - 25.0
     - ``make power-modes``
   * - shift
     - model + ``macro_mw``, at ``tck``
     - 10.2
     - 5.8
     - 5.4
     - 46.7
     - 46.3
     - ``make power-modes``
   * - shift
     - estimates, at ``tck``
     - 7.6
     - 4.3
     - 3.9
     - 34.6
     - 34.2
     - ``make power-modes``

Figures are in mW. ``ess_lane`` is one lane, ``ess_top`` the top without its
lanes. The bypass rows take every cycle valid with random data, the heaviest
bypass traffic, and idle cycles draw less. The Heaven-ESS specification
(section Power of each mode) splits the bypass figure between the sign
buffer's macros and the top's cells, and its section Targets gives the limit
of each mode.

For the DSP's power budget in bypass, take the block's bypass figure at SS
with the macros at their model (25.4 mW in release 1.4, 26.8 mW in release
1.3), and add the lanes' leakage, which that figure leaves out:
2.6 mW a lane with VDD_S up, 10.4 mW for the four. VDD_S is up in bypass
while the sequencer waits in DISCHARGE, where the lanes are in reset and
unclocked for up to the board's 10 ms. Lanes left powered in bypass (for the
table load before shaped mode, or after shaped mode without a power-down) are
clocked and draw more than their leakage, which these figures do not give.

Clocks
------

================  ========  ======================  =========================================
Clock             Period    Pin                     Drives
================  ========  ======================  =========================================
``clk_core``      677.9 ps  north, in the channel   datapath, spine, lanes, memory BIST
``cfg_clk``       5 ns      north, in the channel   the ``cfg_clk`` side of the register port
``tck``           10 ns     south, in the channel   TAP, and every register in test mode
================  ========  ======================  =========================================

The three clocks are asynchronous to each other. In test mode the block's
clock muxes send ``tck`` down the ``clk_core`` and ``cfg_clk`` trees, and the
clocks on those pins are not used. The muxes are plain and-or selects, so
change ``test_mode`` only while all three clocks are held low.

Insertion delay and balancing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's
registers. Balance your clock tree at its leaves to that mean: a register of
yours that drives or takes a port of the block must be clocked when the
block's registers are on average, that is at the arrival at the block's clock
pin plus the mean insertion below. The block's own registers are balanced to
one another, the lanes' to the spine's, and its port registers sit within 5%
of the period of the mean. If your clock-tree tool takes the insertion of a
macro's clock pin from its Liberty view, set it to the mean of this table
rather than the earliest or the latest arrival.

The Liberty views carry, for each clock pin and corner, the earliest and the
latest arrival in the shaped mode over every clock pin that the pin drives,
latches and SRAM macros included, without derates (``min_clock_tree_path``
and ``max_clock_tree_path``). In the lane the earliest is a lockup latch and
the latest an SRAM's clock pin, 21 to 34 ps after the last register (views
check of the same run), so the window is wider than the registers' spread.
The SDC views name a register clock pin as each budget's reference. The test
modes' mean, where ``tck`` passes the muxes and the whole tree, is in no
Liberty view, so you take it from this table.

Mean clock arrival at the registers of ``ess_top``, in ps, from the clocks
check of the top's whole sign-off (the mean that each port skew item reports).

==============  ==================================  ======  ======  ======
Clock           Mode                                SS      TT      FF
==============  ==================================  ======  ======  ======
``clk_core``    shaped, bypass                      554.9   419.2   342.5
``cfg_clk``     shaped, bypass                      548.9   402.6   317.0
``tck``         shaped, bypass (TAP only)           341.2   250.0   199.7
``tck``         shift, capture (every register)     589.3   438.0   353.8
==============  ==================================  ======  ======  ======

These are the means of release 1.4's top. The registers behind the shaped
path's clock gates count in the ``clk_core`` mean like any other. Balance to
this table's figures.

The lane's own figure, for flat timing of the hierarchy, is 242.6 ps at SS,
182.3 ps at TT and 149.0 ps at FF from its clock pin in every mode (clocks
check of the lane's whole sign-off).

Port budgets
~~~~~~~~~~~~

The budgets of every port, by mode, are in the Heaven-ESS interface (section
Port timing). For your side of the functional ports they mean:

=================  ==============================================================
Ports              Your side
=================  ==============================================================
``west_*``         from your clock edge (at the block's mean) to the pin,
                   clock-to-Q and wire, at most 300 ps
``east_*``         from the pin to your register, wire and setup, at most 270 ps;
                   the block holds its outputs at least until the mean edge, so
                   your wire must cover your register's hold
``pwr_vdds_en``    as ``east_*``; the regulator takes it as a level
``reg_*``          2.5 ns each way on ``cfg_clk``, with the four-phase handshake
=================  ==============================================================

The block keeps 358 ps for a west input and 388 ps for an east output on its
own side, less the derates (the 20 ps of setup uncertainty taken off).

Crossings you must not constrain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these passes a synchronizer or a handshake inside the block. Do not
time them as synchronous paths, and do not relate ``clk_core``, ``cfg_clk``
and ``tck`` to one another in the functional modes. If you time the block
flat, use its SDC views, which bound each crossing by the faster clock's
period and remove its hold check. A false path or an asynchronous clock group
of your own would remove the bound too.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Crossing
     - Inside the block
   * - ``rst_n``, ``cfg_rst_n``, ``trst_n``
     - asserted at once, released through a two-flop synchronizer on its own clock; the pin's path is bounded to one ``clk_core`` period
   * - ``pwr_vdds_good``
     - two-flop synchronizer on ``clk_core``
   * - register port (``cfg_clk`` and ``clk_core``)
     - request and acknowledge through two-flop synchronizers, address and data held stable by the handshake
   * - MBIST start and status (``tck`` and ``clk_core``)
     - a start toggle and five status bits, each through a two-flop synchronizer
   * - core reset into the TAP
     - released on ``tck`` through a two-flop synchronizer

The resets and ``pwr_vdds_good`` may change at any time against the clocks.
``reg_*`` must come from a master on the same ``cfg_clk``.

Test
----

Test mode needs VDD_S up. Before you raise ``test_mode``, power the lanes
(POWER.on = 1 and POWER.lanes_on) or otherwise have the regulator hold VDD_S
with ``pwr_vdds_good`` high, and keep it there until ``test_mode`` falls. In
test mode each reset synchronizer is replaced by its reset pin, the lane
resets follow ``rst_n``, ``pwr_vdds_en`` is held at 1, and isolation follows
``pwr_vdds_good``.

==========  ===============  ==================================================
Mode        ``test_mode``,   What runs
            ``scan_en``
==========  ===============  ==================================================
shift       1, 1             every flop outside the TAP shifts on ``tck``
capture     1, 0             one ``tck`` edge through the functional logic
==========  ===============  ==================================================

``scan_en`` is constant in each timing mode, so its way to the block's scan
multiplexers is not timed. Leave it time to settle before the ``tck`` edge
that follows a change. Outside scan test hold ``test_mode``, ``scan_en`` and
``scan_in`` at 0, as the functional modes are timed.

TAP
~~~

The TAP follows IEEE 1149.1, with a 4-bit instruction register that captures
0b0001, and no boundary-scan register. ``trst_n`` or Test-Logic-Reset selects
IDCODE. ``tdo`` changes on the falling edge of ``tck``.

==========  ======  =======  ===================================================
IR          Name    DR bits  Data register
==========  ======  =======  ===================================================
0b0001      IDCODE  32       0x1E55_0001
0b1000      MBIST   8        Update: [3:0] lane mask, [4] sign buffer, [5]
                             start. Capture: [0] busy, [1] owned by the TAP,
                             [2] BIST refused, [3] any fail, [4] all done of
                             the last accepted start's mask (0 until a start
                             has been accepted after ``rst_n``).
0b1111      BYPASS  1        captures 0; every other code selects BYPASS too
==========  ======  =======  ===================================================

Scan chains
~~~~~~~~~~~

The block has 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chain i runs
through flops of the top and then through chain i mod 8 of lanes 0 and 1
(i < 8) or of lanes 2 and 3 (i >= 8). Lockup latches sit where a chain changes
clock tree and at each chain's end, so ``scan_out`` comes from a latch. The
SRAM macros are not in the chains. The lengths below are those of the block
with 8 engines, which the scan runs on the RTL measure, and the netlist scan
run holds both routed netlists to them (``tests/cases/scan_lengths.txt``).

=====  ======  =====  ======  =====  ======  =====  ======
Chain  Flops   Chain  Flops   Chain  Flops   Chain  Flops
=====  ======  =====  ======  =====  ======  =====  ======
0      1,887   4      1,901   8      1,906   12     1,880
1      1,894   5      1,878   9      1,901   13     1,911
2      1,897   6      1,889   10     1,888   14     1,898
3      1,888   7      1,888   11     1,882   15     1,881
=====  ======  =====  ======  =====  ======  =====  ======

The longest chain takes 1,911 ``tck`` cycles, 19.11 us at 10 ns, to load.
Each lane's eight chains hold 803 to 810 flops of these.

Budgets for your scan logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the shift and capture modes your own scan flops drive and capture every
port of the block, on a test clock that you balance to the block's ``tck``
mean of the test modes (table above, shift and capture). Every budget counts
from that mean, and every minimum is 0, so your flops' clock-to-Q alone meets
the block's hold, and the block closes its own hold inside.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Your side, from the test modes' mean
   * - ``scan_in``, ``west_*``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``tms``, ``tdi``
     - launch to the pin within 2.5 ns
   * - ``scan_out``, ``east_*``, ``reg_ack``, ``reg_rdata``, ``reg_err``, ``pwr_vdds_en``, ``tdo``
     - pin to your register, setup included, within 2.5 ns; the block's outputs hold at least until the mean edge (``tdo`` until the falling edge)

Memory BIST
~~~~~~~~~~~

March C- runs at ``clk_core`` speed on all 67 macros (16 in each lane and the
three sign-buffer macros), with a done bit and a fail bit for each. It runs in
the functional modes (``test_mode`` at 0) and is timed in the shaped mode.
You start it from the register port (BIST_CTRL) or from the TAP (MBIST). A
start is accepted only in bypass mode with the table window closed, and with
the lanes on if any lane is in the mask. From the TAP:

#. Power the lanes and leave MODE.shaped at 0.
#. Load IR 0b1000 and update the data register with the mask and start = 1.
#. Capture the data register until [4] all done is 1, then read [3] any
   fail. The register port shows each macro's bits (BIST_SIGN and
   BIST_LANEk).
#. Reload the tables, which BIST overwrites, before shaped mode.

Views
-----

``make views`` writes the hand-off views of both levels into ``build/views``
from the final layouts, and ``make signoff`` runs it after both sign-offs. The
top's Liberty, SPEF and SDC views carry the top sign-off's own extraction, so
that they time the block as its sign-off did. The lane's views carry the
flow's extraction, since the top is built from them. ``make views-check``
compares the views with each level's sign-off, as the run record Hand-off
views describes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Made from
   * - ``ess_top.gds``
     - the flow's stream of the top, with the lanes' streams and the kit's cells merged
   * - ``ess_top.lef``
     - the final database's abstract with every occupied layer marked over the outline, then cut open at the signal pins on M4 to M6
   * - ``ess_top_ss.lib``, ``_tt``, ``_ff``
     - a timing model of the final database in the shaped mode, one session a corner, with the sign-off's parasitics of that corner and the mode's constraints without their input drivers
   * - ``ess_top_MODE_ss.lib``, ``_tt``, ``_ff``
     - the same in the bypass, shift and capture modes, one session a mode and corner
   * - ``ess_top.v``
     - the routed netlist
   * - ``ess_top_ss.spef``, ``_tt``, ``_ff``
     - the top sign-off's extraction of the final layout; ASAP7 has one set of RC rules, so the three files are equal
   * - ``ess_top_shaped.sdc``, ``_bypass``, ``_shift``, ``_capture``
     - the constraints of each mode, read on the final database with the sign-off's SS parasitics, one session a mode, and written out with each budget's reference pin resolved
   * - ``ess_top.pins``
     - the pin order (section Pins)
   * - ``ess_top.upf``
     - the power intent (section Domains and the UPF), which holds the lanes' domain
   * - ``ess_lane.*``
     - the same for the lane from the flow's extraction, in the shaped, shift and capture modes, without a UPF of its own

Time each mode with the Liberty views of that mode. The shaped views hold
the scan inputs at 0, as the functional modes do, so their ``scan_in`` pins
have no arc, and only the shift and capture views time a scan chain into the
block.

=======  ============================  ====================================
Mode     ``ess_top``                   ``ess_lane``
=======  ============================  ====================================
shaped   ``ess_top_ss.lib`` (and TT,   ``ess_lane_ss.lib`` (and TT, FF),
         FF)                           from which the top is built
bypass   ``ess_top_bypass_ss.lib``     none: the lanes are off
shift    ``ess_top_shift_ss.lib``      ``ess_lane_shift_ss.lib``
capture  ``ess_top_capture_ss.lib``    ``ess_lane_capture_ss.lib``
=======  ============================  ====================================

The top's test-mode views are written with the lane's views of the same mode,
so their arcs through a lane (the lane resets follow ``rst_n`` in test mode)
are those of that mode. ``scan_en`` and ``test_mode`` carry no arc in any
view, since each mode holds them constant. The clock tree path of ``tck`` is
that of the TAP's tree in every view, the test modes' included (330 to
337 ps at SS with a 20 ps clock slew), so take the test modes' insertion
from the table in section Insertion delay and balancing.

The top's own sign-off reads the lane's shaped views in every mode, because
its configuration takes one Liberty view a corner for a hardened block. It
therefore times no path into a lane's scan inputs in the shift and capture
modes. ``make flat-timing``, which times the lanes from their netlists,
checks those paths.

The SRAM macros (fakeram7_64x256, fakeram_256x64 and fakeregfile_64x64) ship
LEF and Liberty only, so they are empty cells in both streams. Your stream
must take their layouts from wherever your macros come from.

Estimates
~~~~~~~~~

The SRAM macros have a typical timing view only, which every corner times
with a 10% derate. Every figure on a path into or out of a macro (the lanes'
tables, the sign buffer) is therefore an estimate, and so are the Liberty
views where such a path sets an arc. The macros' power comes from the same
views. The power and IR checks charge each macro its model's figure at SS,
with 1 mW added to each 64x256 so that none draws less than the
specification's estimate (Heaven-ESS specification, section Power grid and IR
drop).

The top is built and signed off with each lane as its abstract and its timing
views. The top's placement, routing and DRC see the lane's abstract, its IR
run sees the lane's M6 supply pins and power, and its timing, the top's
Liberty views included, sees the lane's timing views. These figures are
estimates for the lanes' part. ``make flat-timing`` times the top with the
four lanes' netlists and parasitics, for the paths inside and between the
levels.

Open
----

* The top's global route ends 2 tracks over capacity (M2 1 below the middle
  sign-buffer macro, M6 1 at the west macro's east edge). Over the west macro
  every M6 track carries the spine's through traffic. The detailed route of
  the same database ends with no marker, and the sign-off's routing and DRC
  checks pass.
* The top's setup margin at SS is 3.5 ps, on ``west_valid`` into its port
  register (release 1.1: 0.7 ps on ``west_frame``).
* The top's own sign-off reads the lane's shaped Liberty view in every mode,
  so the paths into a lane's scan inputs are checked by the flat run alone
  (section Views).
* The placer may put a north or south pin on M7, but the abstract is cut
  open on M4 to M6 only, so such a pin would stay covered. In the final
  layout every north and south pin is on M5.
* ``scan_en`` has no timing budget, and the block gives no figure for the
  time it takes to settle.
