Top detailed routing, routed repair and stream
==============================================

``make route-top`` fills the rows, routes the globally routed top in detail
on M2 to M7, checks rules and antennas, writes ``route.odb`` and
``route.def``, extracts the parasitics and times every mode at both corners.
``make final-top`` repairs the routed top in up to three rounds and writes the
final DEF, netlist and one SPEF for each corner, and ``make gds-top`` streams
the top with the lane's own stream. Figures are from the runs of the flow named
below.

Pin access
----------

The lane's abstract covered each occupied layer with one obstruction, bloated
by the layer's spacing. It reached 23 nm beyond the lane's outline and
covered the lane's M5 pins. The first detailed route of the top left 10,246
markers (M6 end-of-line keep-outs and shorts, M5 shorts, V6 cut spacing),
every one of them on a lane edge: the router reached the pins through V5 and
M6 inside the obstruction, and every wire ending at the lane edge broke its
end-of-line rules against the overhang.

``flow/lane/abstract_cut.py`` now clips the lane's obstructions to its outline
and cuts a pocket out of the M5 obstruction around each signal pin, open to
the lane edge and reaching the layer's spacing to a wide shape (72 nm) on the
other three sides. With pockets of half a pitch the route still left 999
markers, since the router takes an obstruction for a wide shape. With the
wide spacing the route ends clean.

Global route
------------

Figures from the run of the flow at commit 8e71ad6.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Usage                       16.4%
Overflow after repair       24 tracks (M2 16, M4 5, M6 3)
Setup WNS at SS, repaired   +1.5 ps
Hold WNS, repaired          +6.2 ps
==========================  ==========================================

The overflow lies in the spine beside the sign-buffer macros; the detailed
route of the same database ends with no marker.

Detailed route
--------------

::

  route: 0 DRC markers, 0 antenna violations

=============  ========================  ========================
Mode           SS setup / hold WNS       FF setup / hold WNS
=============  ========================  ========================
shaped         +26.2 / +10.1 ps          +176.9 / -9.8 ps
bypass         +26.2 / +10.1 ps          +176.9 / -9.8 ps
shift          +2801.9 / -47.4 ps        +2739.4 / -31.2 ps
capture        +2801.9 / -65.9 ps        +2739.4 / -40.7 ps
=============  ========================  ========================

Routed repair
-------------

The repair reads the slow, typical and fast corners. Each round takes the
fill out, repairs setup in the shaped mode and hold in every mode at the
three corners (3 ps margin), pads test-mode hold on the data path, repairs
setup once more without taking out hold cells, repairs slew and load on every
net with the test controls' case analysis lifted (sign-off holds the nets
that they keep constant to the slew limit too), fills the rows again and
routes only the nets whose pins changed or moved.

======  ===================  ============  ==================
Round   Test-mode pads       Nets routed   Checks still missed
======  ===================  ============  ==================
1       704                  3,747         4
2       58                   240           4
3       1                    12            4
======  ===================  ============  ==================

Every round ends with no DRC marker and no antenna violation, and the final
layout has no slew, load or fanout violation with the test controls free.

=============  ====================  ====================  ====================
Mode           SS setup / hold       TT setup / hold       FF setup / hold
=============  ====================  ====================  ====================
shaped         +2.4 / +42.5 ps       +113.8 / +25.2 ps     +176.5 / +11.6 ps
bypass         +2.4 / +42.5 ps       +113.8 / +25.2 ps     +176.5 / +11.6 ps
shift          +2803.0 / +30.5 ps    +2763.3 / +1.8 ps     +2739.8 / -10.3 ps
capture        +2803.0 / +12.1 ps    +2763.3 / -10.3 ps    +2739.8 / -19.4 ps
=============  ====================  ====================  ====================

The top has 131,516 instances with its fill, taps and decaps. The east
outputs keep 26.4 ps of setup slack at SS from the clock at the port.

The hold misses are west input paths into the west port registers in the
test modes (TNS -523.4 ps in capture at FF). Their pads are refused, since
the shaped mode's setup on the same paths could not pay for them. A run
before the ports were buffered shows why:

::

  west_data[97] (in)                                   826.9
  scan_hold22610/Y (HB2xp67_ASAP7_75t_R)      88.1     915.1
  _24900_/Y (AO32x1_ASAP7_75t_R)              69.6     984.7
  hold12450/Y .. hold12453/Y (4 buffers)     131.0    1115.7
  data_q[97]/CLK, captured at                         1104.2
  slack                                                 -4.2

The input delay counts from the register nearest the mean arrival (518.1 ps
late at SS), while the capturing register's clock arrives at 446.3 ps early,
so the 5% derates on both clock paths take about 70 ps of the input's window
at SS and a similar share at FF. In the capture mode the clock comes from
``tck``, whose way from the south channel to the clock mux on the east edge
adds about 230 ps at FF, and the window between setup at SS and hold at FF
closes. The misses are listed in signoff/pending.

Stream
------

``make gds-top`` writes ``ess_top.gds`` with the kit's cells and the lane's
stream under each of the four lane instances; the tables and sign macros
ship no layout and stay empty cells. The stream carries no time stamp, so
the same layout gives the same file.

IR drop trial
-------------

The top's sign-off reads 3.81% on VDD and 3.04% on VSS at the sign-buffer
macros at the spine's east end (limit 1.9%). A trial of the same flow with
the M7 straps every 5.4 um in place of 10.8 um (``make BUILD=build/trial
M7_PITCH=5.4 final-top gds-top``, then ``signoff run signoff/ess_top.toml
--only ir -D build=build/trial``) read 3.12% and 2.41%, and the routed top
then missed setup by 23.1 ps at SS. The pitch stays at 10.8 um, and the drop
stays open.
