Top power grid: grid-only IR study
==================================

The top's grid was sized by a static drop analysis of the grid alone, before
placement, at the estimated power of sustained shaped traffic. The
specification's limits at that power are 1.9% of the supply for the top (from
the bumps to the lanes' M6 pins) and 0.5% inside each lane. This record covers
the top's share.

Grid
----

The spine and the channels between the lanes are on VDD, the four lanes on one
VDD_S net, and VSS is common. M8 and M9 carry no signals and form dense meshes
of 0.96 um straps in pairs (power, VSS) at a 3.0 um pitch, which covers 64% of
each layer. Every strap lies inside one band of the die, so a power strap is
VDD_S over the lanes and VDD over the spine, with a 1 um gap where it changes
net. The M9 power straps in the channel column run from the bottom edge to the
top edge on VDD_S and join the four lanes in metal. M7 has 0.544 um straps at a
10.8 um pair pitch over the lanes and the spine, and at a 1.35 um pair pitch
on VDD in the channels, whose cells are fed from the spine alone. The lanes'
M6 supply pins meet the M7 straps, and the spine has the kit's rails on M1 and
M2 with straps on M5 and M6.

Bumps stand at a 50 um pitch in a checkerboard of power and VSS, centred on
the die's width and on the spine, and mirrored about the channel so that both
ends of the spine get a VDD bump. This gives every rail bumps at 71 um along
the diagonals (VDD at 50 to 100 um along the spine), VDD_S bumps over the
lanes only, and VDD and VSS over the spine. The outline from the lane's
synthesis (481.14 x 364.23 um) holds 6 VDD, 28 VDD_S and 36 VSS bumps. Each
bump is a supply pin made of the M9 straps that its 16 um pad covers, so the
grid is fed over the pad's width rather than at one point. ``make pdn-top``
writes the bump list to ``build/ess_top/bumps.csv``.

Method
------

``make ir-grid-top`` reads the DEF of the power grid stage, fills the rows
with filler cells as the current sinks of the spine's logic, gives each lane
and sign-buffer macro its power, and solves each supply net fed at its bump
pins. Sheet and cut resistances are the kit's figures as sign-off takes them
(M7 to M9 0.401 ohm a square, V6 and V7 8.2 ohm and V8 6.3 ohm a cut), because
the technology LEF has none. The supply is 0.7 V.

=================================  =========  =========================================
Load (estimate)                    Power      Basis
=================================  =========  =========================================
Count table macros, 8 per lane     5 mW each  the specification's macro power
Subsequence macros, 8 per lane     3 mW each  the specification's macro power
Lane logic                         55 mW      65,000 instances at 0.85 uW each
Sign buffer macros, 3              2.5 mW     the specification's macro power
Spine and channel logic            40 mW      32,000 instances at 0.85 uW each,
                                              and 13 mW for the 576-bit buses
VDD_S in all                       476 mW     four lanes of 119 mW (680 mA)
VDD in all                         47.5 mW    68 mA
=================================  =========  =========================================

The logic figure of 0.85 uW per instance at 1.475 GHz assumes a fifth of the
instances are registers at about 2 fJ a clock with their share of the clock
tree, and the rest toggle in 15% of the cycles at about 0.7 fJ. The lane's
first placement has 39,939 instances, so the lane logic figure holds some
margin. The channel rows draw a quarter of the spine's power density, which
is more than the repeaters there will take.

Results
-------

Worst static drop in percent of the supply:

===  ===========================  =====================================  ====  =====  ====
Run  Outline                      Change                                 VDD   VDD_S  VSS
===  ===========================  =====================================  ====  =====  ====
1    first estimate, 534 x 356    mesh as above, plain checkerboard,     2.81  3.71   4.30
                                  channel M7 at 10.8 um, lane pins as
                                  whole M6 straps
2    first estimate               lane pins in 5.4 um pieces             2.81  0.37   0.75
3    first estimate               mirrored bumps, channel M7 at 2.7 um   1.66  0.38   0.75
4    from synthesis, 481 x 364    as run 3, the lane's abstract as       1.87  2.81   1.98
                                  written (whole M6 straps)
