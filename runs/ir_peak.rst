Static IR drop at peak power
============================

The Heaven-ESS specification (section Power grid and IR drop, and Targets)
allows a static drop of 3% on VDD, VDD_S and VSS at 1.25 times the shaped
mode's peak power with random indexes, and the drops of the lane and the top
add. Each level's sign-off solves its grid at the workload's power only.
``make ir-peak`` measures the peak on the final netlists and scales the
sign-off drops to it. Its first run, on the layouts of commit 8e71ad6, and its
run in the whole sign-off of commit 2b551a0 took power at TT. Since the
corrected limits the sign-off takes power and IR at SS, and so does ``make
ir-peak`` (section At the sign-off's corner). You rerun it after ``make
signoff-lane signoff-top``; nothing here has to be edited by hand.

Method
------

The simulator runs the testbench's workload test (power-up, table load,
``shaped_random``) on the top's final netlist with the lane's final netlist in
all four places, four-state and without timing. A second top module
(``flow/ir_peak_dump.sv``) dumps every net of the top and of the four lanes
while the bench plays ``shaped_random``. The bench's steady window
(``FIGURE power_start_ns`` 26,916 to ``power_end_ns`` 28,246) is cut into 392
windows of five ``clk_core`` cycles (3.39 ns).

The window is one frame. Every engine starts one job a frame and the ring's
slot schedule repeats every five cycles (specification, section Ring and
schedule), so every window holds the same scheduled work and two windows
differ only by their index data and the distributor's beats. A shorter window
would rank the slots of one frame against each other, which is a question of
dynamic drop, and a longer one averages the busiest data away. A frame is the
shortest span whose mean current does not depend on where in the schedule it
starts, which is what a static solution assumes.

``flow/ir_peak.py windows`` counts each net's toggles and high time in each
window and ranks the windows, for the top, each lane, the four lanes together
and the whole block, by toggles weighted with the pin count of each net. The
three busiest windows of each ranking (18 windows in all) and the whole steady
window (``mean``) get an activity file for every pin of each level. A session
of the router, in OpenROAD's commands (``flow/ir_peak.tcl``), reads each
level's final netlist, its SS parasitics, the slow libraries (with the
lane's SS view at the top) and the level's constraints in the shaped mode,
and takes ``report_power`` for each file: 76 lane windows (four lanes) and 19
top windows. The lanes' own boxes are taken out of the top's figure. As in the
sign-off's power check, each macro counts with its model's power (its typical
view, the only one) plus its ``macro_mw`` entry in the level's limits: 1 mW on
each 64x256 (8 mW a lane) and nothing on the 256x64 and the 64x64, which have
no entry. An entry that is not a number above zero fails the run, and so do
limits whose power corner is not SS. The first two runs below counted each
macro at its model plus the specification's estimate (64 mW a lane, 7.5 mW
for the three sign-buffer macros), at TT.

``flow/ir_peak.py judge`` reads the worst drop and the power of each net from
the sign-off's IR reports (``build/signoff/LEVEL/ir/NET.log``, or another
folder with ``IR_PEAK_SIGNOFF``) and scales the drop by 1.25 times the peak
over the steady window's mean, both from these sessions, so that their own
parasitics cancel. Each level's sign-off report must show its power check at
SS, and each IR report must carry the steady window's power within 5% of this
run's mean, or the ratio would not apply to its drop. A report that fails
either leaves its supply unjudged and fails the run. The first two runs below
divided the peak by the IR report's power instead. The peak of a net is the
busiest window of what it feeds: one lane on the lane's VDD and VSS, the top's
own cells on the top's VDD, the four lanes on VDD_S, and all of it on the
top's VSS. The lane's VDD is the top's VDD_S, so VDD_S and VSS each add the
two levels, and VDD is the top's alone.

Release run (SS, commit 17376ed)
--------------------------------

In ``make signoff`` from a clean clone of commit 17376ed (run record Whole
sign-off runs, Release run), on the top with the grid over the sign buffer:

