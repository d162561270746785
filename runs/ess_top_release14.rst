Release 1.4: four port defects
==============================

Release 1.4 mends four defects of release 1.3's RTL (commit f27dd02) that
show at the block's ports. The top is built again from the mended RTL by the
whole flow (``make final-top``) on release 1.3's floorplan, pins, bump map and
grid. The lane's RTL changes in one line, and it synthesizes to release 1.1's
lane netlist byte for byte (``make lane-from-base``), so the lane's layout is
release 1.1's. The sections up to Not checked come from one build at 8
threads, on the layout of commit fb26cd2 (top stream sha256 1b6edbb6afbe, lane
stream 318bc8c5c000, release 1.3's), in which ``ess_top`` passed ENGINES to
the lanes. The section ENGINES from the package gives the released layout,
commit dfe1334's, where no instance passes ENGINES.

The defects
-----------

========================  ==============================================  ===========================================
Defect                    Mend (commit fb26cd2)                           Test (new bench, result on f27dd02)
========================  ==============================================  ===========================================
Core reset while an       A flag on the ``cfg_clk`` side, set at once     ``make sim-reg-resets``, case core_reset:
acknowledge crosses       by the synchronized core reset and cleared at   240 of 366 reset positions end without
back: ``reg_err`` 0       the edge that takes a request. An answer taken  ``reg_err``, all 5.00 to 14.75 ns after the
                          with it set ends with ``reg_err``, and          accepting edge
                          ``reg_rdata`` is masked by ``reg_err``
ENGINES below 8 never     ``ess_top`` passes ENGINES to the lanes. The    ``make sim-engines`` (ENGINES = 4): 6,405
reaches the lanes         lane table port refuses an engine beyond those  of 11,520 labels of engines 4 to 7 carry a
                          fitted only for a fetch or without              nonzero amplitude code, and BIST_LANEk reads
                          TBL_ADDR[12]. The BIST arbiter and BIST_LANEk   0x0000FFFF for 0x0F0F
                          count the fitted macros' done bits only
``cfg_rst_n`` under a     ``addr`` and ``we`` are taken at the accepting  ``make sim-reg-resets``, case cfg_reset:
table write moves it to   edge without a reset, as ``wdata`` was          25 of 808 positions write TBL_DATA0 in
slice 0                                                                   place of TBL_DATA4
BIST ended by a supply    All done rises once every masked lane has       ``make sim-bist-loss``: 60 of 180 cases show
loss reads done without   ended in full or been marked, a cycle after     a capture of 0x10 (all done, no fail),
fail at the TAP           any fail has settled                            sampled in cycle p+2 or p+3
========================  ==============================================  ===========================================

Each bench drives and reads only the block's ports. ``make
check-sims-catch-faults`` plants each defect back into a copy of the mended
RTL (``tests/faults/reset_flag.patch``, ``address_reset``, ``lane_engines``
and ``done_before_fail``), and each bench fails it by its own check with the
defect's symptom above. The benches pass on the mended RTL: sim-reg-resets 366 and 808 positions with none failing, sim-engines its
four cases, sim-bist-loss 1,731 captures judged with none done without fail.
The other RTL runs (``make sims``) and the fault runs (``make
check-sims-catch-faults``) pass again. ``make sim-clock-gates`` compares every
port with release 1.2's RTL, and its case rst_n_drain failed on 8 samples in
the first clean-clone run of ``make ci``: the rst_n pulse falls while a MODE
write's acknowledge crosses back, where release 1.2 answers without
``reg_err``. The bench now holds that access to the interface's answer
(commit 9241163) and compares every other port and sample as before. The supply runs' lane wrapper
(``tests/sim/power_lane.sv``) takes the new parameter and refuses any count
but 8, the count of the lane it wraps.

The new flag is in the scan chains, behind ``u_lost_sync``, so chain 15 grows
from 1,880 to 1,881 flops. ``tests/cases/scan_lengths.txt`` and
``tests/cases/scan_response.hex`` are written again from the RTL (``make
scan-lengths``, ``make scan-response``).

ENGINES and the sign-off
------------------------

The sign-off runs the lane where it stands, under the top's RTL, with the
top's testbench. It admits no parameter override of a hardened block, and
with ``ess_top`` passing ENGINES to the four lanes the lane's run ends
SIGNOFF OPEN:

* design fails ``bench/parameters``: "4 overrides of the design's
  parameters: rtl/ess_top.sv:215 ess_lane #, ...". The value passed is 8,
  the lane's default.
* gatesim, mutants, power and IR do not start: "the bench does not build:
  %Error-PINNOTFOUND: rtl/ess_top.sv:215:15: Parameter not found:
  'ENGINES'". These runs put the lane's netlist, or a mutated lane built
  without its parameter, under the top's RTL.
* record: ``power_mw`` is recorded but not measured.

Two other forms were tried in a scratch copy and judged by ``signoff run
--only design,bench,gatesim``. With the lanes in a generate block that passes
ENGINES only when it is below 8, the design check still counts the four
overrides of the branch that is not built, and Verilator still stops on them
(PINNOTFOUND at ``rtl/ess_top.sv:340``). The instance names also change to
``g_lanes.u_laneN``. With the synthesized top in place of the top's RTL around
the lane, design and bench pass, but the eleven runs take 978 s with the
cells' 10 ps flop delays, against the bench's 40 s. With zero-delay cell
models they take 152 s, and three runs fail on races in the netlist.

The items stay open as ``tool:`` rows in ``signoff/pending``, each with the
check of the project that stands in:

* The top's synthesis stops unless every parameter given to a lane equals the
  parameter the lane is built with (ENGINES = 8), and writes the instances
  without it. A lane built with 4 engines stops it: "synth: ess_lane is given
  ENGINES = 8, but is built with 4".
* ``make sims-netlist`` runs the scan, power and supply-fault benches on the
  top netlist with the four routed lane netlists, and the lane's rtl check
  proves its final netlist equal to the mended RTL.
* The top's mutants check draws over the lanes' modules as well.

The top's own checks all pass, but its levels check fails on the lane's OPEN
run (a ``tool:`` row). Without the lane run's power, the top's power and
drop analysis take the lanes from their Liberty views, which carry no power.
The top's power figure therefore leaves the lanes out, and its drop on VDD_S
reads 0%. The project's ``make ir-peak`` refuses a top whose drop leaves out
the lanes' current, and ``make power-modes`` needs the lane's power run.
Both fail for that reason, and with them ``make power-groups``.

Layout
------

==========================  ==============================  ==============================
Figure                      Release 1.3 (commit a91b467)    Release 1.4 (commit fb26cd2)
==========================  ==============================  ==============================
Synthesized cells           16,348                          16,332
Global route usage          19.14%                          19.19%
Global route overflow       601 tracks                      262 tracks (M2 152, M4 106,
                                                            M6 4)
Setup SS, flow final        +17.7 ps                        +26.7 ps
Hold SS / FF, flow final    +31.4 / +15.9 ps                +15.9 / +15.1 ps (capture)
Router markers              0                               0
SLVT share (make vt-share)  22.0%                           18.9%
==========================  ==============================  ==============================

The placement keeps release 1.3's shape, with the west third of the spine
nearly empty (``runs/ess_top_placed.png``). The flow's routed repair took
three rounds: 272 test-mode pads and 32 pads on the lanes' outputs in the
first, then 538 and 82 nets routed again.

Sign-off of the top
-------------------

``make signoff-top`` on this layout, run after the lane's OPEN run: 29 checks
pass, frozen 7 of 7 against release 1.1's final DEF included. Levels fails as
above. The record check failed on three figures of the new layout (cell area
4,009.3 against 4,163.1 um2, excepted endpoints 9,548 against 9,584, power
62.57 against 458.61 mW), and the record run (``--record``) writes them.

Worst slack by mode and corner from the slack check, with release 1.3's in
parentheses:

========  ======  ====================  ================
Mode      Corner  Setup (ps)            Hold (ps)
========  ======  ====================  ================
shaped    SS      +15.7 (+15.7)         +19.1 (+39.2)
shaped    TT      +109.6 (+108.3)       +18.6 (+25.5)
shaped    FF      +160.3 (+161.6)       +15.2 (+15.4)
shift     SS      +1,754.6 (+1,802.9)   +36.1 (+32.1)
shift     FF      +2,118.0 (+2,124.6)   +13.4 (+14.1)
capture   SS      +1,754.4 (+1,802.7)   +11.1 (+13.8)
capture   FF      +2,117.9 (+2,124.5)   +12.8 (+14.5)
========  ======  ====================  ================

The bypass mode equals the shaped mode, and the shift and capture setup
figures are those of the output ports' paths (the register paths have over
4.2 ns). The ``clk_core`` port window is 33.2 ps at SS of 33.9 ps (release
1.3: 22.5 ps), as the tree's mean moved from 560.4 to 578.6 ps at SS and the
west port registers sit at up to 611.8 ps. Coverage is 1,149 of 1,149 lines
and 560 of 560 branches, mutants 30 of 30 and 19 of 20 (the survivor is in
the lane table port, as in release 1.3).

