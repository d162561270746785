Lane global routing
===================

``make groute-lane`` reads the placed lane, routes it globally on M2 to M6
(M1 only for the cells' pins), times it at the slow corner with parasitics
from the global routes and ideal clocks, then runs ``repair_design`` and one
``repair_timing -setup`` on those parasitics, legalizes and reroutes the nets
that moved. It writes ``groute.odb``, ``groute.def`` and the guides.
``make picture-groute-lane`` draws the picture below from the router's gcell
usage: the colour is the usage over the capacity of all layers that no macro
blocks (blue under half, green, yellow, red at capacity), and a gcell in
which any layer is over capacity is white. Macros are outlined in grey.

.. image:: ess_lane_groute.png

Results
-------

==============================================  ======================
Figure                                          Value
==============================================  ======================
Layer adjustments                               M2 0.5, M3 0.3, M4 0.25, M5 0.1, M6 0.1
Overflow (M2 / M3 / M4 / M5 / M6)               0 / 2 / 3 / 0 / 0 tracks
Usage (M2 / M3 / M4 / M5 / M6)                  22 / 38 / 26 / 19 / 21%
Setup WNS / TNS, placement estimate             +9.6 ps / 0 ps
Setup WNS / TNS, routed, before repair          -11.3 ps / -63.2 ps
Setup WNS / TNS, routed, after repair           +12.2 ps / 0 ps
Hold WNS (ideal clocks)                         +18.3 ps
Slew violations after repair                    1 (347.6 ps against 320 ps)
==============================================  ======================

The worst routed path before repair is the lane reset's recovery path, from
``lane_rst_n`` (400 ps port budget) through its buffer tree to the engines'
control flops, 255 ps of wire and buffers on routed RC. The repair closes it
mostly by sizing.

Layer adjustments
-----------------

The first adjustments (M2 0.5 and 0.3 to 0.2 above) left 1,145 tracks of
overflow, every one against the adjusted capacity with free tracks left. The
picture showed where: one hot spot in each channel, where an engine's logic
sits between its tables, and at the channel bottoms where the engines' words
meet the table port. M3 and M5, the vertical layers, held most of it, while
M5 and M6 were only a quarter used overall because the supply straps already
take their share there. M2 keeps half its capacity for pin access to the M1
pins, and M3 keeps 0.3 as the first free vertical layer above them. Lowering
the upper layers lets the long engine-to-port wires climb, which also cut
their resistance.

====================================  ================  ==============  ===============
Adjustments M2 / M3 / M4 / M5 / M6    Overflow          Routed WNS      Repaired WNS
====================================  ================  ==============  ===============
0.5 / 0.3 / 0.3 / 0.3 / 0.2           1,145 tracks      -28.4 ps        +21.4 ps
0.5 / 0.3 / 0.25 / 0.15 / 0.15        126 tracks        -21.7 ps        +18.3 ps
0.4 / 0.25 / 0.25 / 0.15 / 0.15       24 tracks         -33.0 ps        -6.9 ps
0.5 / 0.3 / 0.25 / 0.1 / 0.1          5 tracks          -11.3 ps        +35.7 ps
====================================  ================  ==============  ===============

The repaired figures of this table come from ``repair_timing`` alone. With
``repair_design`` ahead of it, as the stage now runs, the last row repairs to
+12.2 ps. Repeated runs differ by up to 20 ps after repair.

Open items
----------

* The router's own estimate puts 4.5% of the lane above what detailed
  routing can fill with the low M5 and M6 adjustments (1.0% with the first
  ones). Only a detailed route can tell which is right.
* The repair resized about 4,800 cells, 3,076 of them to a faster threshold
  voltage, and rebuilt 49 cones of logic. Leakage and the equivalence check
  of the routed netlist were not looked at.
* Clocks are ideal, and hold is unrepaired until the clock tree is built.
