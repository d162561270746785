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
