Power of each mode
==================

The block draws its power in three modes: shaped traffic with the lanes on,
bypass with VDD_S removed, and scan shift on ``tck``. The sign-off's power
check measures the shaped mode alone, at SS on the bench's steady window.
``make power-modes`` measures all three on the final netlists with the
project's own power sessions, checks its shaped figure against the
sign-off's, and gives each mode again with the macros at the specification's
estimates. This record is its first run, ``make
BUILD=/var/cache/heaven-ess/hp/build THREADS=8 power-modes`` with the flow of
commit 477f2f5, on the layouts of commit 2b551a0 in that build folder. It
reads sign-off runs at SS with the corrected limits (commit b521891) on the
same layouts, the lane's whole sign-off and the top's power and IR checks,
copied into the folder's ``signoff/``.

Results
-------

Power at SS (0.63 V, 100 C) in mW. ``ess_lane`` is one lane, ``ess_top`` the
top's own cells and macros without the lanes, and the block the top with its
four lanes.

=======  ======  ======================  ========  =======  =======  ====================================
Mode     Corner  Macros                  ess_lane  ess_top  Block    Run
=======  ======  ======================  ========  =======  =======  ====================================
shaped   SS      model + ``macro_mw``    98.5      57.5     451.4    sign-off power checks of both levels
shaped   SS      estimates               88.0      40.4     392.2    the same, each macro at its estimate
bypass   SS      model + ``macro_mw``    off       54.9     54.9     ``make power-modes``
bypass   SS      estimates               off       38.2     38.2     ``make power-modes``
shift    SS      model + ``macro_mw``,   10.3      5.0      46.2     ``make power-modes``
                 at ``tck``
shift    SS      estimates, at ``tck``   7.6       3.5      34.1     ``make power-modes``
=======  ======  ======================  ========  =======  =======  ====================================

"Model + ``macro_mw``" is what the sign-off charges: each macro at its kit
model's power, which is 1.345 pJ a clock edge and its data pins, plus its
``macro_mw`` entry (1 mW on each 64x256, none on the 256x64 and 64x64).
"Estimates" replaces each macro's model power and entry by the
specification's figure (5 mW a 64x256, 3 mW a 256x64, 2.5 mW a 64x64). Of a
lane's 98.5 mW in the shaped mode, the 16 macros draw 74.5 mW, and of the
top's 57.5 mW the three sign-buffer macros draw 24.6 mW.

In bypass the lanes are off, and the top draws nearly its shaped power. The
spine still moves one 576-bit word a cycle from the west port to the east
port, and the sign buffer's macros stay on ``clk_core``, where the model
charges every edge whether the macro is read or not (24.2 mW). In shift every
macro and register runs on ``tck`` at 10 ns, 0.068 of ``clk_core``'s rate, so
the model's clock power falls with it, and the 1 mW ``macro_mw`` of a 64x256
and each estimate are scaled by the same ratio.

The sessions split each figure as follows (mW, macros at their model, before
``macro_mw``):

================  =====  ======  ======
Level and mode    Cells  Macros  Total
================  =====  ======  ======
lane, shaped      24.3   66.6    90.9
lane, shift       3.3    6.5     9.8
top, shaped       33.8   24.6    58.4
top, bypass       30.7   24.2    54.9
top, shift        3.0    2.0     5.0
================  =====  ======  ======

Release run
-----------

``make power-modes`` in ``make signoff`` from a clean clone of commit 17376ed,
on the top with the grid over the sign buffer (the lane is unchanged), in mW
at SS:

=======  ======================  ========  =======  =======
Mode     Macros                  ess_lane  ess_top  Block
=======  ======================  ========  =======  =======
shaped   model + ``macro_mw``    98.5      57.8     451.7
shaped   estimates               88.0      40.7     392.5
bypass   model + ``macro_mw``    off       55.4     55.4
bypass   estimates               off       38.7     38.7
shift    model + ``macro_mw``    10.3      5.1      46.2
shift    estimates               7.6       3.5      34.1
=======  ======================  ========  =======  =======

