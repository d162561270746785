Simulations on the netlists
===========================

Two four-state runs check the netlists of both levels with the kit's cell
models and the macro models of ``rtl/models``, without timing.
``make sim-scan-netlist`` shifts a random pattern through the lane's 8 chains
(the lane netlist alone) and through the top's 16 chains (the top netlist with
four lane netlists). It measures each chain's length, holds it to
``tests/cases/scan_lengths.txt`` and to the range of 1,878 to 1,905 that the
Heaven-ESS specification gives (section Scan), and fails on any mismatch, any
unknown bit after a chain's first known bit, and any chain that gives no known
bit. ``make scan-lengths`` writes the list from the RTL scan runs, which check
it as well.

``make sim-power-netlist`` runs the power sequence on the top netlist with
the lane netlist in all four places:

#. power-up, table load through the register port on a 2 ns ``cfg_clk``,
   shaped mode and 8 frames of ``shaped_random``, compared with the reference
   model's east beats;
#. bypass mode, power-down (isolate, lane reset, clocks off, supply off), the
   registers read with the lanes off and 60 beats of ``bypass_random``;
#. a core reset with the lanes off;
#. power-up, memory BIST on all 67 macros (every done bit 1, every fail bit
   0), table reload, shaped mode and ``shaped_extreme``;
#. a core reset with the lanes on in bypass, then a power-up asked for while
   ``pwr_vdds_good`` is still high.

A regulator model raises ``pwr_vdds_good`` 120 ns after ``pwr_vdds_en`` and
drops it 150 ns after. From the fall of ``pwr_vdds_en`` until
``pwr_vdds_good`` rises again the lanes are off: their outputs are forced to
X, their macros lose every word, and X is shifted through every lane chain on
a clock of the bench, so that every flop and latch loses its state. Every
``clk_core`` and ``cfg_clk`` cycle the east port, ``pwr_vdds_en`` and the
register port must be known, and no lane may see a clock edge or a released
reset while it is off. The sequencer's states are polled through POWER and
must come in order, and the lane ports must show at least 16 clocked cycles in
reset before release and after the reset of a power-down.

Running them
------------

The netlists are ``NETLIST_TOP`` and ``NETLIST_LANE``, by default
``$(BUILD)/ess_top/final.v`` and ``$(BUILD)/ess_lane/final.v``. A run with a
missing netlist fails at once and never starts the flow. Until the routed
netlists exist, you run on the synthesized ones::

    make sim-scan-netlist NETLIST_TOP=build/ess_top/synth.v NETLIST_LANE=build/ess_lane/synth.v
    make sims-netlist NETLIST_TOP=build/ess_top/synth.v NETLIST_LANE=build/ess_lane/synth.v

``make sims-netlist`` runs both targets and their bad inputs. The cell models
are copies made under ``build/``: LVT and SLVT copies of the kit's RVT models,
empty models for taps, fillers and decaps, and flop and latch outputs that
take 10 ps, so that clock-tree buffers of different depth cannot race the data
in a zero-delay run. Without that delay the scan run on the clock-tree netlist
below passed as well.

The lane's loss of state is modelled by the scan chains because a state hook
in every flop model, tried first, made the run 35 times slower (128 s of wall
time for each simulated microsecond, against 3.4 s).

Results
-------

The RTL is that of commit 11641e3. The synthesized netlists were made in
``build/sims`` (31,427 lane and 15,492 top instances). The routed lane is the
lane flow's ``final.v`` in the same folder (100,862 instances with taps,
fillers and decaps of all three thresholds). The top after its clock tree was
written from the globally routed database of the top's clock-tree trial, with
CTS buffers, hold buffers and taps. The simulator ran on 2 threads.

