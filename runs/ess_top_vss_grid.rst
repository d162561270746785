Top power grid: the VSS drop at the sign buffer
===============================================

Release 1.0 left the top's VSS drop open at the three sign-buffer macros
(``fakeregfile_64x64``). With power and drop now taken at SS (0.63 V, 100 C)
and each macro counted once, the release's own layout (commit 2b551a0) still
misses: its sign-off power and ir checks, run on that layout with the lane's
whole sign-off at SS beside it, read VSS at 2.61%, VDD at 1.63% and VDD_S at
0.33% against 1.9%. The drop
gathers at the macros, each of which draws 8.1 to 8.2 mW (its model's
figure, 13 mA at 0.63 V) through M4 pin stripes 0.096 um wide.

Where the drop lies
-------------------

The grid study (``make ir-placed-top``) now solves at 0.63 V and can take each
cell's power from a sign-off power run (``IR_POWER_FILE``, the run's
``power/instances.tsv``, with ``IR_LANE_MW`` for each lane). On the release's
final layout at TT it read 3.07% on VSS and 1.90% on VDD where the sign-off
read 2.79% and 1.72%, and at SS, with the top's own cells alone, 3.45% against
the sign-off's 2.43%. The study reads about 1.1 to 1.4 times the sign-off's
figure, so it ranks variants and does not stand in for the check.

To rank grids before placement, the study was run on each variant's power
grid stage with the SS power of the four lanes (98.5 mW each) and of the three
sign-buffer macros alone, taken from the sign-off power run of the release's
layout. Every variant keeps the die, the lanes' outer edges (y = 0 and
350.19 um, under bump rows at 25.1 and 325.1 um) and 70 bumps (10 VDD,
28 VDD_S, 32 VSS) unless a swap is named.

With the second M7 straps over the spine's east end replaced by M7 pairs over
each macro (variant m7 below), making layers nearly lossless showed where the
remaining 12.7 mV of VSS drop lies. The shares overlap:

==========================  =========
Lossless                    VSS (mV)
==========================  =========
none                        12.72
M4                          10.31
M5, V4 and V5               9.21
M6 and V6                   5.83
M8, M9, V7 and V8           5.04
==========================  =========

The meshes to VSS bumps 44 um away and the M6 pairs, which spread the current
along the spine, hold most of it, and the M5 straps between the pins and the
M6 pairs most of the rest. The meshes already stand at the widest strap that
the deck's wide-metal spacing allows at a 3 um pitch (0.96 um), and M6 over
the west macro is full (below), so the variants bring the current up to M7
over the macros and widen M5 where M6 allows it.

Variants
--------

Drop at the power grid stage (study, SS, lanes and sign-buffer macros only),
and the global route of those taken to that stage. The groute figures are
after repair; the variants marked * ran the earlier global route, which
repairs setup once before its final full route.

=========  ===============================================  ======  ======  ======  ==================  ==========
Variant    Grid                                             VDD     VSS     VDD_S   groute overflow     groute WNS
=========  ===============================================  ======  ======  ======  ==================  ==========
base       release 1.0: second M7 straps, x = 400-500 um    1.69%   2.54%   0.33%   2 (M2 1, M6 1) *    -5.3 ps *
base b1    base, spine bump at x = 430.7 um made VSS        2.38%   2.32%   0.33%
m7         M7 pairs every 2.16 um over each macro           1.33%   2.02%   0.33%   0 *                 +9.9 ps *
m7 b1      m7, spine bump at x = 430.7 um made VSS          1.76%   1.93%   0.33%
m7 b2      m7, spine bump at x = 480.7 um made VSS          4.68%   1.52%   0.33%
m7r        m7, VSS straps run 40 um over the north lanes    1.33%   1.90%   0.33%
va         m7r at a 1.62 um pitch                           1.33%   1.86%   0.33%
m7w5       m7, M5 straps 0.216 um on every macro            1.13%   1.75%   0.33%   10 (M2 7, M4 2,
                                                                                    M6 1) *             +18.1 ps *
vb         m7r and 0.216 um M5 on every macro, no halo      1.13%   1.62%   0.33%   3 (M6 3)            +53.1 ps
           (chosen)