The project's own shaped run read 98.9 and 58.8 mW against the sign-off's
98.5 and 57.8 mW, within the 2% check.

Method
------

Each mode's workload runs on the top's final netlist with the lane's final
netlist in all four places, four-state and without delays, and a dump module
writes the nets of the top (and of the lanes where they are on) over the
mode's window.

==========  =========================================================  ===============================
Mode        Workload                                                   Window
==========  =========================================================  ===============================
shaped      the testbench's workload test, random-index traffic        26,916 to 28,246 ns, the
            after the table load                                       sign-off's (1,964 cycles)
bypass      ``flow/power_modes_bypass.sv``: reset, lanes left off,     beats 5 to 4,425, 3.0 us
            then one beat a cycle with random data and a frame
            start every fifth beat; every beat must leave east five
            cycles later, and ``pwr_vdds_en`` must stay low
shift       the netlist scan bench (``tests/sim/scan_tb.sv``), random  ``tck`` cycles 1,920 to 2,320,
            bits into all 16 chains at 10 ns, chain lengths checked    4.0 us
==========  =========================================================  ===============================

The shift window starts after the longest chain (1,905 flops), once every
chain holds the bench's bits rather than the X of power-up. In bypass the
lanes are simulated but never reset, with their clocks stopped by the top's
gates, and only the top is dumped.

``flow/power_modes.py activity`` turns each window into an activity file for
every pin of each level, with the pin maps and the dump reader of ``make
ir-peak``. The power sessions are those of ``make ir-peak``
(``flow/ir_peak.tcl``): the router reads each level's final netlist, its SS
parasitics, the slow cells, the macros' typical views and, at the top, the
lane's SS view, and the level's constraints in the mode's own setting
(shaped, bypass or shift). A clock pin takes its activity from the mode's
clock, so the macros see 677.9 ps in the shaped and bypass modes and 10 ns in
shift. The top's figure leaves out the lane boxes. Each session also gives
each macro type's power and the mean toggle rate of its clock pins, and
``flow/power_modes.py table`` scales ``macro_mw`` and the estimates by that
rate over the shaped mode's.

The shaped rows are the sign-off's. The lane's figure is the power check of
its whole sign-off at SS (SIGNOFF PASS), and the top's check counts each lane
at that run's 98.48 mW, so the top's own power is its 451.36 mW less four
lanes, 57.45 mW. The table finds what the top counted for its lanes from its
macro power less its own macros, and takes either four lane runs or none (a
top run that finds no lane run counts its lanes at nothing); anything else
fails the run.

Check of the method
-------------------

The sessions' own shaped figures must lie within 2% of the sign-off's, or
the run fails, since the bypass and shift figures come from the same
sessions. They do::

  power-modes: shaped, ess_lane: 98.90 mW in this run, 98.48 mW at the sign-off (+0.43%)
  power-modes: shaped, ess_top without lanes: 58.44 mW in this run, 57.45 mW at the sign-off (+1.72%)

Per instance, the top's difference lies in the buffers (+0.66 mW of
0.99 mW) and other driving cells, that is in switching power. The sessions
read the flow's SS parasitics, whose capacitance stands 7.8% above the
sign-off's own extraction (run record Hand-off views), while the macros
agree to 0.03 mW. The lane's share is smaller because its macros, which
match, make up three quarters of it.

``make power-modes-test`` (in CI) feeds the table a sign-off report whose
power ran at TT, and lane results whose shaped figure lies 4.6% above the
sign-off's. Both must fail, on those reasons.

What the figures leave out
--------------------------

* Glitches, in every mode: the workloads run without delays, as the
  sign-off's does.
* In bypass, the lanes' leakage. With VDD_S removed it is taken as nothing.
  A lane leaks 2.6 mW at SS with VDD_S up (its sign-off), so four lanes left
  powered in bypass would add about 10.5 mW and their clock-tree stubs.