==============================  ===================  ==================  ==================  ====================
Netlists                        sim-scan-netlist     scan, bad input     sim-power-netlist   power, bad input
==============================  ===================  ==================  ==================  ====================
synthesized lane and top        PASS, 1.3 s + 4.5 s  caught, 7.6 s       PASS, 58.1 s        caught, 50.1 s
routed lane, top after CTS      PASS, 1.6 s + 5.2 s  caught, 5.4 s       PASS, 35.8 s        caught, 39.5 s
final lane and final top        PASS, 0.8 s + 2.1 s  caught, 2.1 s       PASS, 17.3 s        caught, 22.3 s
==============================  ===================  ==================  ==================  ====================

The last row is ``make sims-netlist`` on the final netlists that the flow
wrote at commit 8e71ad6 (``final.v`` of each level: the lane's 101,963
instances and the top's 131,516, fill, taps and decaps included), with the
simulator on one thread. On these netlists the power run's bad input was at
first not caught: timing repair had swapped the two inputs of the clamp gate,
so the fault tied the lane's data bit, not the clamp's enable, to 1. The
fault now goes on the input whose net has the most pins, the enable, and is
caught (4 errors). The machine was shared with other runs, so the wall
times vary by half. A
power run cut off by ``SIM_POWER_LIMIT=5`` fails like any other.

The power run simulates 31.3 us (46,190 ``clk_core`` cycles, 43,900 lane
clock edges). Each power-down left all 32 lane chains full of X and all 64
lane macros unknown, and each power-up released the lane reset after 16
clocked cycles. Both traffic bursts matched the reference model exactly (40
and 60 valid east beats), the bypass burst with the lanes off matched (46
valid beats), BIST passed on all 67 macros, and STATUS, DROPS, BOUND_ERR and
PARITY_ERR stayed 0.

Chain lengths, the same on the RTL and on every netlist above:

=====  ======  ======  ======  ======  ======  ======  ======  ======
Top    0       1       2       3       4       5       6       7
=====  ======  ======  ======  ======  ======  ======  ======  ======
flops  1,887   1,894   1,897   1,888   1,882   1,878   1,889   1,888
=====  ======  ======  ======  ======  ======  ======  ======  ======

=====  ======  ======  ======  ======  ======  ======  ======  ======
Top    8       9       10      11      12      13      14      15
=====  ======  ======  ======  ======  ======  ======  ======  ======
flops  1,905   1,901   1,888   1,882   1,880   1,886   1,890   1,880
=====  ======  ======  ======  ======  ======  ======  ======  ======

=====  ====  ====  ====  ====  ====  ====  ====  ====
Lane   0     1     2     3     4     5     6     7
=====  ====  ====  ====  ====  ====  ====  ====  ====
flops  810   808   807   807   806   806   804   803
=====  ====  ====  ====  ====  ====  ====  ====  ====

The top's chains hold 30,215 flops, the lane's 6,451.

Bad inputs
----------

``make sim-scan-netlist-test`` ties the data input of the top netlist's first
lockup latch to 0 in a copy under ``build/``. On the synthesized top this cut
chain 1, which then measured 1,632 and failed with 1,093 errors::

    scan: ERROR chain 1 length 1632, listed 1894
    scan: ERROR chain 1 length 1632 outside 1878 to 1905
    scan: FAIL (1093 errors)

``make sim-power-netlist-test`` ties the enable of the isolation clamp on
lane 0's BIST done bit 0 to 1. With the lanes off the X of that bit reaches
the register port::

    power-netlist: ERROR lanes off: BIST_LANE0: 0x0c reads 0x0000000X, expected 0x00000000 (mask 0xffffffff)
    power-netlist: FAIL (4 errors)

Not checked
-----------

- Timing. The runs are zero-delay and read no SDF, so they say nothing of
  setup, hold or glitches.
- The order of isolation and lane reset inside the power-down, which the
  ports do not show. The run shows only that an unpowered lane never reaches
  the ports or the registers.
- The TAP, scan capture, ``cfg_rst_n``, mode changes in mid-traffic and
  framing errors, which the testbench covers on the RTL.
- Count-table rows of budgets 7 to 15, which the table load leaves out.
