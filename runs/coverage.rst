RTL coverage
============

Coverage is measured by the sign-off's coverage check over all eleven runs
of the testbench, with line and branch coverage of the RTL in the simulator.
Both arms of every ``if`` and ``?:`` and every case item count as branches,
and the four lanes count once. The lane is measured on its own level as
``u_lane0`` inside the top's testbench, so the lane figures below cover only
the lane's modules. The bar is 90% of lines and of branches at each level.
Neither level holds a module to toggles, so the check gives no toggle figure.

Results
-------

=========  ===============  ===================  =================
Level      State            Lines                Branches
=========  ===============  ===================  =================
ess_lane   before           99.53% (423/425)     99.47% (187/188)
ess_lane   after            100% (423/423)       100% (187/187)
ess_top    before           98.89% (1072/1084)   96.25% (514/534)
ess_top    after            100% (1077/1077)     100% (530/530)
=========  ===============  ===================  =================

The after rows have the exclusions below. Without them, the points that they
take out (one in the lane, five at the top) are the only ones left uncovered.

Both levels already passed the bar before this work. The holes that remained
were reachable states of the TAP controller, two arms of the register port's
handshake on the ``cfg_clk`` side, and three places that no input reaches.

Added stimulus
--------------

The runs are the same eleven, and every earlier check is kept.

* Run ``tap`` shifts the instruction and data registers through Pause-IR and
  Pause-DR, entering and leaving each pause by Exit1 and Exit2, and scans a
  data register of no bits (Capture-DR to Exit1-DR). A BYPASS pattern and
  the IDCODE shifted in two parts must equal an unbroken shift, and the
  IDCODE must still read right after the empty scan.
* Run ``resets`` raises a second request well into a long core reset. The
  ``cfg_clk`` side must refuse it by its own wait (``reg_err``) within 20
  ``cfg_clk`` cycles. The first request of that reset is cut off by the
  reset's lost flag, so the wait had never expired before.
* Run ``tables`` holds ``reg_req`` eight ``cfg_clk`` cycles past
  ``reg_ack`` on a refusal, on writes and on a read. ``reg_ack``,
  ``reg_err`` and ``reg_rdata`` must stand until the request falls. The same
  hold on the slice 7 write of an auto-commit must commit once and step
  TBL_ADDR by one, and the committed word is fetched back.
* Run ``tables`` also stages a word in one engine of one lane without auto
  commit, reads every staged slice twice, commits it by TBL_CMD = 1 and
  fetches it back. The bench had used TBL_CMD = 1 only where it is refused.

Each new check was seen to fail on a faulty copy of the RTL outside the
repository. Exit2-DR stepping to Pause-DR instead of Shift-DR failed both
paused shifts of the data register. A ``cfg_clk`` side that leaves its done
state without waiting for the request to fall replayed the held accesses
and failed the hold checks. A ``cfg_clk`` side that never refuses by its
wait failed the new request in the core reset. A lane table port that
stages the request's data for every operation, not for stage writes alone,
failed both reads of each staged slice and the fetch after the commit.

Exclusions
----------

These are the exclusions of the sign-off configurations (``ess_lane`` has the
first only).

===================  ==================  ===========================================================
Module               Text                Reason
===================  ==================  ===========================================================
ess_lane_table_port  ``default:``        the state register has five codes, and the other three
                                         come only from a scan shift
ess_reg_core         ``default:``        the access state register has six codes, and the other two
                                         come only from a scan shift
ess_reg_core         ``if (table_err)``  the register file refuses every table access that a lane
                                         would refuse, and the open window keeps the engines free
                                         of jobs, so no lane refusal reaches this branch
===================  ==================  ===========================================================

A lane refuses a table operation while a job or BIST holds its engines, for
a count word above 63, or for an engine beyond those fitted. The register
file refuses the same access first: the window opens only with traffic
stopped and no BIST running, shaped mode and BIST starts are refused while
it is open, the count word is checked against the same limit, and all eight
engines are fitted. The branch stays in the RTL as a guard.

Mutants and bench time
----------------------

The mutants check draws the same mutants as before, because the RTL did not
change. The top's eight survivors of the earlier run are now all caught, by
the runs in the table below. Both levels were already above the bars (85% of
30 and 70% of 20).

