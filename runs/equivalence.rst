Equivalence of the netlists with the RTL
========================================

Each level's synthesized netlist (``synth.v``) is proved equal to its RTL by
``make equiv-lane`` and ``make equiv-top``. The lane is compared as a whole,
with its 16 table macros compared at their pins. At the top the four lanes
and the three register-file macros are black boxes compared at their pins.
Scan is part of the RTL, so ``scan_en`` and ``test_mode`` are free inputs of
the proof, ``scan_out`` is compared like any other output, and the scan muxes
and lockup latches are proved with the function. Synthesis now also writes its
inner stages, which guide the proof. The netlists are byte for byte those
written without them (31,581 and 15,501 cells).

The run was made on the RTL of commit 87a4e0f, with the lane's reset
synchronizer, on 4 threads.

Results
-------

=========  ======  ==============  =======  ==========  ======  ========  ========
Level      Cells   Storage cells   Outputs  Macro pins  Result  Proof     Target
=========  ======  ==============  =======  ==========  ======  ========  ========
ess_lane   31,581  6,459           187      2,720       proved  10-13 s   12-15 s
ess_top    15,501  4,498           630      2,232       proved  6 s       12 s
=========  ======  ==============  =======  ==========  ======  ========  ========

Outputs count bits. The target time adds writing the reference and copying
the inputs to the proof. The storage cells of the lane are its 6,451
flip-flops and 8 lockup latches.

Bad inputs
----------

``make equiv-test`` swaps the lane netlist's first two-input AND gate
(``_4212_``) for an OR gate in a copy and must fail. The difference was found
in 67 to 85 s at the chip enable of engine 0's subsequence table, and the
swapped gate was named as the one change that mends all 80 differing points.
A second copy, run by hand, with the 70 ``scan_en`` pins of the netlist tied
to 0, was rejected in 49 s (first at ``tbl_rdata[2]``), which shows that the
scan paths are compared and not held in functional mode.

Not checked
-----------

- Registers are not paired one to one by name. The proof shows that each
  power-up state of the netlist behaves as some power-up state of the RTL. A
  proof that pairs registers by name left points undecided at both levels and
  was not pursued.
- Glitches on clocks, clears and resets are not looked for, at the top
  because of its three clocks (clk_core, cfg_clk, tck) and in the lane because
  of its reset synchronizer. Clock-domain crossings are left to the sign-off.
- The inside of the macros and, at the top, of the lanes.
- Only the synthesized netlists. The placed netlists, with their buffers, are
  not yet compared.
