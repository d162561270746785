Lane power grid
===============

The lane's grid has the kit's rails on M1 and M2, vertical straps in pairs
(VSS, VDD) on M5 and horizontal pairs on M6, whose shapes are the lane's
supply pins. The specification allows a static drop of 0.5% inside the lane,
counted from those M6 pins, at the workload's power. The grid of the first
placement missed it by almost a factor of two, and its abstract gave the top
a false drop as well.

Method
------

``make ir-lane`` reads the placed lane, estimates each cell's power at the
slow corner from an input activity of 0.2 with ideal clocks, gives each table
macro the specification's figure (5 mW for a count table, 3 mW for a
subsequence table), and solves VDD and VSS fed at the M6 pins. The supply is
the slow corner's 0.63 V, so the figures are about a fifth higher than at the
typical corner's 0.7 V. The check fails above 0.5% or when a net has no solved
node. ``make ir-lane-test`` rebuilds the first grid
(``tests/cases/lane_grid_sparse.tcl``) on the same placement and must fail.

=========================  ==========================================
Load                       Power
=========================  ==========================================
Cells (38,834)             20 mW
Count tables, 8            40 mW
Subsequence tables, 8      24 mW
Total                      84 mW
=========================  ==========================================

Cause
-----

The worst drop sat in the channels right beside the table pins. The buffers
that drive the tables' read data cluster there at up to 16 uW/um2, sixteen
times the lane's average. The rows start at the macro halo, and with straps
every 5.4 um the first M5 strap could be up to 5 um into the row, so those
cells were fed over a rail end from one side only. Denser M5 everywhere cures
both, but the row ends alone decide most of it: M5 at 1.62 um without any
strap at the row ends still read 0.59%.

Fix
---

The M5 straps now repeat at 2.16 um, and ``flow/lane/grid.tcl`` adds one M5
pair at every row end beside a macro halo (six on this floorplan), found from
the macros' positions. Where a regular pair already stands there, the extra
pair moves just past it, since the grid generator drops a strap that crowds
another. The M6 straps, and with them the pins that the top lands on, are
unchanged (0.288 um at a 5.4 um pitch, offset 0.513 um). A pair of M5 straps
with its spacing takes 8 of the 0.048 um tracks, so the grid now takes 18% of
the M5 tracks in the channels (7% before, 24% at a 1.62 um pitch), and the
extra pairs about 3% of a channel.

Grids compared on the final placement (``IR_GRID_SETTINGS`` with
``flow/lane/ir.tcl``):

=====================================================  ======  ======  ============
M5 straps                                              VDD     VSS     M5 tracks
=====================================================  ======  ======  ============
5.4 um (first grid)                                    1.164%  1.199%  7%
2.16 um                                                0.887%  0.675%  18%
1.62 um                                                0.592%  0.445%  24%
2.7 um and row-end pairs                               0.531%  0.401%  14%
2.7 um and row-end pairs, M6 at 2.7 um                 0.425%  0.338%  14%
1.62 um and row-end pairs                              0.464%  0.343%  24%
2.16 um and row-end pairs (chosen)                     0.411%  0.350%  18%
=====================================================  ======  ======  ============

Halving the M6 pitch would have cost a quarter of the M6 tracks and moved the
pins, so it was left out. Wider M6 straps (0.576 um) changed the drop by less
than 0.02 points, because the M5 to M6 cuts are not what limits it. The
chosen grid read 0.29% to 0.35% when its M5 offset was moved from 0.3 to
1.716 um, so the row-end pairs hold wherever the regular straps fall.

Results
-------

=========================================  ===============  ================
Figure                                     First grid       Chosen grid
=========================================  ===============  ================
Lane drop VDD / VSS (own placement)        0.954% / 0.937%  0.411% / 0.350%
Placed WNS (shaped, slow corner)           +17.7 ps         +9.6 ps
Top drop VDD / VDD_S / VSS                 1.14% / 2.81% /  1.16% / 0.40% /
                                           1.98%            0.80%
=========================================  ===============  ================

Both placements are of the same netlist. Placement is routability-driven and
sees the grid, so the two differ, and the slack moved by 8 ps without any
other change. The worst lane drop is now at the table pins of engine 3::

  ir-lane: pass VDD worst drop 2.59 mV (0.411% against 0.5%) at rebuffer3719 (118.5300, 47.2500)
  ir-lane: pass VSS worst drop 2.21 mV (0.350% against 0.5%) at rebuffer3719 (118.5300, 46.9800)

The top's figures come from ``make ir-grid-top`` on the abstract that
``make views-lane`` now writes, in which each M6 supply strap is cut into
ports of 5.4 um or less (1,584 for VDD, 1,588 for VSS). The top's solver
draws a block's current from the middle of each pin shape, so whole-width
straps had counted the lane's own strap drop into the top's.

Not checked
-----------

The lane was not routed with the denser grid, so its effect on the congestion
at the channel bottoms is not known. The power has no clock tree and no hold
buffers, and the activity is an estimate. The margin is in the cells' share:
with their power 1.25 times the estimate the drop reads 0.514% on VDD, and at
the top study's budget of 55 mW of lane logic (2.7 times) 1.11%. A workload
near that budget will need denser straps at the table pins, or the buffers
there spread out. Current density and dynamic drop were not analysed, and sign-off's drop check
was not run on the lane.
