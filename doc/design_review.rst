Design review
=============

The plan was reviewed against the requirements by reading it and recomputing
its figures, in one round with separate passes for ordinary operation, for
limits, errors and mode changes, and for the budgets. A second round then
worked further cases through the corrected plan. Each row gives a failing case,
its severity, the fix now in the Heaven-ESS specification or the Heaven-ESS
interface, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With E_max = 5, index 0xF700_0000_0000 equals W(5, 5) and has no block
       (3.5% of random frames fail, 51% at 4). A settable E_max needs 52-bit
       counts and can split a frame between two budgets.
     - medium
     - E_max is the constant 6. Counts fit five 49-bit fields and 11 parity
       bits.
     - Model self-test (rank after unrank, random and extreme indexes), bench
       run extreme
   * - R2
     - Shaped and bypass latencies differ by about 25 cycles, so switching
       both at one frame boundary drops shaped frames with ``east_valid`` high
       or puts bypass words over shaped ones.
     - medium
     - Old-mode frames complete, overlapping new-mode beats are dropped and
       counted, ``east_valid`` is 0 in gaps, lanes keep clocks until drained.
     - Bench run modes
   * - R3
     - Chains were stitched in the flow, so the RTL had nothing behind
       ``scan_in`` and ``scan_out``.
     - medium
     - Scan multiplexers and chains are written in the RTL in floorplan order.
     - Bench run scan and make sim-scan on the RTL; equivalence of both
       synthesized netlists with scan_en free. The final-netlist scan
       shift is not run yet
   * - R4
     - A lane of 120,000 cells passes the 130,000 ceiling but cannot be signed
       off in one level on a machine that runs about 110,000.
     - medium
     - ENGINES is set nearest 65,000 placed instances, lower above about
       110,000 cells. The ceiling stays at twice the estimate.
     - First synthesis record in runs/ (31,427 cells a lane, ENGINES = 8)
   * - R5
     - In shift, a 0 shifted into the ``rst_n`` synchronizer, the lane reset
       or the ``pwr_vdds_en`` flop clears flops or removes VDD_S. Test mode
       with VDD_S off released isolation onto floating lane outputs.
     - high
     - In test mode the synchronizers are bypassed by the pins, lane resets
       follow ``rst_n``, ``pwr_vdds_en`` is held at 1 and isolation follows
       ``pwr_vdds_good``.
     - Bench run scan (no reset or supply output toggles during shift)
   * - R6
     - A TAP start of BIST in shaped mode overwrites live tables, so corrupt
       labels leave with ``east_valid``. A start for a lane that is off never
       ends, and two starters have no winner.
     - high
     - One arbiter accepts a start only in bypass with the target lanes on,
       the first starter owns it, other starts are refused with a status bit.
     - Bench run bist
   * - R7
     - In bypass, beat 0 leaves after 5 cycles, before a missing
       ``west_valid`` in beat 4 is known. Holding it back takes at least 6.
     - medium
     - Frames are dropped only in shaped mode. In bypass a framing error only
       sets STATUS.framing.
     - Bench run framing
   * - R8
     - A 3 ns core reset in mid-handshake makes the still-high request look
       new, so the write lands after the reset and ends with ``reg_ack`` or
       ``reg_err`` by clock phase.
     - medium
     - The core side leaves reset as if it had seen the request. A core reset
       sets a flag that ends the access with ``reg_err``.
     - Bench run resets
   * - R9
     - At 1.6 W/mm² from the lane macros, the bump-to-pin drop estimates at
       2.6% to 3.7% against the top's 1.2%, while the lane's own drop is near
       0.2%.
     - high
     - 0.5% in the lane and 1.9% in the top. Dense M8 and M9 meshes fed over
       the bump width, lane M6 pins under the top's vias.
     - Grid-only IR study of the top and make ir-lane, both recorded in runs/
   * - R10
     - A workload with the table load (about 94 us near idle) and 20,000
       shaped cycles measures about 57% of peak drop, so 2.4% read would be
       about 5.4% at 1.25 times peak.
     - medium
     - The power window covers sustained shaped traffic with random indexes
       only, marked by FIGURE lines.
     - Power window FIGURE lines of bench run workload; the sign-off power and
       ir checks are not run yet
   * - R11
     - The flow timed derived SRAM views (318 ps, 36 ps hold) and sign-off the
       typical view with a 10% derate (240 ps, 50 ps hold), so 2,704 macro
       inputs a lane could close hold in the flow and fail at sign-off.
     - medium
     - Every SDC, in the flow and at sign-off, uses the typical view with the
       10% derate at every corner. SRAM figures are estimates.
     - Every SDC uses that view. Flow against sign-off slack on the first
       routed lane (not run yet)
   * - R12
     - The kit's scan flops have no reset, and a synchronous reset clears
       nothing while the lane clocks are stopped.
     - high
     - Control flops keep an asynchronous reset with the scan multiplexer in
       front, datapath flops have none, lane reset is asserted with the clocks
       running.
     - Scan shift runs (bench run scan, make sim-scan); the final-netlist power
       sequence run is not built yet
   * - R13
     - The latency table left out the realignment, so lane 0's last label
       came about 30 cycles after its index, not 24.
     - low
     - Realignment row added and the latency derived stage by stage (34 at
       worst).
     - Latency figures of the bench against the goals
   * - S1
     - A power-up right after a power-down accepts a ``pwr_vdds_good`` still
       high from before and releases isolation onto a lane whose supply has
       not ramped.
     - high
     - After every disable, a core reset included, the sequencer waits in
       DISCHARGE for ``pwr_vdds_good`` low.
     - Bench run power
   * - S2
     - BIST was checked only at its start. A power-off could lock it, and a
       TAP start could destroy a table load in progress.
     - high
     - While BIST runs, table accesses and MODE and POWER writes end with
       ``reg_err``. BIST starts are refused while the table window is open.
     - Bench run bist
   * - S3
     - East port registers balanced to the lane clock leaves use up the
       388 ps that an east output has for insertion, clock-to-Q and buffer.
     - high
     - The east port registers sit on an early clock branch with a maximum
       insertion delay of 200 ps at SS (specification, Clock tree).
     - The top's clock-tree stage (150 ps at SS) and its routed repair (east
       outputs +26.4 ps from the clock port); the sign-off's locked budget
       counts from the mean arrival instead, and stays open
   * - S4
     - Scan capture across clock domains is untimed.
     - medium
     - Lockup latches between trees, and a capture timing mode (test_mode 1,
       scan_en 0, ``tck`` on every tree) at both levels.
     - Capture mode in the constraints and sign-off configuration, passing the
       early sign-off; its hold check needs the clock trees (not built yet)
   * - S5
     - A framing error truncates an earlier complete frame that is already
       leaving.
     - medium
     - Only the frame with the error is dropped, complete frames leave in
       full, relock after a 15-cycle hold-off.
     - Bench run framing, model case shaped_framing
   * - S6
     - After a change to bypass, a new bypass frame overtakes an older shaped
       frame.
     - medium
     - Every bypass beat whose east beat would leave before the last shaped
       beat is dropped and counted.
     - Bench run modes
