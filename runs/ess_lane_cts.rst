Lane clock tree
===============

``make cts-lane`` reads the placed lane with the slow (SS) and fast (FF)
libraries, builds the ``clk_core`` tree over the registers, clocks each table
from the tree, then reads the constraints again so that the port budgets count
from the mean register arrival. It repairs setup at SS and hold at both
corners in the shaped mode, legalizes, and writes ``cts.odb``. The global
route now starts from ``cts.odb``. The top reads the lane's views from
placement until it has a clock tree of its own. The tables have a typical view
only, which both corners read with the 10% derate of the constraints.

Settings
--------

=========================  ==================  ==============================================
Setting                    Value               Reason
=========================  ==================  ==============================================
Skew bound                 30 ps               keeps port registers within 30 ps of the mean
Slew aim at registers      80 ps at SS         typical-corner limit of 60 ps
Buffers                    BUFx4, x8, x12 LVT  short insertion, root BUFx16f
Sink clusters              24 sinks, 20 um     a cluster stays inside one engine channel
Clock wire estimate        M5 (19 ohm/um)      platform's 51 ohm/um clock estimate is high
Clock trunk layers         M4 to M6
Tables                     own BUFx4 under     tables join the register tree, not a
                           the nearest leaf's  tree of their own
                           parent net
Hold margin                5 ps                tables' 50 ps hold is in their Liberty
=========================  ==================  ==============================================

The tables' clock pins are taken off the clock net before the tree is built,
and each is then driven by a buffer of its own from the net above its nearest
leaf buffer. Hanging a table on that net without a buffer slowed every leaf
below it by up to 200 ps, because the table's wire loads the whole net.

Results
-------

Figures are after repair, shaped mode, derates included (early and late
readings averaged for the means).

===================================  ==================  ==================
Figure                               SS                  FF
===================================  ==================  ==================
Tree alone (tree builder)            243.6 to 264.7 ps   --
Register arrival, mean               256.0 ps            160.7 ps
Arrival, earliest to latest          218.5 to 330.5 ps   133.8 to 214.1 ps
Tables, mean arrival                 271.6 to 309.4 ps   159.6 to 200.6 ps
Skew (report_clock_skew, setup)      107.4 ps            84.2 ps
Setup WNS / TNS, shaped              -18.4 / -538.7 ps   +71.1 / 0 ps
Hold WNS, shaped                     +13.3 ps            +12.3 ps
Hold WNS, shift (not repaired)       -58.5 ps            -34.4 ps
Hold WNS, capture (not repaired)     -6.7 ps             -7.5 ps
===================================  ==================  ==================

The tree has 321 buffers, four levels and a register slew of at most 54.7 ps.
Its own skew is 21.1 ps. The reported skew is set by the tables, which are
clocked 15 to 50 ps after the register mean at SS, and by the 5% derates.

The worst setup path is the recovery of the engines' resets from
``lane_rst_n``. The netlist reaches the reset pins through an OA222 gate from
the port as well as from the synchronizer, and the shaped mode's case analysis
on ``test_mode`` does not cut that gate, so the port's 400 ps budget is timed
into every engine's reset tree. The next paths run from ``idx_valid`` into the
index register's enables (-8 ps).

The global route that follows (now with the tree) overflows 3 tracks and
reads -44.7 ps before and -53.4 ps after its setup repair, which times the
shaped mode at SS only and takes out hold buffers.

Test-mode hold and the global route
-----------------------------------

The reset synchronizer's test-mode select is now a kit cell, so case
analysis on ``test_mode`` cuts ``lane_rst_n`` from the reset tree in the
shaped mode. The port's recovery path into the synchronizer keeps 120 ps, and
the worst path after the tree is a table read into ``u_reader.parity_err``
(-24.4 ps), which setup repair mends. The shaped mode then ends at +6.5 ps on
``idx_valid`` into the index register's enables.

The shift mode missed hold from ``scan_in`` into the first flop of each chain
(-57.2 ps at SS), and the capture mode from the data ports into their
registers (379 ends, -11.0 ps at FF), because the test budgets give the ports
no minimum delay. After the shaped mode's repair, ``cts-lane`` now pads each
such end with an HB delay cell (``scan_hold*``, dont_touch). The pad goes on
the input pin nearest the end that the shaped mode's case analysis cuts,
which is the scan mux's scan data pin (``_5488_/C1`` for ``index[144]``). A
port's capture path has no such pin, so it is padded on the pin of its path
with the most shaped setup slack, and only where that slack is at least 10 ps
more than the pad. Three rounds placed 397 pads and refused none.

The global route now reads both corners, repairs hold at both after its setup
repair, and reports every mode.

=================  =======  ==================  ==================
Stage              Mode     SS setup / hold     FF setup / hold
=================  =======  ==================  ==================
Tree, unrepaired   shaped   -24.4 / -61.1 ps    +92.6 / -27.0 ps
Tree, before pads  shaped   +6.5 / +10.1 ps     +91.9 / +9.0 ps
Tree, before pads  shift    +4761 / -57.2 ps    +4864 / -32.6 ps
Tree, before pads  capture  +4761 / -9.9 ps     +4864 / -11.0 ps
Tree, padded       shaped   +6.5 / +29.5 ps     +91.8 / +16.8 ps
Tree, padded       shift    +4761 / +34.9 ps    +4864 / +9.8 ps
Tree, padded       capture  +4761 / +9.5 ps     +4864 / +5.2 ps
Global route, old  shaped   +2.3 / +8.3 ps      not timed
Global route       shaped   +9.9 / +24.7 ps     +99.3 / +17.7 ps
Global route       shift    +4759 / +17.7 ps    +4865 / +7.5 ps
Global route       capture  +4759 / +4.7 ps     +4865 / -0.2 ps
=================  =======  ==================  ==================

Shaped TNS is 0 after each repair. The global route overflows 5 tracks
(10 before) and reads -17.2 ps at SS before its repair. One capture end
(``idx_data[364]`` into ``index[364]``, FF) misses by 0.2 ps after the global
route, because that stage pads no test-mode ends.

Open items
----------

* The global-route stage should pad test-mode hold misses as the tree stage
  does (one capture end at -0.2 ps), or the capture budgets should give the
  data ports a minimum input delay (the shaped mode's 20 ps would remove
  nearly all 379 capture pads).
* The tables are late, and the three engines whose tables lie 34 to 40 um from
  the nearest leaf are the latest. Their buffers want placing nearer the leaf.
* The clock-pin slew was not checked at the typical corner, and the shift and
  capture readings keep the shaped mode's false path to ``scan_out``.
* The removal check of ``lane_rst_n`` into the synchronizer in the test
  modes was padded with the rest and was not read separately.