=========  ==========  ===========  ===============  ================
Level      All before  All after    Control before   Control after
=========  ==========  ===========  ===============  ================
ess_lane   27 of 30    not rerun    19 of 20         not rerun
ess_top    27 of 30    30 of 30     15 of 20         20 of 20
=========  ==========  ===========  ===============  ================

The after row comes from ``signoff run signoff/ess_top.toml --only
mutants,bench,coverage -j 2``, which passed all three checks (mutants
1,053 s, bench 184 s, coverage 180 s, with lines and branches still at
100%). Mutant 20, an inverted address bit of one count macro, stays set
aside by the check's rule. The lane's mutants were not run again, and its
bench passed with ``--only design,bench``.

======  =========================================================  ======  =============================================
Mutant  Change                                                     Run     Check that fails
======  =========================================================  ======  =============================================
4       ``compared_segment`` of one accountant never reset         scan    response after a pulse of ``rst_n``
12      sign-buffer BIST without reads in elements 1 to 4          bist    sign-buffer BIST length
26      first stage of the ``cfg_rst_n`` synchronizer never reset  resets  request held across the ``cfg_rst_n`` release
92      lane 0's table port loads its engine number every cycle    scan    response after a capture edge
95      sign-buffer BIST busy without its three-cycle tail         bist    sign-buffer BIST length
101     sign-buffer BIST reading and writing in element 5          bist    sign-buffer BIST length
105     lane 2's BIST drain counter set at each element end        scan    state in the middle of a BIST
108     the distributor's ``in_frame_q`` never reset               scan    response after a pulse of ``rst_n``
======  =========================================================  ======  =============================================

Four of them change only the length of a BIST or of a reset release, by 1 to
256 ``clk_core`` cycles or by one ``cfg_clk`` cycle, which the bench had not
measured. Run ``bist`` now times a sign-buffer BIST and a lane BIST to the
cycle. It locks ``cfg_clk`` to ``clk_core`` (8 cycles a period) so that the
write that starts BIST and a later read of BIST_CTRL meet the crossing in
the same phase, and places the read an exact number of cycles after the
write. BIST_CTRL.busy must read 1 one cycle before the end and 0 at the end:
647 cycles for the sign buffer alone and 2,569 for the four lanes. Mutant 12
ends 256 cycles early, 95 three cycles early and 101 64 cycles late. Run
``resets`` now asks that a request held across the ``cfg_rst_n`` release be
acknowledged at least four ``cfg_clk`` cycles later than the quickest plain
request, two for the reset synchronizer and two for the handshake
synchronizers, which restart as if the core were busy. The bench saw 8
against 4, and mutant 26 gives 7. The specification gives none of these
lengths yet, so the bench holds those of the RTL.

The other four show at no port in shaped or bypass mode, only through the
scan chains. A core reset always lasts at least two clock edges behind its
synchronizer, and the lanes are clocked in reset for 16 cycles of the power
sequence, so a flop that lost its reset is reloaded from reset flops before
the reset ends. Lane 0's table port uses its engine number only while an
operation runs, and the register file changes that input only when an
access executes, never during an operation. The lane BIST reads its drain
counter only after its last element has set it. Run ``scan`` therefore now
compares seven responses with those of the RTL in
``tests/cases/scan_response.hex``: the state taken in the middle of a BIST,
a seeded pattern and its complement after a pulse of ``rst_n`` between two
``tck`` edges, the same after a pulse of ``cfg_rst_n``, and two patterns
after one capture edge each. The chains are first flushed with zeros, and
the block is reset, powered up and put through BIST, so every flop and macro
word is known. ``make scan-response`` writes the file from the scan run with
``+scan_record``, in the four-state simulator, which gave the same responses
as Verilator. The same runs passed on the top's synthesized and final
netlists from random and all-ones starts, and ``scan`` and ``bist`` on the
lane's final netlist, in builds made like the check's gate runs outside it.
Each new check was seen to fail on the mutants that it answers, run one at a
time from the check's mutated netlist before the whole check.

The eleven runs took 15.8 s together at the top's bench check, against
13.4 s in the earlier run that left the eight survivors. Run ``scan`` grew from 63 to 217 us of simulated
time (0.9 s to 3.3 s), ``bist`` from 29 to 34 us. The watchdog now allows
400 us, because the scan run passes the earlier 200.

Not checked
-----------

* Toggle coverage, which neither level is held to.
* The scan-only state codes. The scan run shifts random bits and captures
  three cycles, and does not aim at them.
* Coverage of the netlists. Only the RTL is measured.