* In bypass and shift, anything that the benches do not drive: register
  accesses and the TAP are idle, and the shift bench holds the functional
  inputs at 0. Capture cycles between shifts are not counted.
* The macros' power is an estimate in every row: the kit's model is a typical
  view with a fixed energy a clock edge, at every corner.
* One seed and one window per mode. The bypass traffic is the heaviest there
  is, every cycle valid with random data; real bypass traffic with idle
  cycles draws less.
* TT and FF, and the IR drop of the other modes, are not measured.

Run time
--------

About 8 minutes on three cores: the three simulations 93, 22 and 92 s, the
activity of the three dumps about 3 minutes, and the five power sessions 25 s.

Bypass power by group, release 1.2
----------------------------------

``make power-groups`` splits the top's power in bypass and in the shaped
mode into the groups below, from an existing ``make power-modes`` run. This
record is ``make BUILD=<folder> THREADS=4 power-groups`` on the release
run build of commit b5ccf38: the folder links
the release run's ``ess_top``, ``ess_lane``, ``signoff`` and the files of its
``power_modes``, whose activity lists are rewritten to the folder because the
run named its own clone's paths. The session is the power session of ``make
power-modes`` with the same inputs (``flow/ir_peak.tcl``, task ``groups``),
and it writes the power of every instance and the pins of every net, which
``flow/power_groups.py`` sums by group. Power at SS in mW, the macros at their
model and without ``macro_mw``, lanes left out:

==  =================================  ======  ========  =========  =======  ======  =====
#   Group                              Cells   Internal  Switching  Leakage  Total   Share
==  =================================  ======  ========  =========  =======  ======  =====
1   sign macros, clock pins            3       23.803    0.000      0.000    23.803  42.7%
2   sign macros, data pins             44      0.000     0.000      0.387    0.387   0.7%
3   sign buffer registers and logic    482     0.152     0.325      0.004    0.481   0.9%
4   sign BIST controller               437     0.072     0.000      0.004    0.076   0.1%
5   realignment and spine              3,370   1.367     0.000      0.014    1.380   2.5%
6   east port and mode mux             5,738   3.742     2.709      0.036    6.487   11.6%
7   trunk stages 1 and 2               6,413   4.284     4.395      0.127    8.806   15.8%
8   distributor control                125     0.046     0.007      0.001    0.055   0.1%
9   west port                          6,444   3.178     2.532      0.043    5.753   10.3%
10  control                            3,559   0.581     0.000      0.096    0.677   1.2%
11  clock tree                         416     1.204     2.449      0.011    3.664   6.6%
12  nets into the lanes                5,289   1.117     2.823      0.227    4.167   7.5%
13  other                              341     0.000     0.000      0.000    0.000   0.0%
\   sum                                32,658  39.546    15.241     0.949    55.735
==  =================================  ======  ========  =========  =======  ======  =====

The groups must add up to the session's own total and to the figure of the
``power-modes`` run within 0.1%, or the run fails. They do::

  power-groups: bypass: the groups add up to 55.7354 mW, this session's total gives 55.7354 mW (+0.0000%)
  power-groups: bypass: the groups add up to 55.7354 mW, .../power_modes/power_top_bypass.txt gives 55.7354 mW (+0.0000%)
  power-groups: shaped: the groups add up to 59.1960 mW, this session's total gives 59.1960 mW (-0.0000%)
  power-groups: shaped: the groups add up to 59.1960 mW, .../power_modes/power_top_shaped.txt gives 59.1960 mW (-0.0000%)

The same groups in both modes, in mW:

