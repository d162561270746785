Scan inputs in functional mode
==============================

The scan chains enter the top through ``scan_in[15:0]`` and each lane through
its own ``scan_in[7:0]``. Synthesis folds the scan muxes into complex gates
with the functional data (at the top, ``_24803_`` is an ``OA222x2`` that takes
both ``scan_in[0]`` and ``west_data[0]``), so case analysis on ``scan_en``
does not cut these paths, and the timer times ``scan_in`` into ``clk_core``
registers in the functional modes. The proof below shows that with
``test_mode`` and ``scan_en`` at 0 no register, output or macro pin of either
level depends on a ``scan_in`` bit. It is the written reason for leaving the
scan inputs out of functional-mode timing.

Formulation
-----------

Each netlist is compared with itself. In the golden copy every ``scan_in``
bit is tied to 0, and in the candidate the ports are free inputs. Both copies
hold ``test_mode`` and ``scan_en`` at 0. Registers pair by name and are
compared at every pin (data, clock, clear and preset), together with every
output bit and every macro pin, in the checker's strict mode from any state.
A pass therefore holds in every state and for any sequence on ``scan_in``,
not only in the states that reset reaches.

At the top the four lanes are black boxes. Their ``scan_in`` pins are tied to
0 in both copies, which the lane's own proof covers. Their ``test_mode`` and
``scan_en`` pins are tied to 0 in the golden only, so the top's proof also
shows that the top holds them at 0, which is the condition of the lane's
proof.

You run the proofs with ``make scan-independence-lane`` and ``make
scan-independence-top``. Each proves the level's ``synth.v`` and then its
``final.v``, and writes ``build/<level>/logs/scan_synth.log`` and
``scan_final.log``.

Results
-------

The run was ``make THREADS=4 scan-independence-lane scan-independence-top``
at commit 055fb36, 7.7 s for the four proofs, with at most 382 MB for one
proof. The routed netlists are the files that ``make equiv-lane-final`` and
``make equiv-top-final`` proved equal to the RTL.

=========  ========  ============  ======  =========  =============  ======  ==========  ==========  ======
Level      Netlist   SHA-256       Cells   Registers  Register pins  Output  Macro and   Verdict     Proof
                                                                     bits    lane pins
=========  ========  ============  ======  =========  =============  ======  ==========  ==========  ======
ess_lane   synth.v   50c96ea2695e  31,427  6,459      14,076         187     2,720       EQUIVALENT  1.3 s
ess_lane   final.v   15c160dd7ee5  37,947  6,459      14,076         187     2,720       EQUIVALENT  1.2 s
ess_top    synth.v   14bbad9844a7  15,497  4,500      11,096         630     2,232       EQUIVALENT  0.8 s
ess_top    final.v   f9463d6fae0f  33,080  4,500      11,096         630     2,232       EQUIVALENT  1.2 s
=========  ========  ============  ======  =========  =============  ======  ==========  ==========  ======

The SHA-256 column gives the first 12 digits of each netlist. Cells leave out
fill, tap and decap cells, which the checker drops (64,016 in the routed lane
and 98,436 in the routed top, exactly their count of such cells). The
registers include the lane's 8 lockup latches. The proof time is the
checker's own, and the script's reading and writing adds under a second.
Earlier runs of the same targets took 0.8 to 1.5 s a proof.

The verdict of the routed top, as printed (long lines wrapped)::

    scan-independence: ess_top build/ess_top/final.v: verdict after 1 s: EQUIVALENT (exit 0):
      the Lean checker accepted the certificate of mode strict, register by register, assuming
      inputs held at constants: test_mode=0, scan_en=0; boxes, compared at their pins alone: 7;
      instances dropped: 98436 in the golden, 98436 in the candidate; the control rule is a
      best-effort guard, no clock-crossing sign-off
    scan-independence: ess_top build/ess_top/final.v: 4500 registers, 11096 register pins,
      630 output bits and 2232 box pins compared
    scan-independence: ess_top build/ess_top/final.v PASS in 1 s

The other three verdicts read the same but for the boxes (the lane's 16
table macros) and the dropped cells (none in the synthesized netlists).

Bad inputs
----------

``make scan-independence-test`` runs the check on
``tests/cases/scan_mux_bad.v``, two scan cells of which the second has its
mux selects swapped. It was refused in 1 s at ``reg_data[1]:data``, with
``scan_in[1]`` at 1 as the witness, and the target passes only when that
register is named.

Three copies of the real netlists, each with one pin moved, were run by hand
and not kept. Each was refused in 1 to 2 s at the point named.

==========  =================================================  =====================================
Netlist     Change                                             Refused at
==========  =================================================  =====================================
lane synth  ``_5298_`` (AO332) ``C2`` from ``_1547_`` to       ``index[48]`` data pin
            ``_2152_``
top synth   ``_24803_`` (OA222) ``A1`` from ``_07164_`` to     ``u_west_port.data_q[0]`` data pin
            ``_05851_``
top synth   ``u_lane0`` pin ``test_mode`` from ``test_mode``   ``u_lane0.test_mode``
            to ``rst_n``
==========  =================================================  =====================================

Stand-ins for the checker that exited 2, wrote no report, printed no verdict
or ran past the budget (killed after 121 s with a 1 s budget) each made the
script fail.

Not checked
-----------

- The proof is about logic values. A transition on ``scan_in`` can still
  reach a data pin as a glitch through a folded gate, so the exclusion holds
  only while ``scan_in`` stays steady in functional operation.
- ``tdi`` and the TAP's own registers are not scan inputs and are not covered.
- The test modes themselves (``test_mode`` or ``scan_en`` at 1) are outside
  the proof.
- Pulses on clocks, clears and resets are looked for only by the checker's
  best-effort guard.
