Outline at 3:2
==============

The first full pass left the top at 481.5 x 364.2 um (1.32:1). Three stacked
count macros (140.4 um) set the lane's height, and a 16.7 um strip of port
registers, table port and BIST controller on the spine edge made the lane
157.1 um tall. The lane is now lower and wider, and the top follows it.

Lane
----

The columns keep their order and orientation, so every table's pin edge still
faces an engine channel (``make check-floorplan``, orientation). A column's
macros abut, since their pins are all on the channel side, and each column
stands 1.08 um (4 rows) from the lane's outer edge. The strip on the spine
edge is 8.64 um (32 rows): the port registers, the table port and the BIST
controller are placed in the channels, and the strip keeps pins, port
buffers, repeaters and the wires that cross under the columns. The lane is
556 rows tall, a little over three bump pitches. The outline is sized for the
cell area that the first pass measured after repair (12% over synthesis), so
the lane lands at 62%.

``idx_valid`` and ``idx_run`` enable index registers in every channel. At the
clock tree the first trial missed setup on them by 3.6 ps from a pin 56 um
off the lane's middle, so both now enter at the middle of the edge. A setup
round after the hold cells at the clock tree and at global route recovers
what the hold repair takes, so each stage ends met.

Top
---

The die follows from the lane, the 11.232 um channel and the 49.95 um spine
(185 rows). The clock root moved from the spine's east end to the die centre
(clocking record below), and the sign buffer moved up against the north
lanes, 3.6 um below them, because the strip under it carries the south lanes'
last channel and overflowed at 14 um. The spine is placed at a target density
of 0.35: its cells fill about 15% of it, and at 0.6 the control logic packed
at the channel's mouth and overflowed M2 and M4 there.

Before and after
----------------

Figures from the first pass (commit 8e71ad6 layouts) and from ``make signoff``
in a clean clone of commit 2b551a0 (run table, run 50).

==============================  ==========================  ==========================
Figure                          Before                      After
==============================  ==========================  ==========================
Lane die                        235.224 x 157.140 um        250.128 x 150.120 um
Lane area                       36,963 um2                  37,549 um2
Lane utilization (sign-off)     63.0%                       61.6%
Lane placed WNS (SS)            +21.8 ps                    +22.4 ps
Lane clock tree WNS             -18.5 ps                    +12.3 ps
Lane global route WNS           -15.4 ps                    +6.6 ps
Lane routed WNS (flow)          +8.9 ps                     +16.8 ps
Top die                         481.464 x 364.230 um        511.488 x 350.190 um
Top area, aspect                175,364 um2, 1.32:1         179,118 um2, 1.46:1
Top placed WNS (ideal clocks)   +59.2 ps                    +57.5 ps
Top global-route overflow       24 tracks                   2 tracks
Top setup at sign-off (SS)      +2.0 ps                     +10.1 ps
==============================  ==========================  ==========================

Not checked
-----------

* The lane's global route still ends with a few tracks over capacity (15 in
  the lane's last run, M2 to M5), which the detailed route clears (0 markers).
* The bump rows fall on the lane as the top's bump map places them. A chip
  bump grid offset from that map gives a lane two rows of bumps, not three;
  the integration notes state the map that the block expects.
