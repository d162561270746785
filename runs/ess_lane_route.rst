Lane detailed routing
=====================

``make final-lane`` takes the lane from its global routes to a routed,
extracted and repaired database. ``make route-lane`` fills every row with the
kit's decap and filler cells, routes in detail on the global guides, checks
the rules and antennas, writes ``route.odb`` and ``route.def``, extracts the
wires with the platform's rules and times every mode at SS and FF.
``make final-lane`` judges that result, repairs what misses in rounds on the
routed database, and writes ``final.odb``, ``final.def``, the netlist
``final.v`` and one SPEF for each corner. ``make gds-lane`` streams the DEF
with the cells' layouts, and ``make views-lane LANE_VIEWS_STAGE=final``
writes the abstract and the three timing views from the extracted wires, one
session for each corner.

.. image:: ess_lane_routed.png

The picture shows the cells and the M3 and M4 wires, without fill, rails and
straps.

Results
-------

Slacks are worst negative or worst positive, in ps, derates included. Setup
counts at SS and hold at both corners. The routed figures come from the
platform's extraction rules, which hold one process corner, so SS and FF read
the same parasitics.

==============================  ========  ========  ========  ========
Figure                          Global    Routed    Repaired  Before
                                route     (route)   (final)   (groute)
==============================  ========  ========  ========  ========
Shaped setup, SS                -15.4     -3.1      +8.9      +9.9
Shaped hold, SS / FF            +31.3     +30.1     +30.1     +24.7
                                / +21.5   / +20.6   / +20.6   / +17.7
Shift hold, SS / FF             +30.9     +28.0     +28.0     +17.7
                                / +8.3    / +8.9    / +8.9    / +7.5
Capture hold, SS / FF           +11.3     +10.1     +10.1     +4.7
                                / +5.1    / +4.1    / +5.1    / -0.2
Overflow                        19        --        --        5
DRC markers                     --        0         0         --
Antenna violations              --        0         0         --
==============================  ========  ========  ========  ========

The last column is the global route before this change, which padded no
test-mode hold and had no port buffers. Shift and capture meet setup by more
than 4.7 ns at SS.

==============================  ===============================
Figure                          Final
==============================  ===============================
Instances                       101,963
Logic cells, taps, macros       37,931, 4,191, 16
Port buffers                    629
Decap and filler cells          41,103 and 18,722
Test-mode hold pads             417
Utilization (cells and macros)  63% of 36,963 um2
Wire length                     426,155 um (M2 47,193, M3 111,338,
                                M4 71,881, M5 113,247, M6 82,494)
Vias                            431,174
Run time, routing               0.6 min (detailed route 21 s)
Run time, routed repair         0.9 min
==============================  ===============================

Test-mode hold at global route
------------------------------

The tree stage pads test-mode hold, but the global route changed the wires
of those paths, and capture missed hold at FF by 0.2 ps on ``idx_data[364]``.
The padding now lives in ``flow/lane/test_hold.tcl``, which the tree stage,
the global route and the routed repair share. The global route runs it after
its own repair, with parasitics from the global routes.

The global route now repairs in two passes. The first repairs on the first
routes and reroutes incrementally. The whole lane is then routed again from
the start, because the incremental passes leave more overflow than a full
route, and setup, hold and the test-mode pads are repaired once more on the
new routes. The full route cost about 11 ps of setup at SS, which the second
pass recovers. M3's adjustment went from 0.3 to 0.2: with both passes, 0.25
left 2 tracks of overflow and 0.2 none, on the floorplan before the pins
moved (below).

Pins on the straps
------------------

The first detailed route left 171 markers, all at the die's bottom edge: 48
pins on M5 shorted to the VSS straps at the edge, and the wires into them
broke spacing to the straps' via stacks. The pins are placed with the
floorplan, before the grid, and the pin placer does not see the straps.
The grid stage now moves each pin off the straps: taken from west to east,
a pin keeps its track or moves east to the first track that is one track
clear of every strap and two tracks from the pin before it. 588 of the 637
pins moved, by 2.3 um on average and 8.2 um at most, since the pins stand two
tracks apart along most of the edge. The route then closed with no marker.