==  =================================  ======  ======
#   Group                              Bypass  Shaped
==  =================================  ======  ======
1   sign macros, clock pins            23.803  23.803
2   sign macros, data pins             0.387   0.831
3   sign buffer registers and logic    0.481   0.481
4   sign BIST controller               0.076   0.083
5   realignment and spine              1.380   3.086
6   east port and mode mux             6.487   5.977
7   trunk stages 1 and 2               8.806   8.816
8   distributor control                0.055   0.072
9   west port                          5.753   5.753
10  control                            0.677   0.696
11  clock tree                         3.664   3.666
12  nets into the lanes                4.167   5.932
13  other                              0.000   0.000
\   sum                                55.735  59.196
==  =================================  ======  ======

In bypass the three sign-buffer macros draw 43% of the top on their clock
pins alone, although the bench never reads or writes them. The spine itself,
west port, trunk stages and east port, draws 21.0 mW. The nets into the lanes
draw 4.2 mW although the lanes are off: 4.0 mW of it are the 1,991 buffers
and inverters that carry trunk stage 2's data to the 1,536 ``idx_data`` pins,
which have no clamp and follow the spine's data every cycle. The realignment
registers do not toggle in bypass, and their 1.4 mW is internal power at
their own clock pins. The clock tree's 3.664 mW matches the report's clock
class.

Grouping
~~~~~~~~

Only the registers, the macros and a few named cells keep their hierarchy in
the final netlist, and every gate and repair buffer is named flat. An
instance is grouped as follows, first rule first:

* A macro is split into its clock part (group 1) and the rest (group 2).
* Tie cells go to group 13.
* A hierarchical name gives the group of its block. The distributor's
  ``data_q`` registers are trunk stage 1 (group 7), and its other registers
  group 8. Cells named ``clkbuf``, ``clkdly``, ``clkbal`` and ``clkload``, the
  clock muxes and the lanes' clock gates are the clock tree, and the
  ``g_lane_clamp`` cells group 12.
* Any other cell that lies both on a path back from a clock pin and on a path
  on from a port that feeds a clock pin is the clock tree.
* A logic gate goes to the group that most of the pins it reaches through
  gates and buffers belong to: register pins count for the register's group,
  macro pins for the block that holds the macro, and lane pins and clamps for
  group 12. A gate that reaches none of these takes its drivers' group.
* A buffer or inverter whose chain of buffers ends mostly at lane pins or
  clamps goes to group 12. Otherwise it takes the group of the register,
  macro or gate that drives its chain. A chain driven by a port or a lane
  output takes the group of its loads.
* What is left, such as a buffer on an undriven net, goes to group 13.

The macros' split is made in the session. After the report of every
instance, every data input of the three macros is held at no activity
(``set_power_activity``) and the macros are reported again, which leaves
their internal power to the two clock pins. Group 1 is that figure, and
group 2 the rest of the macros' power, with the leakage and the read data's
switching, plus the buffers on the read data. The held report gives each
macro exactly the internal power of the full one (7.934 mW in bypass), so
the data pins are charged nothing. The model gives 0.013 pJ a data-pin
transition, and the 426 data inputs toggle 1.59e11 times a second in bypass
(the write data follows the spine while the write enable stays low), which the
model would charge at 2.1 mW for the three macros. Neither these sessions nor
the sign-off's power check (its instance report gives each macro the same
7.934 mW of internal power in the shaped mode) count it, so every figure
here leaves it out.

``make power-groups-test`` runs ``flow/power_groups.py`` on a small top of
25 instances in ``tests/cases/power_groups``, which must give every group of
``expected.csv``, and on the same top with one register's power taken out,
0.19% short of the session's total, which must fail.

Not covered: the shift mode, the lanes' own power, and any check of the
tracing beyond the small top and the sums. A gate whose loads split between
groups is counted whole in the larger one.

The run took 18 s: each session 2 s, and the grouping about 7 s a mode.

Release 1.3
-----------

