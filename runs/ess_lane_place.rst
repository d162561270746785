Lane placement
==============

The lane was synthesized from ``rtl/lane.f`` (``ENGINES`` = 8), floorplanned,
given its power grid and placed with ``make place-lane``. Timing is at the
slow corner (SS, 0.63 V, 100 C) with the 677.9 ps clock ideal, 20 ps of setup
uncertainty, 5% derates on cells and nets, and the typical SRAM view with its
10% derate. SRAM-path figures are therefore estimates.

.. image:: ess_lane_placed.png

Results
-------

=============================  ============================================
Figure                         Value
=============================  ============================================
Synthesized instances          30,868 (6,360 registers, 16 macros)
SLVT share after synthesis     5.3% of instances
Placed instances               39,939 (taps and endcaps 4,191)
SLVT share after placement     7.0% of instances
Outline                        234.576 x 157.140 um
Utilization                    62.6% (cells, taps and macros over the core)
Setup WNS / TNS (shaped)       +15.9 ps / 0 ps
Hold WNS (shaped, ideal)       +14.6 ps
=============================  ============================================

The outline comes from the synthesized area at 62% utilization, less what the
macro columns and channels need. Three count macros stacked with their gaps
take 146.88 um, and the port strip below them 10 um, so the height is 156.88
um rounded to two rows. The narrowest channel holds two engines and must be 20
um wide, so the width is 234.576 um. Both bounds bind, because the lane holds
4,517 um2 of cells instead of the 6,500 um2 first estimated.

The worst paths run inside the engines, from the registered count word to its
parity flags (an XOR tree of full adders) and through the 49-bit remainder
subtract:

::

  Startpoint: g_engine[3].u_engine.u_unranker.word[180]$_DFF_P_
  Endpoint: g_engine[3].u_engine.u_unranker.parity_flags[4]$_DFF_PN0_
     1    1.7   42.4   81.2   81.2 v ...word[180]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
     8   17.3   95.2   54.2  135.4 ^ rebuffer2789/Y (INVx3_ASAP7_75t_R)
     4    3.8   60.8   56.3  191.7 v g_engine[3].u_engine._3679_/Y (INVx1_ASAP7_75t_R)
     1    2.3  113.4  125.6  317.3 v g_engine[3].u_engine._5565_/SN (FAx1_ASAP7_75t_R)
     1    1.2   70.2  105.6  422.9 v g_engine[3].u_engine._5566_/SN (FAx1_ASAP7_75t_R)
     1    3.1   32.5   75.5  498.4 ^ g_engine[3].u_engine._5568_/Y (XOR2x2_ASAP7_75t_R)
     1    0.6   70.2   57.5  555.9 ^ g_engine[3].u_engine._5569_/SN (FAx1_ASAP7_75t_R)
     1    0.7   21.3   49.6  605.5 ^ g_engine[3].u_engine._5571_/Y (AO32x1_ASAP7_75t_R)
                             621.5   data required time
                              15.9   slack (MET)

  g_engine[1].u_engine.u_unranker.enter_remainder[31]$_DFF_P_/D   19.82 (MET)
  g_engine[1].u_engine.u_unranker.below_total$_DFF_P_/D           22.69 (MET)

Decisions
---------

The first placement (a 6 um strip, pins within 20 um of their channel, a
1.08 um macro halo) had only the repairs of ``repair_design``, and missed by
213.8 ps. The worst path ran from the table port's engine select through the
8:1 fetch multiplexer of 256-bit words into the staging register, and the next
ones were the count-word compares and parity behind undersized register
outputs. ``repair_timing -setup`` after detailed placement closed all of them.

=============================  ==============  ==============
Placement                      WNS             TNS
=============================  ==============  ==============
``repair_design`` only         -213.8 ps       -11,572.9 ps
with ``repair_timing -setup``  +21.6 ps        0 ps
=============================  ==============  ==============

A global route of the placed lane (M2 to M6) then showed how far the
placement's wire estimate is from routed wires. The engines' word buses
converge on the table port in the strip, and the count macros put a pin on
every second M4 track of their pin edge, so wires detour around the channel
bottoms. Three floorplans were global-routed:

=============================================  ================  ===================  ==========================
Floorplan                                      Overflow          WNS on routed RC     WNS after repair on it
=============================================  ================  ===================  ==========================
strip 6 um, pins within 20 um of a channel     27%, stopped      -202.0 ps            not run
strip 10 um, pins under their channel          26% over 115%     -275.6 ps            not run
as above, macro halo 2.16 um                   25% over 115%     -228.1 ps            +21.9 ps
=============================================  ================  ===================  ==========================

In the first row the router stopped on the netlist whose engines are kept as
modules, and the slack is from the flat netlist, on which it finished. The
last row is the flow's floorplan. Fences that held each channel's engines
in their channel were also tried, and left 37% of the die over capacity,
because the shared table port and BIST logic then had to fit into the strip.

The congestion comes from the table port's fetch, which gathers the
registered count word of all eight engines (8 x 256 wires) into one
multiplexer in the strip. A trial netlist in which the table port read only
engine 0's word, all else unchanged, global-routed without overflow and missed by
0.8 ps on routed RC before any repair. Fetching through a 256-bit AND-OR chain
that runs through the engines, with a register in each channel and a few more
cycles before ``tbl_ack``, would remove the gather from the strip.

Open items
----------

* The placement is timed with ideal clocks. Clock tree and hold repair follow
  in the next stage, which must also mend the shift mode's hold (-5.4 ps from
  ``lane_rst_n`` to the BIST flags, -2.1 ps from ``scan_in`` to the first flop
  of two chains, with ideal clocks).
* The routed-wire timing needs the repair after global routing that the next
  stage runs. The congestion at the channel bottoms stays until the fetch no
  longer gathers 2,048 wires into the strip.
* The lane grid was not signed off. A static analysis of the placed lane (85
  mW at the slow corner, input activity 0.2, sources on the M6 straps) gave
  0.81% on VDD and 0.90% on VSS against the specification's 0.5%, worst at the
  row ends beside the count macros' halos. M5 straps at a 1.62 um pitch gave
  0.49% and 0.58%, at the price of a quarter of the M5 tracks in the channels.
