Top global routing
==================

``make groute-top`` routes the placed top globally on M2 to M7, times it at
the slow corner on parasitics from the global routes with ideal clocks, then
runs ``repair_design`` and one ``repair_timing -setup`` on them, legalizes and
reroutes what moved. The lanes block M1 to M6, so only M7 crosses them, and
the spine carries the datapath from west to east on M2, M4 and M6. The
picture (``make picture-groute-top``) uses the colours of the lane's record.

.. image:: ess_top_groute.png

Results
-------

==============================================  ======================
Figure                                          Value
==============================================  ======================
Layer adjustments                               M2 0.5, M3 0.3, M4 0.2, M5 to M7 0.1
Overflow (M2 / M3 / M4 / M5 / M6 / M7)          1,582 / 8 / 483 / 2 / 211 / 2 tracks
Usage (M2 / M3 / M4 / M5 / M6 / M7)             54 / 18 / 52 / 11 / 43 / 1%
Setup WNS / TNS, routed, before repair          +26.5 ps / 0 ps
Setup WNS / TNS, routed, after repair           +55.9 ps / 0 ps
Hold WNS (ideal clocks)                         +6.8 ps
Slew violations after repair                    0 (331 before ``repair_design``)
==============================================  ======================

Timing is met with margin. The top still overflows, by 2,288 tracks against
the adjusted capacity (every edge has free tracks left), all of it beside
the first sign-buffer macro.

Cause
-----

The three sign-buffer macros stand in the middle of the spine and block M2
to M4 over 28 of its 50 um. Each has its 210 pins on its west edge. The spine
is already 75 to 92% full on M2 and 60 to 84% on M6 along its length, so at
the macros the through traffic and the wires into their pins overflowed M2,
M4 and M6 above, below and over the macros:

::

  Tightest area (369.4, 187.0) (371.6, 189.2) um: 130% of what detailed routing can fill

Moving the macros west into the gap between the east lanes' pin groups did
not help (the overflow followed the macros). Lowering the upper layers'
adjustments and spacing the macros further apart in ``flow/top/floorplan.tcl``
did.

================================================  ===========  ============  ============
Run                                               Overflow     Routed WNS    Repaired WNS
================================================  ===========  ============  ============
adjustments 0.5 / 0.3 / 0.3 / 0.3 / 0.2 / 0.2     8,711        +70.0 ps      +144.1 ps
M4 0.2, M5 to M7 0.1                              4,812        +79.1 ps      +138.2 ps
as above, macros at x = 320 um                    6,765        +45.9 ps      +105.9 ps
as above, macro pitch 24.3 um                     3,021        +27.7 ps      +118.8 ps
as above, macro pitch 40.5 um                     2,288        +26.5 ps      +133.5 ps
with ``repair_design`` before repair              2,288        +26.5 ps      +55.9 ps
================================================  ===========  ============  ============

The first column of adjustments is for M2 to M7. Repaired figures before the
last row are from ``repair_timing`` alone, which left 331 slew violations
(up to 1,058 ps) on long spine nets. ``repair_design`` mends them with 8,822
buffers, and the slack it then leaves is lower.

Fix
---

The rest needs more horizontal tracks at the macros. A spine of 55 to 60 um
(``SPINE_HEIGHT``, 2 to 5% more die) would add them everywhere. Splitting
the sign buffer so that one macro stands on each side of the spine's centre,
against the lanes' edges, would leave one wide band in place of two narrow
ones. Neither was tried.

Open items
----------

* The overflow above. It may still route in detail, because every edge has
  free tracks, but that is not known.
* ``repair_timing`` reports the lane clock gates' enables
  (``g_lane_clock[*].u_clock_gate.u_icg/ENA``) at -646 ps, since with ideal
  clocks it times them against the tree to come. The static report does not
  show them. They must be looked at when the clock tree is built.
* The floorplan change reruns the whole top flow. These figures come from
  that floorplan, before the comment above the pitch was written.