Power and drop at SS, from the power and IR checks: the top's cells and
macros draw 62.57 mW in the shaped mode (release 1.3: 64.7 mW). VDD drops
1.09% and VSS 1.43%, both without the lanes' current. Taking the lane at
release 1.3's 98.48 mW, measured on the same lane netlist and layout with
the same bench, the block would draw 456.5 mW, within release 1.3's shaped
target of 456.6 mW. That sum is an estimate, not a sign-off figure.

Not checked
-----------

* The lane's gatesim, mutants, power and drop on this RTL (above).
* The top's drop on VDD_S and the lanes' share of VSS.
* Power of the bypass and shift modes on this layout (``make power-modes``).

ENGINES from the package
------------------------

Commit dfe1334 makes ENGINES a constant of the package ``ess_pkg``, which the
lane and the top both read, and instantiates the lanes, the control, the
register file, the BIST arbiter, the lane table port and the lane BIST with
no parameter. Commit c746f16 drops the synthesis script's check of the
lanes' parameters, which nothing passes any more. The function is unchanged:

* ``make sim-engines`` builds its block from a copy of the package with
  ENGINES = 4, and the bench fails a block of 8 engines ("the block has 8
  engines a lane; this bench needs 1 to 7"). Tables, labels (11,520 labels
  of engines 0 to 3 equal to the model, 11,520 of engines 4 to 7 with code
  0 and the west sign), bist_off and bist_loss pass. A copy of the package
  in which the constant is not found stops the run ("cannot set ENGINES =
  4").
* The fault ``tests/faults/lane_engines.patch`` now sizes the lanes by
  MAX_ENGINES instead of the block's ENGINES. The bench fails it: 24 east
  beats carry unknown data, and BOUND_ERR and PARITY_ERR read unknown.
* ``make sims``, ``make check-sims-catch-faults`` and ``make sims-netlist``
  pass.

The lane synthesizes to release 1.1's netlist byte for byte, so ``make
lane-from-base`` takes release 1.1's lane (stream 318bc8c5c000). The top's
netlist is logically the same but mapped differently (16,322 cells against
16,325), so the whole flow builds the top again, in 7 minutes at 8 threads:

==========================  ==============================  ==============================
Figure                      Commit fb26cd2                  Commit dfe1334 (released)
==========================  ==============================  ==============================
Global route usage          19.19%                          18.99%
Global route overflow       262 tracks (M2 152, M4 106,     416 tracks (M2 89, M3 4, M4 90,
                            M6 4)                           M6 233)
Setup SS, global route      +0.2 ps                         -10.5 ps, TNS -339.7 ps
Setup SS, flow final        +26.7 ps                        +21.9 ps
Hold, flow final            +15.1 ps (FF)                   +15.4 ps (shift, FF)
Router markers              0                               0
SLVT share (make vt-share)  18.9%                           19.9%
Top stream sha256           1b6edbb6afbe                    ea6bb52f12e8
==========================  ==============================  ==============================

The global route's worst ends after repair are index lines into the lanes:
from the VDD_S good synchronizer through the ``lanes_ready`` gate (an OR, an
AND and ten buffers across the spine) to ``idx_data[23]`` of lane 0, and from
the trunk stage's index registers. The routed repair ends at +21.9 ps, and
the stage slack is a project row (``signoff/pending``, ess_top_groute_slack),
as is the overflow. The flow's routed repair took three rounds: 115
test-mode pads, then 427 and 110 nets routed again.

Sign-off
~~~~~~~~

``signoff run signoff/ess_lane.toml -j 6 --record``: SIGNOFF PASS, 28 checks.
The design check passes bench/parameters with no pending row (14 of 14). The
lane's gatesim (22 of 22: eleven tests on the synthesized and on the routed
netlist), mutants (28 of 30 all, 20 of 20 control), power and IR run again
and pass. Power (98.48 mW) and drop (VDD, the top's VDD_S, 0.243%; VSS
0.257%; at most 0.5%) equal release 1.3's figures for this lane. The two surviving mutants are a
lockup latch's clock held at 0 (``g_lockup[7]``), which leaves the latch
always open and, by reasoning, not proof, cannot show in a zero-delay run, and the table port's ``pending`` held at 1 in
the read data's logic.