=========  =====  ==========  ======  ======  =======  =====  =======
Level      Net    Sign-off W  Mean W  Peak W  Drop %   Scale  At peak
=========  =====  ==========  ======  ======  =======  =====  =======
ess_lane   VDD    0.0985      0.0989  0.0995  0.243    1.258  0.305
ess_lane   VSS    0.0985      0.0989  0.0995  0.257    1.258  0.323
ess_top    VDD    0.0578      0.0588  0.0598  1.097    1.271  1.394
ess_top    VDD_S  0.3940      0.3956  0.3973  0.325    1.255  0.408
ess_top    VSS    0.4520      0.4544  0.4564  1.667    1.255  2.092
=========  =====  ==========  ======  ======  =======  =====  =======

The block reads 1.394% on VDD, 0.714% on VDD_S (lane VDD and top VDD_S) and
2.416% on VSS (lane and top), each within 3%, and the run passes.

First run (TT, commit 8e71ad6)
------------------------------

Power per net (W), from ``build/ir_peak/ir_peak.csv``:

=========  =====  ========  ===========  ======  ==========================  =====
Level      Net    Sign-off  Steady mean  Peak    Peak window                 Scale
=========  =====  ========  ===========  ======  ==========================  =====
ess_lane   VDD    0.146     0.1595       0.1602  u_lane2, w321 at 28,004 ns  1.372
ess_lane   VSS    0.146     0.1595       0.1602  u_lane2, w321 at 28,004 ns  1.372
ess_top    VDD    0.0462    0.0756       0.0766  w164 at 27,472 ns           2.073
ess_top    VDD_S  0.585     0.6381       0.6400  w114 at 27,302 ns           1.367
ess_top    VSS    0.631     0.7137       0.7160  w161 at 27,462 ns           1.418
=========  =====  ========  ===========  ======  ==========================  =====

