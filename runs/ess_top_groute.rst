Top global routing
==================

``make groute-top`` routes the placed top globally on M2 to M7, times it at
the slow corner on parasitics from the global routes with ideal clocks, then
runs ``repair_design`` and one ``repair_timing -setup`` on them, legalizes and
routes the whole top again. The lanes block M1 to M6, so only M7 crosses them, and
the spine carries the datapath from west to east on M2, M4 and M6. The
picture (``make picture-groute-top``) uses the colours of the lane's record.

.. image:: ess_top_groute.png

Results
-------

==============================================  ======================
Figure                                          Value
==============================================  ======================
Layer adjustments                               M2 0.5, M3 0.3, M4 0.2, M5 to M7 0.1
Overflow, first route                           18 tracks (M2 14, M4 4)
Overflow, after repair                          32 tracks (M2 21, M4 10, M6 1)
Usage (M2 / M3 / M4 / M5 / M6 / M7)             53 / 16 / 52 / 9 / 46 / 1%
Setup WNS / TNS at placement                    +61.7 ps / 0 ps
Setup WNS / TNS, routed, before repair          +51.6 ps / 0 ps
Setup WNS / TNS, routed, after repair           +33.5 ps / 0 ps
Hold WNS (ideal clocks)                         +6.8 ps
Slew violations after repair                    0
==============================================  ======================

The overflow after repair is now what the stage reports. Every edge over
capacity still has free tracks, and all of them lie in the strip under the
first sign-buffer macro::

  [INFO GRT-9010] 32 gcell edges exceed the adjusted capacity by 32 tracks; all have free tracks.

Cause
-----

Each sign-buffer macro blocks M2 to M4 over 28 of the spine's 50 um, so beside
it the spine's horizontal traffic has M6 and the two strips of about 11 um
above and below. The traffic is heaviest from the channel to about x = 400 um,
because the 384 ``idx_data`` wires, which all four lanes share, and the
bypass still run east there. At 0.45 of the lane width the first macro stood
in that stretch (x = 353 um), where M2 was already 88 to 98% full, and the
overflow stayed with it wherever it moved along it. East of
about x = 400 um the traffic thins, since most lane pins have been served, and
a macro there costs about 400 free tracks of a column where 750 to 900 are
free.

Fix
---

The macros now start at 0.70 of the lane width (x = 411.9 um, in the gap
between the east lanes' last two pin groups) at a 28 um pitch, so the third
ends 6 um from the east edge. They stand 10 rows (2.7 um) above the spine's
middle, because the east port and the south lanes' realignment fill the lower
half there and the strip below the macros overflowed first in every run. The
spine's M6 supply pairs moved from a 4.32 to an 8.64 um pitch, which raised
the router's M6 resource by 13% (about 80 tracks across the spine), and over
the macros M6 is the only free horizontal layer.

The stage also routes the whole top again after repair. The incremental
reroute only touches the repaired nets and their neighbours, and it left 204
tracks of overflow where a full route of the same database left 32 (on one
trial, 413 where the first route had 11).

The figures below are from the lane views with the lane's clock tree, which
made the old floorplan overflow by 3,588 tracks where the record had 2,288.
The trials ran in turn on the same lane views. The first column is the first
route, the second after repair and a full reroute.

=======================================================  ========  ========  ============
Run                                                      Overflow  Repaired  Repaired WNS
=======================================================  ========  ========  ============
macros at 0.45 of the lane width, 40.5 um pitch          3,588     3,729     +35.3 ps
at 0.70 of the lane width, 28 um pitch                   48        101       +53.5 ps
as above, spine 55.08 um                                 30        35        +28.9 ps
0.70 and 28 um, soft blockages 1 um beside each macro    44        77        +58.8 ps
as above, M6 pairs at 8.64 um                            32        29        +50.6 ps
M6 pairs at 8.64 um, no blockages                        30        25        +58.5 ps
M6 pairs at 12.96 um                                     15        24        +52.9 ps
M6 at 8.64 um, macros 10 rows up (this floorplan)        18        32        +33.5 ps
=======================================================  ========  ========  ============

Earlier trials, on the lane views from placement and with the first route
alone, gave 35 tracks at 0.70 of the lane width, 72 with the macros against
the lanes' edges in turn (top, bottom, top), 55 with the first macro in the
gap at x = 408 um and the other two east of the last pin group, and 32 with
all three east of it at a 12 um pitch. With all three east of the last pin
group, the logic crowded in front of the first macro's pins.

A 55 um spine helped no more than the M6 pitch, and costs 1.4% of die area. It
also moves the outline further from the specification's 3:2 (482.4 x 369.4
um, 1.31:1, against 1.32:1 now), so it was not kept. M6 at 12.96 um gave
nothing more after repair. The soft blockages beside the macros made no
difference and were dropped. Two runs of this floorplan, with the macros
0.16 um apart in x, left 18 and 32 tracks after repair, which is the noise
of the repair and placement.

Open items
----------

* The 32 tracks under the first macro. Every edge has free tracks, but no
  detailed route has been run.
* ``repair_timing`` reports the lane clock gates' enables
  (``g_lane_clock[*].u_clock_gate.u_icg/ENA``) at -646 ps, since with ideal
  clocks it times them against the tree to come. The static report does not
  show them. They must be looked at when the clock tree is built.
* The M6 pitch changed the grid: see the grid-only IR study for its drop.
