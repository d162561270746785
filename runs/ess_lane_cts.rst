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

Open items
----------

* The lane's test-mode reset select must be a kit cell, as at the top, so that
  case analysis cuts ``lane_rst_n`` from the reset tree in the shaped mode.
* Hold in the shift mode (scan inputs into the index register, -58.5 ps) and
  the capture mode is unrepaired. Repairing it in each mode's own session put
  the buffers behind the scan muxes, on the functional paths, and took shaped
  setup to -118 ps. The buffers belong on the scan inputs ahead of the muxes.
* The tables are late, and the three engines whose tables lie 34 to 40 um from
  the nearest leaf are the latest. Their buffers want placing nearer the leaf.
* The clock-pin slew was not checked at the typical corner, and the shift and
  capture readings keep the shaped mode's false path to ``scan_out``.
* The global-route stage needs hold repair at both corners after its setup
  repair.