Release 1.3 gates the clocks of the sign buffer and the four realignment
groups outside shaped mode, and holds the sign macros' write data and the
lanes' index lines at 0 (Heaven-ESS specification, section Clock gating of
the shaped path). ``make power-modes`` and ``make power-groups`` ran on its
final layout (commit a91b467) with the code of commit 0c882ae, which gives
the sessions the sign-off's own extraction at SS (``parasitics/SS.spef`` of
each level's sign-off) in place of the flow's parasitics. With the flow's
parasitics, whose capacitance stands 8.3% above the sign-off's on this top
(``make spef-compare``), the top's own shaped figure read 66.02 mW against the
sign-off's 64.71 mW (+2.02%) and the run failed its check. Now::

  power-modes: shaped, ess_lane: 98.59 mW in this run, 98.48 mW at the sign-off (+0.12%)
  power-modes: shaped, ess_top without lanes: 64.80 mW in this run, 64.71 mW at the sign-off (+0.15%)

=======  ======================  ========  =======  =======  ====================================
Mode     Macros                  ess_lane  ess_top  Block    Run
=======  ======================  ========  =======  =======  ====================================
shaped   model + ``macro_mw``    98.5      64.7     458.6    sign-off power checks of both levels
shaped   estimates               88.0      47.5     399.3    the same, each macro at its estimate
bypass   model + ``macro_mw``    off       26.8     26.8     ``make power-modes``
bypass   estimates               off       26.4     26.4     ``make power-modes``
shift    model + ``macro_mw``,   10.2      5.8      46.7     ``make power-modes``
         at ``tck``
shift    estimates, at ``tck``   7.6       4.3      34.6     ``make power-modes``
=======  ======================  ========  =======  =======  ====================================

Bypass by group, before and after, in mW at SS, the macros at their model,
lanes left out. "Before" is release 1.2's table above (flow parasitics);
"after" is this run (the sign-off's extraction). The after run with the flow's
parasitics read 27.77 mW in all, so the change of extraction accounts for
0.95 mW of the difference and the design for the rest.

==  =================================  ======  ======  =====  ======  ======
#   Group                              Before  Cells   After  Cells   Shaped
==  =================================  ======  ======  =====  ======  ======
1   sign macros, clock pins            23.803  3       0.000  3       23.803
2   sign macros, data pins             0.387   44      0.417  212     1.315
3   sign buffer registers and logic    0.481   482     0.011  535     0.481
4   sign BIST controller               0.076   437     0.079  443     0.086
5   realignment and spine              1.380   3,370   0.016  3,430   3.173
6   east port and mode mux             6.487   5,738   8.112  6,450   7.406
7   trunk stages 1 and 2               8.806   6,413   6.633  5,846   6.638
8   distributor control                0.055   125     0.054  125     0.070
9   west port                          5.753   6,444   7.174  5,993   7.174
10  control                            0.677   3,559   0.660  3,464   0.676
11  clock tree                         3.664   416     2.711  395     3.651
12  nets into the lanes                4.167   5,289   0.952  5,561   10.328
13  other                              0.000   341     0.000  344     0.000
\   sum                                55.735  32,658  26.821 32,798  64.802
==  =================================  ======  ======  =====  ======  ======

The groups add up to each session's total and to the ``power-modes`` figure
within 0.0001%. The gates remove what the plan aimed at: the sign macros'
clock pins (23.8 mW), the realignment registers' clocks (1.4 mW), the sign
buffer's registers (0.5 mW) and the nets into the lanes, whose 0.95 mW left is
leakage of the index lines' buffers and AND gates. The clock tree loses the
gated branches' leaves (0.95 mW). The spine's own groups, west port, trunk
stages and east port, draw 21.9 mW against 21.0 mW before: their nets are
18% longer in the new placement (``runs/ess_top_release13.rst``, section
Placement and power), which also moves cells between the trunk and the port
groups. In the shaped mode the nets into the lanes draw 10.3 mW against
5.9 mW in release 1.2 (10.5 mW with the flow's parasitics, against release
1.2's 5.9 mW read the same way), which is most of the shaped miss of
``signoff/pending`` (ess_top_shaped_power).
