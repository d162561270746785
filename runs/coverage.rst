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
change, and both levels stay above the bars (85% of 30 and 70% of 20).

=========  ==========  ===========  ===============  ================
Level      All before  All after    Control before   Control after
=========  ==========  ===========  ===============  ================
ess_lane   27 of 30    27 of 30     18 of 20         19 of 20
ess_top    27 of 30    27 of 30     15 of 20         15 of 20
=========  ==========  ===========  ===============  ================

The lane's control survivor at ``ess_lane_table_port.sv:138``, which stages
the request's data for every operation, is now caught by the double read of
the staged slices. At the top, the mutants check ran 1,874 s on 2 cores.

The eleven runs took 25.5 s together in the simulator at the lane's sign-off
and 30.1 s at the top's, which ran beside the mutant builds, against 29.1 s
before. Run ``tables`` grew from 34 to 37 us of simulated time, and runs
``tap`` and ``resets`` by about 1 to 2 us each.

Not checked
-----------

* Toggle coverage, which neither level is held to.
* The scan-only state codes. The scan run shifts random bits and captures
  three cycles, and does not aim at them.
* Coverage of the netlists. Only the RTL is measured.