``signoff run signoff/ess_top.toml -j 12 --record``: SIGNOFF PASS, 30 checks,
levels included (the lane's run says PASS), frozen 7 of 7, slack 90 of 90,
clocks 32 of 32, crossings 27 of 27, coverage 1,149 of 1,149 lines and 560
of 560 branches, mutants 30 of 30 and 19 of 20 (the survivor in the lane
table port's request condition, as before). The record run wrote the new
figures to ``runs/signoff.csv``.

========  ======  ====================  ================
Mode      Corner  Setup (ps)            Hold (ps)
========  ======  ====================  ================
shaped    SS      +20.0                 +17.4
shaped    TT      +123.7                +19.3
shaped    FF      +164.4                +16.0
shift     SS      +1,753.2              +35.8
shift     TT      +1,972.4              +25.8
shift     FF      +2,097.4              +16.0
capture   SS      +1,753.0              +12.3
capture   TT      +1,972.2              +14.2
capture   FF      +2,097.3              +13.2
========  ======  ====================  ================

The bypass mode equals the shaped mode; the shift and capture setup figures
are the output ports' paths (the register paths have over 4.2 ns). The
``clk_core`` port window is 18.8 ps of 33.9 ps at SS, around a mean of
554.9 ps.

Power and drop at SS, now with each lane counted at its own run's 98.48 mW:
the block draws 455.94 mW in the shaped mode (the top's own cells and macros
62.03 mW), within release 1.3's target of 456.6 mW. The drop at the workload
is VDD 1.088%, VDD_S 0.326% and VSS 1.638% (at most 1.9%).

The project's steps on this layout:

============================  ==========================================================
Step                          Result
============================  ==========================================================
make ir-peak                  PASS: VDD 1.382%, VDD_S 0.714%, VSS 2.376% at 1.25 times
                              peak (at most 3%)
make power-modes              shaped 455.9 mW (this run's own sessions 456.5 mW, lane
                              +0.12% and top +0.13% on the sign-off's), bypass 25.4 mW,
                              shift 46.3 mW; with the macros at their estimates 396.7,
                              25.0 and 34.2 mW
make power-groups             PASS, groups add up to the session's total; shaped top
                              62.12 mW, bypass 25.39 mW
make flat-timing              every mode passes; shaped setup +19.5 ps at SS, hold
                              +12.6 ps (shift, FF)
make views, views-check       PASS
make spef-compare             top C +8.6% over all nets, R -1.0%
make sims-netlist             PASS, each bad netlist caught
equivalence, scan inputs      both levels' routed netlists equal to the RTL; scan
                              independence PASS at both levels
make check-floorplan          PASS, channel 11.23 um
make check-slack              PASS, the top's global route listed
make vt-share                 top SLVT 19.9% (at most 32%)
============================  ==========================================================

