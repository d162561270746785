Top power grid: IR study of the placed top
==========================================

The top's grid was sized by a study of the grid alone, with the spine's
current spread evenly over its rows (see "Top power grid: grid-only IR
study"). At the top's sign-off the static drop peaked at the spine's east end,
where the sign-buffer macros, the east port registers and their clock buffers
lie, at 3.81% on VDD and 3.04% on VSS against the specification's 1.9%. This
study repeats the analysis on a placed top, with each cell drawing its own
power, so that the bump map and any local strengthening of the grid can be
settled before the grid is frozen. The supply is 0.7 V.

Running the study
-----------------

``make ir-placed-top`` reads a stage of the top that has placed cells and
writes ``build/ess_top/ir_placed/summary.txt``: the power used, each net's
worst drop with its place, the nearest bump of that net, and the five worst
20 um tiles of each net. You choose the stage and the variant with these
variables:

====================  ==============  ========================================
Variable              Default         Meaning
====================  ==============  ========================================
``IR_PLACED_STAGE``   ``place``       stage whose ``.odb`` and ``.def`` are
                                      read (``cts`` and later stages work too)
``IR_PLACED_OUT``     ``ir_placed``   folder of the results, under ``TOP_DIR``
``IR_BUMPS``          ``database``    ``rows`` or ``checkerboard`` rebuilds
                                      the bump pins by that rule, at the pitch
                                      and size of the bumps in the database
``IR_M7_REGION``      ``0``           width in um of a region of second M7
                                      straps over the spine
``IR_M7_REGION_X``    hottest         centre of that region; by default that
                                      of the spine's stretch of that width
                                      with the most cell power
``IR_LANE_MW``        ``146.3``       power of each lane
``IR_TOTAL_MW``       ``631.3``       power of the whole top with its lanes
``IR_SIGN_MACRO_MW``  engine          power of each sign-buffer macro, in
                                      place of the power engine's figure
``IR_ACTIVITY``       none            VCD or SAIF file of the activity, with
                                      ``IR_ACTIVITY_SCOPE``
====================  ==============  ========================================

Variants never change the layout: bumps and straps are rebuilt in the
solver's copy of the database only. The target fails if the stage's files are
missing, if a power figure is missing or not positive, if a supply net has no
bump pin, if an instance of the power list is missing from the DEF, or if the
solver fails or returns no node. A run takes about 3 minutes on one thread,
almost all of it in the solver.

Method
------

The study runs in two steps. The router reads the stage's database, the TT
libraries of the cells, the sign-buffer macro and the lane, and the shaped
mode's constraints, estimates the wires from placement and gives every
instance its power. Data inputs toggle in a fifth of the cycles, and the
test, reset and JTAG inputs are held. The power engine does not pass a clock
through the AO22 of a clock mux, so each mux output is given its clock's
activity (two transitions per period). Before the clock tree a mux drives
every register of its clock directly, so its power, which stands for the
tree's wires and buffers, is shared out among the cells that it drives.

The lanes and the top's own cells are then scaled to the measured figures:

=======================  =========================  ==========================================
Load                     Power                      Source
=======================  =========================  ==========================================
Each lane (4)            146.3 mW: macros 64.0,     lane sign-off at TT with the workload;
                         logic 82.3                 macros 8 x 5 mW and 8 x 3 mW
Top's own cells          46.1 mW                    631.3 mW of the top's sign-off at TT with
                                                    the workload, less four lanes
Sign-buffer macros (3)   8.07 mW each before the    the power engine at the activity above
                         scale
Top's cells, engine      41.5 mW (place),           scaled by 1.111 (place) and 1.068 (cts)
                         43.2 mW (cts)              to 46.1 mW
=======================  =========================  ==========================================

Each lane draws its power at its own M6 pins, on VDD_S and VSS. The top's
cells draw theirs on VDD and VSS. The engine's figure for the sign-buffer
macros equals the one in the top's sign-off power report (8.07 mW each), and
its split between macros and other cells is close to that report's (24.2 mW
and 14.5 mW). The scale spreads the 7.4 mW by which 631.3 mW exceeds that
report's sum over all of the top's cells, which errs towards more drop.