"Sign-off" is the power in the net's sign-off IR report, "steady mean" the
whole steady window (the busiest lane's for the lane), and the scale 1.25
times peak over sign-off.

Drop in percent of 0.7 V:

=========  =====  ========  =======
Level      Net    Sign-off  At peak
=========  =====  ========  =======
ess_lane   VDD    0.454     0.623
ess_lane   VSS    0.334     0.459
ess_top    VDD    3.814     7.908
ess_top    VDD_S  0.580     0.793
ess_top    VSS    3.043     4.316
=========  =====  ========  =======

=======  ===============================  ==========================  ===========  =======
Supply   Sum                              Arithmetic on the workload  ir-peak      Verdict
=======  ===============================  ==========================  ===========  =======
VDD      ess_top VDD                      4.76                        7.91         FAIL
VDD_S    ess_lane VDD + ess_top VDD_S     1.29                        1.42         PASS
VSS      ess_lane VSS + ess_top VSS       4.22                        4.77         FAIL
=======  ===============================  ==========================  ===========  =======

The arithmetic column is the earlier estimate, which took the workload's power
as the peak (the drops times 1.25). The run ends with::

  ir-peak: VDD      7.908    3.00  FAIL    ess_top VDD
  ir-peak: VDD_S    1.416    3.00  PASS    ess_lane VDD + ess_top VDD_S
  ir-peak: VSS      4.774    3.00  FAIL    ess_lane VSS + ess_top VSS
  ir-peak: FAIL VDD, VSS above 3.0% at 1.25 times peak power

Cause
-----

The sign-off's workload power is the mean over the whole workload run
(28,561 ns), of which power-up and the table load through the register port
take about 26,900 ns and the shaped cases the last 1,700 ns. Over that span the
spine's logic is nearly idle, so the top's cells draw 38.7 mW there and 68.1 mW
in the steady traffic (69.1 mW in its busiest frame). The top's VDD therefore
scales by 2.07 rather than 1.25. In a lane the macros (129 mW with their
estimates) draw the same power in both spans, so its logic adds only 9%.
Window-to-window changes are small beside this: 0.9% in a lane and 7.7% at
the top, across all 392 windows.

The fix lies in the top's VDD grid at the spine's east end, where both
sign-off drops already stand (``signoff/pending``, ir), and in the VSS grid
there. With the scales above, the top's drop at the workload's power may be
at most 3% / 2.073 = 1.45% on VDD (3.81% now) and (3% - 0.459%) / 1.418 =
1.79% on VSS (3.04% now), not the 1.9% of the specification, for as long as
the sign-off's workload spans the table load.

Checks of the method
--------------------

* The same power sessions, given the activity of the whole workload run
  (written by the simulator over the whole run and mapped to pins as above),
  give 81.9 mW of lane cells and 38.8 mW of top cells. The sign-off's power
  run gives 82.3 mW and 38.7 mW, so the setup agrees with the sign-off within
  0.5%, and the difference above comes from the span alone.
* All 392 windows were taken through the power run once for lane 0 and for
  the top. The lane's busiest window (96.19 mW of cells) is among the 18
  chosen windows. The top's busiest (69.19 mW, w374) is not, and the best
  chosen window (69.15 mW) lies 0.06% below it. The ranking's correlation
  with the power was 0.97 in the lane and 0.95 at the top.
* Every pin of every level got its activity from the files, or on a clock
  network from the constraints' clock (7,131 lane and 110 top pins), and every
  loaded driver has parasitics.
* OpenROAD's own executable matched only part of the pins of these activity
  files (8,494 of the lane's 159,416 stayed unknown), so the sessions run in
  the router, which takes the same commands.

Run time
--------

3 min 56 s for both levels on at most four threads: the simulation 63 s,
reading the 476 MB dump 81 s, the activity files 11 s, the lane's power 68 s
and the top's 10 s. ``make ir-peak-test`` (in CI) feeds the judgement six bad
inputs, each with limits of its own in ``tests/cases/ir_peak``: a top VDD_S
report without its report section, reports whose VSS adds to 3.12% at the
peak, a lane sign-off whose power ran at TT, a top whose VDD_S report carries
no power and whose VSS report only the top's own 0.0505 W, and lane limits
with ``macro_mw.fakeram7_64x256`` given as the text "1.0" and as 0. Each must
fail on its own reason.

What this does not cover
------------------------

* The peak scales each level's worst drop as a whole. The busiest window puts
  its extra current mostly into the spine's 576-bit buses and registers, so
  the drop at the east end may grow by more or less than the net's total; only
  a solution of the grid at the peak's own instance powers would tell.
* Activity comes from a simulation without delays, so glitch power is left
  out, as in the sign-off. The macros' power is the kit's model plus
  ``macro_mw``, an estimate.
* One traffic file (``shaped_random``) and one seed. The sign-off's reports
  give drops to three digits, so the figures are good to about 0.5%.
* Dynamic drop within a frame is not analysed.

Final layouts (TT)
------------------

``make signoff`` in a clean clone of commit 2b551a0 ran ``make ir-peak`` on
the final layouts, whose sign-off now takes power over the bench's steady
shaped window, so the scale from the sign-off's power to the peak is close
to 1.25. It fails on VSS:

=======  ========  =======  ========  ==============================
Supply   Drop      Limit    Verdict   Sum of
=======  ========  =======  ========  ==============================
VDD      2.232%    3.00%    PASS      ess_top VDD
VDD_S    0.846%    3.00%    PASS      ess_lane VDD + ess_top VDD_S
VSS      3.841%    3.00%    FAIL      ess_lane VSS + ess_top VSS
=======  ========  =======  ========  ==============================

The top's VSS drop at the window (2.79%) is listed in ``signoff/pending``;
this check follows it.

At the sign-off's corner (SS)
-----------------------------

The corrected limits (commit b521891) take the sign-off's power and IR to SS
and count each macro once, and ``make ir-peak`` now runs its sessions at SS
as well. It ran on the layouts of commit 2b551a0 in the build folder
``/var/cache/heaven-ess/hp/build``, with the flow of commit 477f2f5, against
two sign-off runs at SS with the corrected limits on the same layouts: the
lane's whole sign-off (SIGNOFF PASS, 98.48 mW) and the top's power and IR
checks (451.36 mW, each lane counted at the lane's 98.48 mW), copied into
``signoff/`` of that folder.

Power per net (W) and drop in percent of 0.63 V, from ``ir_peak.csv``:

=========  =====  ========  ===========  ======  ==========================  ========  =====  =======
Level      Net    Sign-off  Steady mean  Peak    Peak window                 Sign-off  Scale  At peak
=========  =====  ========  ===========  ======  ==========================  ========  =====  =======
ess_lane   VDD    0.0985    0.0989       0.0995  u_lane2, w321 at 28,004 ns  0.243     1.258  0.305
ess_lane   VSS    0.0985    0.0989       0.0995  u_lane2, w321 at 28,004 ns  0.257     1.258  0.323
ess_top    VDD    0.0575    0.0584       0.0594  w164 at 27,472 ns           1.635     1.270  2.076
ess_top    VDD_S  0.394     0.3956       0.3973  w114 at 27,302 ns           0.325     1.255  0.408
ess_top    VSS    0.451     0.4541       0.4560  w338 at 28,062 ns           2.603     1.255  3.268
=========  =====  ========  ===========  ======  ==========================  ========  =====  =======

The scale is 1.25 times the peak over the steady mean. Against the run of the
same layouts at TT:

=======  ===============================  ==========  ==========  =====  =======
Supply   Sum                              TT, before  SS, after   Limit  Verdict
=======  ===============================  ==========  ==========  =====  =======
VDD      ess_top VDD                      2.232       2.076       3.00   PASS
VDD_S    ess_lane VDD + ess_top VDD_S     0.846       0.714       3.00   PASS
VSS      ess_lane VSS + ess_top VSS       3.841       3.591       3.00   FAIL
=======  ===============================  ==========  ==========  =====  =======

The run ends with::

  ir-peak: VDD      2.076    3.00  PASS    ess_top VDD
  ir-peak: VDD_S    0.714    3.00  PASS    ess_lane VDD + ess_top VDD_S
  ir-peak: VSS      3.591    3.00  FAIL    ess_lane VSS + ess_top VSS
  ir-peak: FAIL VSS above 3.0% at 1.25 times peak power

A lane now draws 98.5 mW rather than 158.7 mW, most of it because its
macros count once (74.5 mW against 130.5 mW), and the rest because its cells
draw less at 0.63 V. The block draws 451.4 mW rather than 707.2 mW. The
drops fall less than the power, since the top's VSS drop gathers at the sign
buffer, whose three macros still draw 8.1 to 8.2 mW each. The ratios of peak
to mean stay at 1.255 to 1.270, so VSS still misses by 0.59 points. For VSS to
pass at the peak, the top's VSS drop at the workload must be at most
(3% - 0.323%) / 1.255 = 2.13%, against 2.60% now and the specification's
1.9%.

A first top run at SS, made while the lane had only a run of its power and IR
checks, counted the lanes at nothing (its report: "the power of
fakeregfile_64x64, ess_lane is only what Liberty and power.macro_mw state"),
and solved VDD_S at 0 W and VSS at the top's own 57.5 mW. ``make ir-peak``
refused both of its reports, VDD_S for its zero power and VSS as 87% from the
steady window's 0.4541 W, judged VDD alone and failed. The top's run above
followed the lane's whole sign-off.

The sessions' steady means stand 0.4% (lane) and 1.7% (top's own) above the
sign-off's power. The difference lies in the cells' switching power: the
sessions read the flow's SS parasitics, which at the top hold 7.8% more
capacitance than the sign-off's own extraction (run record Hand-off views).
The ratio of peak to mean is taken within the sessions, so it does not carry
that difference. The run took 4 min 13 s on three cores: the simulation 66 s,
reading the dump 87 s, the lane's power 77 s and the top's 9 s.

