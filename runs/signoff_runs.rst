Whole sign-off runs
===================

Runs at release 1.1
-------------------

From commit b521891 on, the limits take power and drop at SS (0.63 V,
100 C) and count each macro once (1 mW over the 64x256's model, no entry for
the 256x64 and 64x64). Each level was run whole, one at a time, from a clean
worktree with ``-j 6`` to ``-j 10`` and ``--record``. Those worktrees had
no lock folder beside them, so their lock check reads N/A; the release run
below checks the lock. Notes are left out.

ess_lane: SIGNOFF PASS (commit b521891, layout of 2b551a0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

28 minutes on 6 cores. The layout is release 1.0's. The first whole run
failed the record check alone (power 98.477 mW recorded as 158.73 mW), and
this second one recorded the new figures. Setup +15.0 ps and hold +5.1 ps;
drop 0.243% on VDD and 0.257% on VSS; 98.5 mW at SS, of which the 16 macros
draw 74.5 mW (each count macro 5.15 mW, each subsequence macro 4.19 mW).

::

  signoff 1.6d: ess_lane (block, asap7); logs in build/signoff/ess_lane
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 32 s
  PASS  size         2 of 2 items passed, 44 s
  PASS  structure    7 of 7 items passed, 46 s
  PASS  grid         7 of 7 items passed, 51 s
  PASS  design       14 of 14 items passed, 65 s
  PASS  lvs          7 of 7 items passed, 211 s
  PASS  crossings    6 of 6 items passed, 328 s
  PASS  equiv        6 of 6 items passed, 356 s
  PASS  macros       11 of 11 items passed, 411 s
  PASS  rtl          6 of 6 items passed, 452 s
  PASS  parasitics   3 of 3 items passed, 485 s
  PASS  electrical   19 of 19 items passed, 485 s
  PASS  corners      14 of 14 items passed, 486 s
  PASS  slack        72 of 72 items passed, 487 s
  PASS  routing      6 of 6 items passed, 921 s
  PASS  bench        14 of 14 items passed, 952 s
  PASS  coverage     4 of 4 items passed, 1121 s
  PASS  power        3 of 3 items passed, 1144 s
  PASS  exceptions   3 of 3 items passed, 1257 s
  PASS  clocks       15 of 15 items passed, 1257 s
  PASS  constrained  26 of 26 items passed, 1257 s
  PASS  sdc          29 of 29 items passed, 1258 s
  PASS  gatesim      22 of 22 items passed, 1419 s
  PASS  ir           2 of 2 items passed, 1438 s
  PASS  drc          3 of 3 items passed, 1532 s
  PASS  mutants      2 of 2 items passed, 1666 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ess_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's power and ir checks on release 1.0's layout, with this lane run
beside it (``--only power,ir``): 451.4 mW, VDD 1.63%, VDD_S 0.33% and VSS
2.61%, so VSS still failed at SS. A first such run, made while the lane had
only a partial run, counted the lanes at 0 mW (VSS 2.43% from the top's own
current), since a hardened block's power comes from its own whole run.

ess_top: grid vf (commit 831b3ac), stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first layout with M7 over the sign buffer (run 55). The ir check passed
on VSS (1.86%, VDD 1.09%, VDD_S 0.33%) and failed only because the pending
row for it no longer matched a failure. The clocks check failed on the
west port registers' window:

::

  FAIL  clocks       28 of 32 items passed, 815 s
        fail port_skew/shaped/SS/clk_core: 0.043754 ns (at most 0.033895), u_datapath.u_west_port.data_q[79]$_DFF_P_/CLK at 0.5154, mean 0.5591; 576 of 1157 port registers over

The run was stopped after these checks, since both findings changed the
layout (commit 6593b0d aims the west tree 15 ps behind the mean, commit
9b14fa5 widens the west macro's M5).

ess_top: grid vb (commit 9b14fa5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

29 minutes on 10 cores (run 58). Every check passed except ir, whose only
failure was the pending row for the VSS drop, which no longer failed: VDD
1.10%, VDD_S 0.33% and VSS 1.67% against 1.9%. Setup +0.7 ps (shaped and
bypass at SS, ``west_frame`` into its port register) and hold +7.4 ps
(capture at FF); the port registers within 8.7 ps of the ``clk_core`` mean
(window 33.9 ps); 451.7 mW; 0 DRC violations (474,959 stock-class markers);
mutants 100% and 100%. Commit 82a6f0f removes the row. The release run below
rebuilt this layout byte for byte (the same final DEF and stream).

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 31 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  structure    7 of 7 items passed, 36 s
  PASS  design       14 of 14 items passed, 46 s
  PASS  equiv        6 of 6 items passed, 98 s
  PASS  grid         9 of 9 items passed, 114 s
  PASS  parasitics   3 of 3 items passed, 226 s
  PASS  electrical   25 of 25 items passed, 249 s
  PASS  slack        90 of 90 items passed, 251 s
  PASS  corners      17 of 17 items passed, 251 s
  PASS  crossings    25 of 25 items passed, 255 s
  PASS  macros       11 of 11 items passed, 306 s
  PASS  rtl          6 of 6 items passed, 319 s
  PASS  bench        16 of 16 items passed, 396 s
  PASS  coverage     6 of 6 items passed, 398 s
  PASS  gatesim      22 of 22 items passed, 408 s
  PASS  lvs          7 of 7 items passed, 461 s
  PASS  power        5 of 5 items passed, 486 s
  PASS  exceptions   3 of 3 items passed, 503 s
  PASS  clocks       32 of 32 items passed, 503 s
  PASS  constrained  33 of 33 items passed, 503 s
  PASS  sdc          40 of 40 items passed, 505 s
  PASS  routing      6 of 6 items passed, 525 s
  FAIL  ir           3 of 4 items passed, 741 s
  PASS  mutants      2 of 2 items passed, 1233 s
  PASS  drc          3 of 3 items passed, 1642 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ess_top (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Release run (commit 17376ed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 17376ed
beside the lock folder, with an empty build folder, took 81 minutes and
ended ``signoff: every step passed``. It rebuilt the top byte for byte as
the vb run above (the same final DEF and stream) and the lane as release
1.0's (the same stream, sha256 318bc8c5c000). Both levels give SIGNOFF PASS,
the lock check included.

::

  signoff 1.6d: ess_lane (block, asap7); logs in build/signoff/ess_lane
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 26 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  structure    7 of 7 items passed, 35 s
  PASS  grid         7 of 7 items passed, 40 s
  PASS  equiv        6 of 6 items passed, 62 s
  PASS  design       14 of 14 items passed, 62 s
  PASS  crossings    6 of 6 items passed, 125 s
  PASS  rtl          6 of 6 items passed, 138 s
  PASS  lvs          7 of 7 items passed, 165 s
  PASS  parasitics   3 of 3 items passed, 205 s
  PASS  electrical   19 of 19 items passed, 206 s
  PASS  slack        72 of 72 items passed, 206 s
  PASS  corners      14 of 14 items passed, 206 s
  PASS  macros       11 of 11 items passed, 249 s
  PASS  coverage     4 of 4 items passed, 272 s
  PASS  bench        14 of 14 items passed, 368 s
  PASS  exceptions   3 of 3 items passed, 575 s
  PASS  constrained  26 of 26 items passed, 575 s
  PASS  clocks       15 of 15 items passed, 576 s
  PASS  sdc          29 of 29 items passed, 576 s
  PASS  routing      6 of 6 items passed, 752 s
  PASS  power        3 of 3 items passed, 909 s
  PASS  gatesim      22 of 22 items passed, 1051 s
  PASS  drc          3 of 3 items passed, 1082 s
  PASS  ir           2 of 2 items passed, 1103 s
  PASS  mutants      2 of 2 items passed, 1186 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ess_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

  signoff 1.6d: ess_top (block, asap7); logs in build/signoff/ess_top
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 31 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  structure    7 of 7 items passed, 37 s
  PASS  design       14 of 14 items passed, 50 s
  PASS  grid         9 of 9 items passed, 137 s
  PASS  equiv        6 of 6 items passed, 219 s
  PASS  parasitics   3 of 3 items passed, 243 s
  PASS  electrical   25 of 25 items passed, 248 s
  PASS  slack        90 of 90 items passed, 250 s
  PASS  corners      17 of 17 items passed, 253 s
  PASS  crossings    25 of 25 items passed, 255 s
  PASS  macros       11 of 11 items passed, 308 s
  PASS  rtl          6 of 6 items passed, 341 s
  PASS  lvs          7 of 7 items passed, 434 s
  PASS  bench        16 of 16 items passed, 443 s
  PASS  power        5 of 5 items passed, 452 s
  PASS  coverage     6 of 6 items passed, 452 s
  PASS  routing      6 of 6 items passed, 561 s
  PASS  gatesim      22 of 22 items passed, 570 s
  PASS  clocks       32 of 32 items passed, 639 s
  PASS  constrained  33 of 33 items passed, 639 s
  PASS  exceptions   3 of 3 items passed, 640 s
  PASS  sdc          40 of 40 items passed, 641 s
  PASS  ir           3 of 3 items passed, 744 s
  PASS  mutants      2 of 2 items passed, 1503 s
  PASS  drc          3 of 3 items passed, 1793 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ess_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks in the same run:

============================  ==========================================================
Step                          Result
============================  ==========================================================
views, views-check            PASS: every view within 1.6 ps of its level's sign-off
                              (top shaped SS setup 0.9 ps against 0.7 ps), every port
                              that a mode times carries an arc in that mode's view
sims                          PASS, each deliberate fault caught
sims-netlist                  scan through every chain and the power sequence on the
                              final netlists PASS, each deliberate fault caught
flat-timing                   PASS in every mode: shaped setup +7.3 ps at SS, outputs
                              +31.2 ps setup and +41.7 ps hold under the conservative
                              reading, hold +12.6 ps (shift, FF)
equiv-lane-final,             the routed netlists proved equal to the RTL
equiv-top-final
scan-independence-lane, -top  PASS
check-floorplan               PASS
check-slack                   every stage met: top global route +20.9 ps, final +7.7 ps
vt-share                      lane 16.3%, top 16.0% SLVT (at most 32%)
ir-peak                       PASS at SS: VDD 1.394%, VDD_S 0.714%, VSS 2.416% (3%)
power-modes                   shaped 451.7 mW (estimates 392.5), bypass 55.4 mW
                              (38.7), shift 46.2 mW (34.1)
============================  ==========================================================



Release bars (commit 17376ed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release run, ``signoff run --release`` ran on each level in the
same clone, one after the other, with ``-j 12`` and its own ``--out``
(``build/signoff_release/NAME``), the top beside the lane's whole run of the
release run. Both give SIGNOFF PASS with nothing open, the record check
comparing every figure with the release run's ``runs/signoff.csv``
(21 of 21 items at the lane, 23 of 23 at the top). The lane took 13 minutes
and the top 19.

::

  signoff 1.6d: ess_lane (block, asap7); logs in build/signoff_release/ess_lane
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 22 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  structure    7 of 7 items passed, 33 s
  PASS  grid         7 of 7 items passed, 33 s
  PASS  design       14 of 14 items passed, 54 s
  PASS  crossings    6 of 6 items passed, 72 s
  PASS  equiv        6 of 6 items passed, 96 s
  PASS  parasitics   3 of 3 items passed, 104 s
  PASS  electrical   19 of 19 items passed, 105 s
  PASS  corners      14 of 14 items passed, 105 s
  PASS  slack        72 of 72 items passed, 105 s
  PASS  lvs          7 of 7 items passed, 117 s
  PASS  macros       11 of 11 items passed, 163 s
  PASS  bench        14 of 14 items passed, 175 s
  PASS  rtl          6 of 6 items passed, 245 s
  PASS  coverage     4 of 4 items passed, 329 s
  PASS  routing      6 of 6 items passed, 448 s
  PASS  constrained  26 of 26 items passed, 520 s
  PASS  clocks       15 of 15 items passed, 520 s
  PASS  exceptions   3 of 3 items passed, 520 s
  PASS  sdc          29 of 29 items passed, 520 s
  PASS  drc          3 of 3 items passed, 583 s
  PASS  gatesim      22 of 22 items passed, 600 s
  PASS  mutants      2 of 2 items passed, 645 s
  PASS  power        3 of 3 items passed, 706 s
  PASS  ir           2 of 2 items passed, 825 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS ess_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

  signoff 1.6d: ess_top (block, asap7); logs in build/signoff_release/ess_top
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 22 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    7 of 7 items passed, 28 s
  PASS  design       14 of 14 items passed, 35 s
  PASS  equiv        6 of 6 items passed, 63 s
  PASS  grid         9 of 9 items passed, 74 s
  PASS  bench        16 of 16 items passed, 159 s
  PASS  parasitics   3 of 3 items passed, 169 s
  PASS  rtl          6 of 6 items passed, 172 s
  PASS  electrical   25 of 25 items passed, 197 s
  PASS  slack        90 of 90 items passed, 198 s
  PASS  corners      17 of 17 items passed, 201 s
  PASS  crossings    25 of 25 items passed, 204 s
  PASS  macros       11 of 11 items passed, 206 s
  PASS  power        5 of 5 items passed, 249 s
  PASS  gatesim      22 of 22 items passed, 261 s
  PASS  coverage     6 of 6 items passed, 273 s
  PASS  clocks       32 of 32 items passed, 360 s
  PASS  constrained  33 of 33 items passed, 360 s
  PASS  exceptions   3 of 3 items passed, 361 s
  PASS  sdc          40 of 40 items passed, 364 s
  PASS  lvs          7 of 7 items passed, 372 s
  PASS  routing      6 of 6 items passed, 412 s
  PASS  ir           3 of 3 items passed, 450 s
  PASS  mutants      2 of 2 items passed, 827 s
  PASS  drc          3 of 3 items passed, 1098 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ess_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Runs on the 3:2 outline
-----------------------

Each level was run whole, one at a time, from a clean worktree of the commit
named, with ``-j 6`` or ``-j 8`` and ``--record``, on the layouts that the
flow of that commit wrote (``make final-lane``, ``make final-top``). A check
marked OPEN failed only on items that ``signoff/pending`` lists. Notes are
left out.

ess_lane: SIGNOFF PASS (commit f256353)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

25 minutes on 6 cores, on the 250.128 x 150.120 um lane of commit 1208ca6's
flow, with the bench that catches every top-level mutant and the power
window. Setup +15.0 ps and hold +5.1 ps over all modes and corners; static
drop 0.246% on VDD and 0.261% on VSS (limit 0.5%); 158.7 mW at TT over the
bench's steady shaped window; 0 DRC violations (62,374 markers in 13 rules
that the kit's stock blocks break too, which the command does not judge). A
run of the same layout at commit 075de2a, before the power window, gave the
same timing and 146.2 mW over the whole bench run.

::

  signoff 1.6d: ess_lane (block, asap7); logs in build/new/signoff/ess_lane
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 24 s
  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  grid         7 of 7 items passed, 42 s
  PASS  design       14 of 14 items passed, 58 s
  PASS  lvs          7 of 7 items passed, 148 s
  PASS  crossings    6 of 6 items passed, 218 s
  PASS  equiv        6 of 6 items passed, 260 s
  PASS  macros       11 of 11 items passed, 260 s
  PASS  coverage     4 of 4 items passed, 450 s
  PASS  electrical   19 of 19 items passed, 455 s
  PASS  parasitics   3 of 3 items passed, 457 s
  PASS  corners      14 of 14 items passed, 458 s
  PASS  slack        72 of 72 items passed, 458 s
  PASS  bench        14 of 14 items passed, 730 s
  PASS  routing      6 of 6 items passed, 784 s
  PASS  rtl          6 of 6 items passed, 816 s
  PASS  power        3 of 3 items passed, 1101 s
  PASS  exceptions   3 of 3 items passed, 1214 s
  PASS  constrained  26 of 26 items passed, 1214 s
  PASS  clocks       15 of 15 items passed, 1214 s
  PASS  sdc          29 of 29 items passed, 1215 s
  PASS  ir           2 of 2 items passed, 1294 s
  PASS  gatesim      22 of 22 items passed, 1321 s
  PASS  drc          3 of 3 items passed, 1393 s
  PASS  mutants      2 of 2 items passed, 1490 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ess_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ess_top: diagnostic run of commit 378e064
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

39 minutes on 6 cores, on run 42 of the run table, without ``--record``. It
failed crossings and record, and was open on ir:

* crossings: the entry for the scan inputs matched nothing once the
  constraints held ``scan_in`` at 0 in the functional modes (commit
  f256353 drops it).
* record: the figures moved with the outline (die 179,120 against 175,360
  um2, hold +3.0 against -24.7 ps, power 657.0 against 631.3 mW).
* ir: VDD 2.32% and VSS 3.57% at the sign-buffer macros.

Every other check passed, slack (90 of 90 items), clocks (32 of 32), sdc (40
of 40) and constrained (33 of 33) among them: the test-mode hold, the TAP's
port registers and the east output budget, open in the first pass, are
closed. An earlier run on run 39's layout had also missed shift hold at FF by
1.0 ps (one scan path from an east port register), the clk_core port-register
window by 1.4 ps (25 west port registers 35.2 ps ahead of the mean), and
bounded no crossing from the scan inputs, which a full false path had
removed; the 15 ps test-mode pads, the split port trees and the case
analysis mend those.

ess_top: run of commit 62d6153, stopped after ir
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run 47 of the run table, with the denser straps over the sign buffer. It
was stopped once it had shown its finding, before DRC and mutants. The
static drop on VDD passed (1.72% in a run with ``--only power,ir``) and VSS
read 2.79% with the lanes' current. Slack failed on hold at FF, which the
flow had read as met::

  FAIL  slack        88 of 90 items passed, 278 s
          fail hold/shaped/FF: -0.005725 ns (at least 0), u_lane3/amp_data[82] to u_datapath.u_realign3.stage_q[82]$_DFF_P_/D; 7 of 6481 endpoints miss, by 0.01437 ns in all
          fail hold/capture/FF: -0.005725 ns (at least 0), u_lane3/amp_data[82] to u_datapath.u_realign3.stage_q[82]$_DFF_P_/D; 7 of 6482 endpoints miss, by 0.01437 ns in all
  OPEN  ir           2 of 3 items passed, 852 s
          fail drop/VSS: 2.7899 % (at most 1.9), 19.5 mV at u_datapath.u_sign_buffer.g_ram[1].u_ram.u_macro (469.66, 182.4) [open]

The top's stages read one mode after another into one session, and
``read_sdc`` adds to what the session holds: after the bypass mode, its cut
lanes and held clamps stayed in force, so the routed repair never saw a path
from a lane. Commit 2b551a0 takes them back before each mode and pads the
lanes' outputs to 10 ps of hold at FF (20 pads).

``make signoff`` from a clean clone of commit 2b551a0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

71 minutes on 6 cores for the whole ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder: both
levels rebuilt from synthesis, their views, the lane's sign-off (SIGNOFF
PASS, the same figures as the run above), the top's, and the project's
checks. The top's run took 35 minutes; it is open only on the VSS drop.

::

  signoff 1.6d: ess_top (block, asap7); logs in build/signoff/ess_top
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 30 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    7 of 7 items passed, 34 s
  PASS  design       14 of 14 items passed, 48 s
  PASS  equiv        6 of 6 items passed, 135 s
  PASS  grid         9 of 9 items passed, 198 s
  PASS  crossings    25 of 25 items passed, 222 s
  PASS  rtl          6 of 6 items passed, 266 s
  PASS  parasitics   3 of 3 items passed, 331 s
  PASS  electrical   25 of 25 items passed, 333 s
  PASS  slack        90 of 90 items passed, 334 s
  PASS  corners      17 of 17 items passed, 336 s
  PASS  coverage     6 of 6 items passed, 368 s
  PASS  lvs          7 of 7 items passed, 390 s
  PASS  macros       11 of 11 items passed, 468 s
  PASS  power        5 of 5 items passed, 504 s
  PASS  bench        16 of 16 items passed, 505 s
  PASS  routing      6 of 6 items passed, 530 s
  PASS  clocks       32 of 32 items passed, 721 s
  PASS  constrained  33 of 33 items passed, 721 s
  PASS  exceptions   3 of 3 items passed, 721 s
  PASS  sdc          40 of 40 items passed, 723 s
  PASS  gatesim      22 of 22 items passed, 746 s
  OPEN  ir           2 of 3 items passed, 746 s
          fail drop/VSS: 2.7917 % (at most 1.9), 19.5 mV at u_datapath.u_sign_buffer.g_ram[1].u_ram.u_macro (469.66, 182.4) [open]
  PASS  mutants      2 of 2 items passed, 1645 s
  PASS  drc          3 of 3 items passed, 2085 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN ess_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks in the same run:

============================  ==========================================================
Step                          Result
============================  ==========================================================
views, views-check            views written; the check fails on two items, the top's
                              test-mode setup at SS (1,795.1 ps from the views against
                              1,807.3 ps at the sign-off, 10 ps allowed); every other
                              comparison passes, the shaped mode's setup at SS at
                              exactly the 10 ps allowed (+0.1 against +10.1 ps)
sims, sims-netlist            pass, each deliberate fault caught
flat-timing                   pass in every mode; shaped setup +1.5 ps at SS (a
                              lane-to-spine path), hold +15.1 ps at FF
equiv-lane-final, -top-final  proved
scan-independence             proved on both levels' synthesized and routed netlists
check-floorplan, check-slack  pass (the top's -5.3 ps at global route listed)
vt-share                      lane 16.3%, top 15.5% (at most 32%)
ir-peak                       fails: VSS 3.84% at 1.25 times peak (limit 3%); VDD 2.23%,
                              VDD_S 0.85% pass
============================  ==========================================================

``make signoff`` therefore ends with ``signoff: FAIL in views-check
ir-peak``.

IR drop at the top
~~~~~~~~~~~~~~~~~~

Every run below reads the top's drop at the bench's steady shaped window,
where the three sign-buffer macros draw about 8.2 mW each. A grid study on the
placed design (``runs/ir_placed_study.rst``) put most of the VDD drop in the
macros' own M4 pins and their vias, and most of the VSS drop in the M6 pairs
and the mesh to VSS bumps 46 um away.

=============================================  ==========  ===========  ==============
Grid                                           VDD         VSS          Kept
=============================================  ==========  ===========  ==============
first pass, checkerboard bumps (whole run)     3.81%       3.04%        --
spine row of VDD bumps, VSS rows, 25 um bumps  2.32%       3.57%        yes
sign buffer 50 um apart, a bump over each      2.57%       3.04% (1)    no (overflow)
M5 over the macros 2.5 times denser, second    1.72%       2.79%        yes
M7 straps over x = 400 to 500 um                           2.55% (1)
=============================================  ==========  ===========  ==============

(1) From a run with ``--only power,ir`` on a scratch build, in which the
lanes' power was not found, so VSS carries the top's own current only; the
whole run above gives the figure with the lanes.

First pass (commit 8e71ad6)
---------------------------

Both levels were run whole, one at a time, with ``signoff run
signoff/ess_lane.toml -j 6 --record`` and then ``signoff run
signoff/ess_top.toml -j 6 --record``, on the layouts that the flow wrote at
commit 8e71ad6 (the lane's files are unchanged since commit f9c5be5). Their
figures are in ``runs/signoff.csv``. A check marked OPEN failed on items that
``signoff/pending`` lists; the excerpts below cut those rows' reasons to
``[open]``. Notes are left out.

ess_lane: SIGNOFF PASS
~~~~~~~~~~~~~~~~~~~~~~

22 minutes on 6 cores. Setup +17.1 ps and hold +6.1 ps over all modes and
corners; static drop 0.454% on VDD and 0.335% on VSS (limit 0.5%); 146.3 mW
at TT on the workload; 0 DRC violations (63,025 markers in 13 rules that the
kit's stock blocks break too, which the command does not judge).

::

  signoff 1.6d: ess_lane (block, asap7); logs in build/signoff/ess_lane
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 25 s
  PASS  size         2 of 2 items passed, 35 s
  PASS  grid         7 of 7 items passed, 35 s
  PASS  structure    7 of 7 items passed, 39 s
  PASS  design       14 of 14 items passed, 55 s
  PASS  lvs          7 of 7 items passed, 124 s
  PASS  crossings    6 of 6 items passed, 268 s
  PASS  equiv        6 of 6 items passed, 300 s
  PASS  macros       11 of 11 items passed, 591 s
  PASS  parasitics   3 of 3 items passed, 674 s
  PASS  electrical   19 of 19 items passed, 675 s
  PASS  slack        72 of 72 items passed, 676 s
  PASS  corners      14 of 14 items passed, 676 s
  PASS  rtl          6 of 6 items passed, 702 s
  PASS  routing      6 of 6 items passed, 761 s
  PASS  bench        14 of 14 items passed, 762 s
  PASS  power        3 of 3 items passed, 862 s
  PASS  gatesim      22 of 22 items passed, 951 s
  PASS  coverage     4 of 4 items passed, 985 s
  PASS  ir           2 of 2 items passed, 1010 s
  PASS  drc          3 of 3 items passed, 1191 s
  PASS  exceptions   3 of 3 items passed, 1306 s
  PASS  constrained  26 of 26 items passed, 1306 s
  PASS  clocks       15 of 15 items passed, 1306 s
  PASS  sdc          29 of 29 items passed, 1307 s
  PASS  mutants      2 of 2 items passed, 1351 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ess_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

ess_top: SIGNOFF OPEN
~~~~~~~~~~~~~~~~~~~~~

38 minutes on 6 cores; the last checks to end were mutants (at 35 min) and
DRC (at 38 min). The top is timed with the lane's timing views, and
the check ``levels`` takes the lane's run above, on the same stream.

::

  signoff 1.6d: ess_top (block, asap7); logs in build/signoff/ess_top
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 23 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    7 of 7 items passed, 29 s
  PASS  design       14 of 14 items passed, 40 s
  PASS  grid         9 of 9 items passed, 111 s
  PASS  equiv        6 of 6 items passed, 114 s
  PASS  crossings    26 of 26 items passed, 204 s
  PASS  bench        16 of 16 items passed, 245 s
  PASS  rtl          6 of 6 items passed, 250 s
  PASS  macros       11 of 11 items passed, 309 s
  PASS  coverage     6 of 6 items passed, 312 s
  PASS  parasitics   3 of 3 items passed, 325 s
  PASS  electrical   25 of 25 items passed, 326 s
  OPEN  slack        87 of 90 items passed, 326 s
          fail hold/shift/FF: -0.016278 ns (at least 0), u_datapath.u_east_port.east_data_q[561]$_DFF_PN0_/QN to u_datapath.u_east_port.shaped_q[1]$_DFF_PN0_/D; 14 of 6485 endpoints miss, by 0.1597 ns i
          fail hold/capture/TT: -0.006785 ns (at least 0), west_data[113] to u_datapath.u_west_port.data_q[113]$_DFF_P_/D; 29 of 6482 endpoints miss, by 0.1513 ns in all [open]
          fail hold/capture/FF: -0.024714 ns (at least 0), west_data[255] to u_datapath.u_west_port.data_q[255]$_DFF_P_/D; 117 of 6482 endpoints miss, by 0.7966 ns in all [open]
  PASS  corners      17 of 17 items passed, 326 s
  PASS  power        5 of 5 items passed, 330 s
  PASS  lvs          7 of 7 items passed, 374 s
  PASS  routing      6 of 6 items passed, 550 s
  OPEN  ir           1 of 3 items passed, 613 s
          fail drop/VDD: 3.8076 % (at most 1.9), 26.7 mV at u_datapath.u_sign_buffer.g_ram[2].u_ram.u_macro (471.82, 184.56) [open]
          fail drop/VSS: 3.0407 % (at most 1.9), 21.3 mV at u_datapath.u_sign_buffer.g_ram[1].u_ram.u_macro (443.74, 184.56) [open]
  PASS  gatesim      22 of 22 items passed, 803 s
  PASS  exceptions   3 of 3 items passed, 844 s
  OPEN  clocks       28 of 32 items passed, 844 s
          fail port_skew/shift/SS/tck: 0.64935 ns (at most 0.5), u_control.u_tap.dr_shift[0]$_DFFE_PN0P_/CLK at 0.1679, mean 0.8172; 9 of 60 port registers over [open]
          fail port_skew/shift/TT/tck: 0.51435 ns (at most 0.5), u_control.u_tap.dr_shift[0]$_DFFE_PN0P_/CLK at 0.1292, mean 0.6435; 9 of 60 port registers over [open]
          fail port_skew/capture/SS/tck: 0.64935 ns (at most 0.5), u_control.u_tap.dr_shift[0]$_DFFE_PN0P_/CLK at 0.1679, mean 0.8172; 9 of 669 port registers over [open]
          fail port_skew/capture/TT/tck: 0.51435 ns (at most 0.5), u_control.u_tap.dr_shift[0]$_DFFE_PN0P_/CLK at 0.1292, mean 0.6435; 9 of 669 port registers over [open]
  PASS  constrained  33 of 33 items passed, 844 s
  OPEN  sdc          36 of 40 items passed, 848 s
          fail output_delay/shaped: east_data[0], east_data[100], east_data[101] and 575 more: [0.4854, 0.7554] ns against the mean clock arrival at SS (min at most 0, max at least 0.27) [open]
          fail output_delay/bypass: east_data[0], east_data[100], east_data[101] and 575 more: [0.4854, 0.7554] ns against the mean clock arrival at SS (min at most 0, max at least 0.27) [open]
          fail output_delay/shift: east_data[0], east_data[100], east_data[101] and 575 more: [0.8172, 3.317] ns against the mean clock arrival at SS (min at most 0, max at least 2.5) [open]
          fail output_delay/capture: east_data[0], east_data[100], east_data[101] and 575 more: [0.8172, 3.317] ns against the mean clock arrival at SS (min at most 0, max at least 2.5) [open]
  PASS  mutants      2 of 2 items passed, 2120 s
  PASS  drc          3 of 3 items passed, 2283 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN ess_top (not signed off): 25 passed; open: ir, slack, clocks, sdc; not applicable: frozen, antenna, rebuilt, faults, record

Open classes, each a row of ``signoff/pending`` with its cause:

============================  ================================================================
Class                         Figure
============================  ================================================================
sdc: east output budget       578 east outputs timed from the clock port, 0.49 to 0.82 ns off
                              the locked budget's reference, the mean register arrival
slack: test-mode hold         capture -24.7 ps at FF and -6.8 ps at TT (west inputs, 117 and
                              29 ends); shift -16.3 ps at FF (east port registers into
                              ``shaped_q``, 14 ends)
clocks: TAP port registers    649 ps from the test modes' mean at SS, 514 ps at TT (limit
                              500 ps); 437 ps at FF passes
ir: VDD and VSS               3.81% and 3.04% at the spine's east end (limit 1.9%); VDD_S
                              0.58% passes
============================  ================================================================

An earlier whole run of the top, on the layout before its ports were
buffered (commit e232661's flow), was stopped during DRC. It had also failed
lock (an unlocked file moved the east budget to the pin), electrical (151
ports without a buffer, 65 pins over the slew limit on the test controls'
nets) and hold on lane-to-spine paths at TT and FF, from a lane derate meant
for a single view. Commits 89d3ec8 and 8e71ad6 mend those.

Runs for release 1.2
--------------------

Release 1.1 rebuilt. ``git archive 17376ed`` built by its own flow on 8
threads (lane and top to GDS in 14 minutes) gives the lane stream of the
release (sha256 318bc8c5c000) and a top DEF of sha256 43f017e2d269, which
``flow/eco/base.sha256`` records. Whole sign-offs of that build: the lane
passes 27 checks and the top 27. Each fails only ``record``, against the
17376ed copy of ``runs/signoff.csv``, which the release run's figures
replaced after that commit, and the top also ``levels``, which follows the
lane's verdict. The top reads the release's figures (setup +0.7 ps, hold
+7.4 ps, power 451.7 mW)::

    fail power_mw: 451.7, recorded as 707.16 (within 14.1)
    SIGNOFF FAIL ess_top (not signed off): 27 passed; failed: levels, record

Function checks of the new RTL (commit 8963168, ``--only
lock,design,bench,coverage,mutants``)::

    PASS  bench        17 of 17 items passed, 114 s
    PASS  coverage     6 of 6 items passed, 140 s
    PASS  mutants      2 of 2 items passed, 755 s

The ECO's layouts (``--only frozen,slack``):

==========  ======================================  ==========  ==================
Commit      Layout                                  frozen      setup at SS
==========  ======================================  ==========  ==================
ea49a89     repair free on every cell               not listed  -28.8 ps
583e130     base cells held, own clock branches     PASS        -5.0 ps
68659d1     west input buffers free, 8 ps margin    PASS        -0.8 ps
834cdaa     every west input buffer free, 20 ps     PASS        +6.1 ps
            margin, west hold buffers sized down
==========  ======================================  ==========  ==================

::

    PASS  frozen       10 of 10 items passed, 187 s
    FAIL  slack        88 of 90 items passed, 331 s
        fail setup/shaped/SS: -0.000799 ns (at least 0), west_data[528] to u_datapath.u_west_port.data_q[528]$_DFF_P_/D; 1 of 6562 endpoints miss, by 0.000799 ns in all

At commit 834cdaa (the slack check fails only on the two pending rows that
no longer fail, which that commit removes)::

    PASS  frozen       10 of 10 items passed, 129 s
    figures: period_ns=0.6779 setup_slack_ns=0.006079 hold_slack_ns=0.010323

Lane, ``signoff run signoff/ess_lane.toml --release`` on the lane that
``make lane-from-base`` takes from the rebuilt release 1.1 (stream sha256
318bc8c5c000), with the figures of release 1.1::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ess_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Whole top sign-off of commit 8e34150 (``signoff run signoff/ess_top.toml
--release``, main build). Every check that reported passed, frozen, slack,
power, IR, LVS, gatesim and the function checks included, except clocks::

    PASS  frozen       10 of 10 items passed, 230 s
    PASS  slack        90 of 90 items passed, 684 s
    PASS  power        5 of 5 items passed, 811 s
    PASS  lvs          7 of 7 items passed, 1038 s
    PASS  ir           3 of 3 items passed, 1604 s
    PASS  gatesim      24 of 24 items passed, 1779 s
    FAIL  clocks       28 of 32 items passed, 1821 s
        fail slew/shaped/TT: 68.967 ps (at most 60), u_control.u_power_seq.count[4]$_DFF_PN0_/CLK; 42 of 4548 pins over

The run was stopped before drc, mutants and record reported, since the
layout that it judged was being replaced. Commit e66f470 gives the leaves
that took the new registers buffers of their own; the sign-off's slack check
passes on its layout (90 of 90 items).

Commit e66f470 (``--only frozen,slack,clocks``; frozen failed here only
because this run read the frozen section of the commit before, which did not
list the five new leaf buffers; the whole run below reads the regenerated
one)::

    PASS  slack        90 of 90 items passed, 280 s
    PASS  clocks       32 of 32 items passed, 1100 s
    figures: period_ns=0.6779 setup_slack_ns=0.00348 hold_slack_ns=0.009172

Whole top sign-off of commit e66f470 (``signoff run signoff/ess_top.toml
--release``, main build). 26 checks passed before this record was written;
drc, mutants, goals, faults and record had not reported::

    PASS  frozen       10 of 10 items passed, 217 s
    PASS  lvs          7 of 7 items passed, 916 s
    PASS  gatesim      24 of 24 items passed, 1583 s
    PASS  clocks       32 of 32 items passed, 1632 s
    PASS  sdc          40 of 40 items passed, 1636 s

The lane's sign-off report was missing from the build folder during that
run, so its power and IR checks counted the lanes at 0 W (VDD_S 0.00%).
Power, IR and levels again with the lane's report in place (``--only
power,ir,levels``)::

    PASS  power        5 of 5 items passed, 288 s
    PASS  ir           3 of 3 items passed, 855 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=452.07

IR drop at the workload: VDD 1.10%, VDD_S 0.33%, VSS 1.67%.

First ``make signoff`` of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 7ef0908
(layout of e66f470) with an empty build folder took 75 minutes. It rebuilt release 1.1 (checksums match), took its lane, and built
the ECO top with the figures of ``runs/ess_top_eco.rst``. Both levels gave
SIGNOFF PASS (lane 28 checks, top 30 with frozen 10 of 10; record wrote the
figures now in ``runs/signoff.csv``), and every project step passed but one:
``check-slack`` failed with ``no report
build/ess_top/reports/place_worst_slack.txt``, since the ECO top has no
placement stage of its own, and ``check-floorplan`` had printed ``no placed
top yet`` and passed without checking the top. Commit b5ccf38 takes the
placement slack from release 1.1's report, as for the global route, checks
the top's final DEF, and fails when it is missing; on that build both pass
(top placement +56.7 ps, channel 11.23 um).

Release run of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a clean clone of commit b5ccf38 (layout of e66f470)
with an empty build folder, with ``runs/signoff.csv`` as that commit holds
it, took 72 minutes and ended ``signoff: every step passed``. The
layout is the same as that of the first run (the ECO's figures, the top
stream sha256 923516d4bdc1, the lane's 318bc8c5c000), and every figure that
both runs print is the same; the README's tables and its section Release 1.2
give this run's figures. Both levels give SIGNOFF PASS, the record check
comparing every figure::

  signoff 1.6d: ess_lane (block, asap7); logs in build/signoff/ess_lane
  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 173 s
  PASS  slack        72 of 72 items passed, 208 s
  PASS  clocks       15 of 15 items passed, 690 s
  PASS  bench        14 of 14 items passed, 861 s
  PASS  power        3 of 3 items passed, 890 s
  PASS  drc          3 of 3 items passed, 924 s
  PASS  gatesim      22 of 22 items passed, 940 s
  PASS  ir           2 of 2 items passed, 1031 s
  PASS  mutants      2 of 2 items passed, 1048 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS ess_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

  signoff 1.6d: ess_top (block, asap7); logs in build/signoff/ess_top
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       10 of 10 items passed, 96 s
  PASS  crossings    26 of 26 items passed, 96 s
  PASS  equiv        6 of 6 items passed, 120 s
  PASS  rtl          6 of 6 items passed, 219 s
  PASS  slack        90 of 90 items passed, 264 s
  PASS  bench        17 of 17 items passed, 307 s
  PASS  power        5 of 5 items passed, 388 s
  PASS  lvs          7 of 7 items passed, 428 s
  PASS  gatesim      24 of 24 items passed, 566 s
  PASS  clocks       32 of 32 items passed, 620 s
  PASS  sdc          40 of 40 items passed, 622 s
  PASS  routing      6 of 6 items passed, 658 s
  PASS  ir           3 of 3 items passed, 676 s
  PASS  mutants      2 of 2 items passed, 1447 s
  PASS  drc          3 of 3 items passed, 1719 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  figures: synth_cells=15945 cell_area_um2=3854.5 wire_length_um=6.572e+05 power_mw=452.07 period_ns=0.6779 setup_slack_ns=0.00348 hold_slack_ns=0.009172 timed_endpoints=33407
  SIGNOFF PASS ess_top: 31 passed; not applicable: antenna, rebuilt, faults

The checks left out above passed too (the whole lists are in each run's
``report.json``). The top's frozen items: ports, pins, pin order, outline,
placement, clock tree, M8, V8 and M9 with 0 changes, and no ``except`` name
without a change. Its IR items: VDD 1.0971%, VDD_S 0.32571% and VSS 1.6713%
(at most 1.9). Its mutants: 30 of 30 (all) and 19 of 20 (control; the
survivor holds the unchanged lane table port's request condition at 1).

The project's checks in the same run:

============================  ==========================================================
Step                          Result
============================  ==========================================================
eco-base, lane-from-base      PASS: release 1.1 rebuilt from commit 17376ed in 12 minutes,
                              top DEF and lane stream match ``flow/eco/base.sha256``
final-top, gds-top            the ECO of ``runs/ess_top_eco.rst``: 1,826 cells added,
                              789 removed, 608 resized, 44 moved, 0 router markers
views, views-check            PASS: the top's worst slack through its views within
                              2.6 ps of the sign-off's in every mode and corner (shaped
                              SS setup 3.6 ps against 3.5), the lane's port slack
                              within 7.9 ps (tolerance 10), every timed port with an
                              arc in its mode's view
sims                          PASS, each deliberate fault caught; power-fault 32 of 32
                              cases
sims-netlist                  scan through every chain, the power sequence and the 32
                              supply-fault cases on the final netlists PASS, each
                              deliberate fault caught
flat-timing                   PASS in every mode: shaped setup +5.3 ps at SS, outputs
                              +31.2 ps setup and +40.9 ps hold under the conservative
                              reading, hold +12.6 ps (shift, FF)
equiv-lane-final,             the routed netlists proved equal to the RTL
equiv-top-final
scan-independence-lane, -top  PASS on the synthesized and the final netlists
check-floorplan               PASS at both levels, the top on its final DEF (channel
                              11.23 um, 1.46:1)
check-slack                   every stage met: top placement +56.7 ps and global
                              route +20.9 ps (release 1.1's), final +4.4 ps
vt-share                      lane 16.3%, top 17.6% SLVT (at most 32%)
ir-peak                       PASS at SS: VDD 1.393%, VDD_S 0.714%, VSS 2.416% (3%)
power-modes                   shaped 452.1 mW (estimates 392.9), bypass 55.7 mW
                              (39.0), shift 46.4 mW (34.3)
============================  ==========================================================

Release bars of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release run, ``signoff run --release`` ran on each level in the
same clone, one after the other, with ``-j 8`` and its own ``--out``
(``build/signoff_release/NAME``), the top beside the lane's whole run of the
release run. Both give SIGNOFF PASS with nothing open, the record check
comparing every figure with ``runs/signoff.csv``. The lane took 20 minutes
and the top 33::

  signoff 1.6d: ess_lane (block, asap7); logs in build/signoff_release/ess_lane
  PASS  mutants      2 of 2 items passed, 1176 s
  PASS  ir           2 of 2 items passed, 1197 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS ess_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

  signoff 1.6d: ess_top (block, asap7); logs in build/signoff_release/ess_top
  PASS  frozen       10 of 10 items passed, 109 s
  PASS  slack        90 of 90 items passed, 307 s
  PASS  clocks       32 of 32 items passed, 725 s
  PASS  ir           3 of 3 items passed, 926 s
  PASS  mutants      2 of 2 items passed, 1645 s
  PASS  drc          3 of 3 items passed, 1963 s
  PASS  record       23 of 23 items passed, 0 s
  figures: period_ns=0.6779 setup_slack_ns=0.00348 hold_slack_ns=0.009172 power_mw=452.07
  SIGNOFF PASS ess_top: 31 passed; not applicable: antenna, rebuilt, faults