The open solver then reads the stage's DEF, the kit's sheet and cut
resistances of the grid-only study (M7 to M9 0.401 ohm a square), the
constraints and the power list, and solves VDD, VDD_S and VSS fed at the bump
pins alone. The router's own solver gave VDD_S 2.12% on the previous
floorplan's placement where the open solver and the top's sign-off both gave
0.58%, so it is not used for this step. The constraints must be read: without
them the solver returned 130 mV on tie cells beside a sign-buffer macro,
whatever power it was given. The platform's wire values (setRC.tcl) must not
be read, because the solver then takes them for M1 to M7 in place of the
table.

Check against the sign-off
--------------------------

On the previous floorplan (``build/ess_top``, checkerboard map of 16 um
bumps) ``make ir-placed-top`` at the placed and final stages and the top's
sign-off gave:

========================  =====  =====  =====
Run                       VDD    VDD_S  VSS
========================  =====  =====  =====
Study, placed stage       3.43   0.58   2.78
Study, final stage        4.26   0.58   3.38
Sign-off, final stage     3.81   0.58   3.04
========================  =====  =====  =====

The study reads about 10% low at placement and 11% high on the final layout.
The sign-off takes the workload's activity, the study a default one.

Results on the new floorplan
----------------------------

The new floorplan has 250.128 x 150.12 um lanes and a 511.488 x 350.19 um die,
with the sign buffer against the north lanes. Its grid was built by
``flow/top/pdn.tcl`` of commit 49b348e: the rows map with the spine's row
all VDD, the rows over the lanes next to the spine all VSS, then VDD_S, outer
rows alternating, 25 um bumps at a 50 um pitch, and 0.96 um M8 and M9 straps.
The runs read copies of ``build/new/ess_top/place`` and ``cts`` (built
between 23:00 and 23:02), taken so that the rebuilds under way could not
change them between variants. The checkerboard rows rebuild the previous map at the same pitch
and size. Rebuilding the rows map by rule gave the same pins and the same
drops as the database on the first build of this floorplan.

Each row is a run of ``make ir-placed-top`` with ``IR_PLACED_STAGE``,
``IR_BUMPS=checkerboard`` and ``IR_M7_REGION=100`` as listed. Worst static
drop in percent of the supply:

=====  ============  ==============  =====  =====  =====
Stage  Bump map      M7 region       VDD    VDD_S  VSS
=====  ============  ==============  =====  =====  =====
place  rows          none            2.02   0.39   3.11
place  checkerboard  none            2.81   0.37   3.00
place  rows          400 to 500 um   1.81   0.39   2.60
place  checkerboard  400 to 500 um   2.56   0.37   2.47
cts    rows          none            2.61   0.39   3.95
cts    checkerboard  none            3.65   0.37   3.82
cts    rows          400 to 500 um   2.34   0.39   3.30
cts    checkerboard  400 to 500 um   3.32   0.37   3.14
=====  ============  ==============  =====  =====  =====

The peak of both VDD and VSS is at the sign-buffer macros. With the rows map
at the placed stage the summary reads::

  VDD worst drop 14.15 mV (2.02 %) at (441.6, 182.4) um, spine, u_datapath.u_sign_buffer.g_ram\[0\].u_ram.u_macro, nearest VDD bump 12 um
  VDD_S worst drop 2.74 mV (0.39 %) at (397.4, 265.0) um, north, u_lane1, nearest VDD_S bump 20 um
  VSS worst drop 21.75 mV (3.11 %) at (497.7, 182.4) um, spine, u_datapath.u_sign_buffer.g_ram\[2\].u_ram.u_macro, nearest VSS bump 46 um
    VSS hot 1: 21.75 mV in the 20 um tile at (490, 190) um, spine, u_datapath.u_sign_buffer.g_ram\[2\].u_ram.u_macro
    VSS hot 2: 19.64 mV in the 20 um tile at (470, 190) um, spine, u_datapath.u_sign_buffer.g_ram\[1\].u_ram.u_macro
    VSS hot 3: 18.54 mV in the 20 um tile at (450, 190) um, spine, u_datapath.u_sign_buffer.g_ram\[0\].u_ram.u_macro
    VSS hot 4: 14.42 mV in the 20 um tile at (430, 190) um, spine, _16032_
    VSS hot 5: 13.88 mV in the 20 um tile at (510, 190) um, spine, PHY_EDGE_ROW_731_4_Left_3153