Port buffers
------------

Sign-off wants a buffer at each port that switches, and a first run of its
electrical check found 29 ports whose nets met logic directly. The placement
now buffers every signal port that meets logic (629 of 637) right after
global placement, with ``insert_buffer``, because ``buffer_ports`` leaves out
the mode inputs under case analysis. The clock and constant ports are left
alone. Timing repair then hung logic on 16 of the port nets again ahead of
their buffers (``remap`` and ``rebuffer`` cells), so every port net is now
dont_touch, and the test-mode padding skips the port buffers' inputs.

The port buffers cost the global route its margin. Its repair stopped at
-15.4 ps of setup at SS on paths into the tables, and the hold repair added
about 1,200 buffers in its two passes, which left 19 tracks of overflow.
The detailed route still closes with no marker, and the routed repair
recovers the setup.

Routed repair
-------------

The routed lane missed setup at SS by 3.1 ps in the shaped mode, and capture
hold at FF stood at 4.1 ps. The repair starts on any end that misses setup
or holds by less than 3 ps, so that a small difference from the sign-off
extraction cannot turn it into a miss. One round takes the fill out, repairs
setup and hold on the extracted parasitics, pads the test modes, removes the
wires of the nets whose pins changed or moved, refills the rows, reroutes
them incrementally and in detail, and extracts again. Here it padded 3
test-mode ends and rerouted 30 nets (2 s of detailed routing), setup rose
to +8.9 ps, and the router's check stayed clean. An earlier run, before the
port buffers, took capture hold from 0.0 to +5.0 ps at FF with 23 pads in
the same way.

The stream
----------

``flow/gds_merge.py`` reads the DEF with the layer map of the platform's
``asap7.lyt``, gives the reader the LEFs in full (the technology's relative
LEF path would drop the vias of a DEF read from another folder), merges the
cells' GDS and writes the top cell with what it calls. A cell that is still
empty after the merge fails the stream, unless it is named as allowed. The
tables (``fakeram.*``) ship no layout and stay empty cells. Without that
allowance the stream fails::

    gds: FAIL 2 cells without a layout: fakeram7_64x256 fakeram_256x64

Views
-----

The timing views are written one corner a session, from the constraints
without their input drivers. The clock-to-output arc from ``clk_core`` to
``amp_data[0]`` (first table entry) reads as below. The placement and tree
rows come from before the port buffers, which add their delay to the routed
row.

=============  ========  ========  ========
Stage          SS        TT        FF
=============  ========  ========  ========
Placement      98.1      63.7      44.7
Clock tree     368.9     267.5     209.0
Routed         384.6     280.1     219.8
=============  ========  ========  ========

Sign-off
--------

``signoff run`` with ``--only slack,electrical`` ran on a copy of the lane's
configuration that names ``final.def`` and ``ess_lane.gds``. Before the port
buffers it passed slack (setup +13.1 ps, hold +3.2 ps, against +5.0 ps of
hold in the flow) and failed electrical on 29 unbuffered ports. On the
present layout both pass::

    PASS  electrical   19 of 19 items passed, 598 s
    PASS  slack        72 of 72 items passed, 600 s
    figures: period_ns=0.6779 setup_slack_ns=0.017144 hold_slack_ns=0.006097

A second run with ``--only routing,placement,antenna`` passed routing (6 of
6 items, with the router's checker run afresh) and placement (4 of 4).
Antenna is not applicable, since the kit has no antenna rules.

Open items
----------

* The global route misses setup at SS by 15.4 ps and leaves 19 tracks of
  overflow, each on an edge with free tracks, since the ports were buffered.
  The detailed route closes with no marker, and the routed repair meets
  every mode.
* The router reports line ends staggered or near a block and cuts at tight
  line ends by its stricter reading. The kit's KLayout deck (drc), lvs, grid,
  ir, power and the other sign-off groups were not run here.
* The pins moved by up to 8.2 um, which the top's floorplan and routes must
  take up from the new abstract.
* The routed netlist was not checked for equivalence or simulated.