5    from synthesis               as run 4, lane pins in 5.4 um pieces   1.87  0.45   0.84
6    from synthesis               channel M7 at 1.35 um                  1.14  0.45   0.84
7    from synthesis               as run 6, the lane's abstract as       1.14  2.81   1.98
                                  written (whole M6 straps)
8    from synthesis, 482 x 364    as run 6, the abstract now written     1.16  0.40   0.80
                                  (M6 pins in 5.4 um ports) from the
                                  lane placed on its denser M5 grid
9    from synthesis, 482 x 364    as run 8, sign-buffer macros moved     1.16  0.40   0.83
                                  east (x = 411.9 um, 28 um pitch)
10   from synthesis, 482 x 364    as run 9, spine M6 pairs at 8.64 um    1.23  0.40   1.02
                                  in place of 4.32 um
===  ===========================  =====================================  ====  =====  ====

Run 6 was the grid that the flow built until run 10, with the lane's supply
pins in pieces, and run 8 is ``make ir-grid-top`` on the abstract that the lane's
views step now writes in that form. In run 6 the worst VDD drop is at the far
ends of the channels, the worst VSS drop at the sign-buffer macros and the
worst VDD_S drop at a lane's pins::

  VDD worst drop 8.01 mV (1.14 %) at PHY_EDGE_ROW_1346_2_Left_2695
  VDD_S worst drop 3.17 mV (0.45 %) at u_lane3
  VSS worst drop 5.88 mV (0.84 %) at u_datapath.u_sign_buffer.g_ram\[1\].u_ram.u_macro

Run 10 is the grid that the flow now builds. Its M6 pitch gives the spine's
signals more horizontal tracks over the sign-buffer macros (see "Top global
routing", section "Fix"). The drop it adds is at the macros, which draw their
current through the M5 straps and the M6 pairs above them::

  VDD worst drop 8.61 mV (1.23 %) at u_datapath.u_sign_buffer.g_ram\[0\].u_ram.u_macro
  VDD_S worst drop 2.82 mV (0.40 %) at u_lane3
  VSS worst drop 7.13 mV (1.02 %) at u_datapath.u_sign_buffer.g_ram\[2\].u_ram.u_macro

Causes and fixes
----------------

The lanes' drop in runs 1 and 4 comes from the model of a block, not from the
top's grid. The solver attaches a block's current to the middle of each of
its pin shapes, and the lane's abstract gives each M6 supply strap as one
shape the full width of the lane. The current then runs along the lane's own
M6 straps to their middle (6.4 mA in each strap beside the lane's centre in
run 1), which counts the lane's own drop a second time. With the pins given
as 5.4 um pieces, the current enters where the top's straps land, and VDD_S
falls from 2.81% to 0.45%. The lane's abstract must therefore describe its M6
supply straps in pieces no longer than 5.4 um, or sign-off's drop check at
the top reads about 2.8% on VDD_S and 2.0% on VSS.

In runs 1 and 2 the west end of the spine was 92 um from the nearest VDD
bump, since a plain checkerboard of an even number of columns ends on VSS at
one side. Mirroring the map about the channel puts VDD at both ends.

The channels cannot use the upper meshes for VDD, because their M8 and M9
straps carry VDD_S and VSS to join the lanes, so the channels' cells are fed
from the spine over about 157 um of M7 and M5. Denser M7 straps in the
channels brought the far ends from 1.87% to 1.14%, and the floorplan keeps
logic out of the channels with soft placement blockages.

Not checked
-----------

The study places no cells, so the spine's current is spread evenly over its
rows, and the sign-buffer macros and lanes draw theirs at their pins. Current
density, dynamic drop and decoupling were not analysed. The lane's own drop
from its M6 pins belongs to the lane's run. The macro powers are the
specification's estimates, and the logic powers are estimates until the
workload's power is measured on the routed design.