vc         vb at a 1.62 um pitch                            1.10%   1.64%   0.33%
vd         vc with 0.12 um M5 on the west macro             1.10%   1.64%   0.33%
vf         vb with 0.12 um M5 on the west macro             1.13%   1.70%   0.33%   3 (M2 1, M6 2)      +7.0 ps
vg         vf with the grid's 1 um halo                                             3 (M2 1, M4 1,
                                                                                    M6 1)               +59.4 ps
=========  ===============================================  ======  ======  ======  ==================  ==========

A VSS bump in the spine's row helps VSS only as much as it costs VDD, whose
bumps stand in that row alone: over the east macros (b2) VDD reaches 4.68%,
and over the west one (b1) VSS gains 4% for a third more VDD drop. No variant
moves a bump.

Chosen grid
-----------

Variant vf was built first and signed off whole (layout of the flow at
commit 831b3ac). Its drop passed on VSS at 1.86%, with VDD at 1.09% and
VDD_S at 0.33%, but the worst VSS point was the west macro (11.7 mV, against
10.5 mV at the other two), the one left with narrow M5, and its global route
was no better for it. The same run failed the clocks check on the west port
registers' window (43.8 ps against 33.9 ps at SS), which the clock-tree
stage now meets by aiming that half 15 ps behind the mean (commit 6593b0d).

Variant vb is the flow's grid from commit 9b14fa5 (``flow/top/pdn.tcl``): M7
pairs every 2.16 um over each sign-buffer macro in the spine (18 straps),
whose VSS straps run on 40 um over the north lanes past their VSS bumps;
M5 straps of 0.216 um over the macros alone (no grid halo); and no second M7
straps over x = 400 to 500 um, which returns their 190 tracks. Its whole
sign-off on the layout of that commit's flow:

==========================  ==========  ==========  ==========
Sign-off at SS              VDD         VDD_S       VSS
==========================  ==========  ==========  ==========
release 1.0 layout          1.63%       0.33%       2.61%
vf (commit 831b3ac)         1.09%       0.33%       1.86%
vb (commit 9b14fa5)         1.10%       0.33%       1.67%
==========================  ==========  ==========  ==========

In vb the three macros read 10.1, 10.5 and 10.4 mV of VSS drop, and the
worst VDD point, 6.9 mV, lies at the east macro.

The study's own estimate of the whole power (``make ir-placed-top`` at the
placed and clock-tree stages, SS, the lanes at 98.5 mW each and 451.7 mW in
all, data inputs toggling in a fifth of the cycles) ranks the two layouts
the same way, and reads higher than the sign-off:

=====================  =====  ======  ======  ======
Layout                 Stage  VDD     VDD_S   VSS
=====================  =====  ======  ======  ======
release 1.0 grid       place  2.49%   0.33%   3.75%
release 1.0 grid       cts    3.01%   0.33%   4.51%
vb (commit 9b14fa5)    place  1.67%   0.33%   2.33%
vb (commit 9b14fa5)    cts    2.01%   0.33%   2.77%
=====================  =====  ======  ======  ======

Global route
------------

Over the west macro (x = 437.4 to 445.8 um) every M6 gcell is at its
capacity (9 of 9 tracks) over the macro's whole height, because the spine's
west-to-east traffic must cross it on M6 while M2 and M4 beside it are at 99%
of their capacity across the spine's cut. Every variant that reaches the
drop target leaves 1 to 3 tracks over on M6 at the macro's west and east
edges and on M2 or M4 at its corners, and m7, whose VSS misses at 2.02%, was
the one run with none. The chosen grid's global route ends with 2 tracks
over (M2 1 below the middle macro, M6 1 at the west macro's east edge),
which stays listed. The second repair round on the full route, added with
this grid, brings setup at that stage from -5.3 ps to +20.9 ps.

Not covered
-----------

The variants were ranked on the lanes' and sign-buffer macros' current alone
at the power grid stage; only the release 1.0 grid and the chosen one were
run at the placed and clock-tree stages, and the chosen one was checked with
the whole power of the final layout by the sign-off. Six of the thirteen
variants were taken through a global route. Current density, dynamic drop and
decoupling were not analysed. Moving the sign buffer in x, or widening the
west macro's M5 with M6 freed first, was not tried.