The clock tree raises both nets by 27 to 29% at the same places, though the
top's power is held at 46.1 mW, so the placed stage understates the drop.

Bump map
--------

The rows map gives VDD 0.75 to 1.04 points less than the checkerboard, because
every spine cell then has a VDD bump within 25 um along the spine (12 um
from the worst macro against 39 um). It gives VSS 0.11 to 0.16 points more,
because the nearest VSS bump of the east macro stays 46 um away in both maps.
VDD_S is far below the limit in both. The rows map is therefore kept.

M7 region
---------

The region adds, from x = 400 to 500 um, an M7 strap a quarter pitch (2.7 um)
east of each of the spine's own straps, on the same net and over the spine
alone, and copies the grid's own vias where the new straps cross the spine's
M6 pairs and the M8 mesh: 19 straps and 399 vias. It lowers VDD by 0.21 to 0.33
points and VSS by 0.51 to 0.68 points. Over the 50 um height of the spine it
takes 190 M7 tracks of the 1,562 in that stretch, as many again as the 187
that the spine's own straps take there, and leaves the lanes' tracks alone.
The same straps drawn by ``flow/top/pdn.tcl`` (19 straps, and about 410 new
vias from the grid's own connection rules) were built once on this
floorplan in a copy of the flow and passed the grid's connectivity check.

What holds the rest
-------------------

With the rows map and the region, VSS is still 2.60% at the placed stage and
3.30% after the clock tree, and VDD 2.34% after the clock tree. A copy of the
solve step that made chosen layers nearly lossless (1e-4 ohm a square or a
cut) showed where the drop at the macros lies, on the first build of this
floorplan (1.3 um meshes, rows map, cts stage, VDD 18.89 mV and VSS 26.43 mV):

=============================  ========  ========
Lossless layers                VDD (mV)  VSS (mV)
=============================  ========  ========
none                           18.89     26.43
M8, M9 and V8                  17.81     19.04
M6 and V6                      10.47     11.79
M5 and V5                      10.56     16.98
M4 and V4                      9.79      18.79
=============================  ========  ========

The shares overlap, so they do not add up. The macros' own M4 pins, the M5
straps and the M6 pairs each hold a large share, and for VSS the path through
the mesh to bumps 46 um away holds about a quarter. The M6 pairs at 8.64 um,
which leave tracks over the macros, hold the largest single share of VSS, and
the macros' M4 pins with their V4 vias that of VDD.

Not covered
-----------

No variant reaches 1.9% on VSS, and none at the clock-tree stage on VDD.
The study did not try denser M6 pairs over the sign buffer, a VSS bump nearer
to it, or a bump map whose spine rows are shifted onto the macros. The
solver's failure path was not provoked. The region's straps were not
checked by DRC or routed, and their cost to the spine's vertical routing was
counted in tracks only. Dynamic drop, current density and decoupling were not
analysed. The activity is a default one, and the workload's activity was not
read into a placed stage, whose names partly differ from the final netlist's.

The grids that this study left untried (M7 straight over the sign-buffer
macros, a VSS bump in the spine's row, wider M5 over the macros) were tried
at SS for release 1.1, in the run record Top power grid: the VSS drop at the
sign buffer.
