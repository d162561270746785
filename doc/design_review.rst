Design review
=============

The plan was reviewed against the requirements by reading it and recomputing
its figures, in one round with separate passes for ordinary operation, for
limits, errors and mode changes, and for the budgets. A second round then
worked further cases through the corrected plan (rows S1 to S6). Each later
change to the architecture got the same review, from reviewers given only the
requirements and the change: the plan's revision after the first full pass
(rows R14 to R18), the floorplan change that followed it (rows F1 to F6) and
the revision at release 1.0 (rows R19 to R23, with the release's own findings
in rows R24 to R29).
Each row gives a failing case, its severity, the fix now in the Heaven-ESS
specification, the Heaven-ESS interface or the Heaven-ESS integration notes,
and the test or run that covers it. Where the whole sign-off of commit
2b551a0 (``make signoff``) covers a row, the row gives what it found.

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
     - Bench run scan and make sim-scan on the RTL, make sim-scan-netlist
       on both routed netlists (run record Simulations on the netlists);
       equivalence of both levels' synthesized and routed netlists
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
     - make ir-grid-top (run record Top power grid: grid-only IR study) and
       make ir-lane; the sign-off ir checks (see R16 and F2)
   * - R10
     - A workload with the table load (about 94 us near idle) and 20,000
       shaped cycles measures about 57% of peak drop, so 2.4% read would be
       about 5.4% at 1.25 times peak.
     - medium
     - The power window covers sustained shaped traffic with random indexes
       only, marked by FIGURE lines.
     - Power window FIGURE lines of bench run workload, which the sign-off
       power and ir checks use (run record Whole sign-off runs)
   * - R11
     - The flow timed derived SRAM views (318 ps, 36 ps hold) and sign-off the
       typical view with a 10% derate (240 ps, 50 ps hold), so 2,704 macro
       inputs a lane could close hold in the flow and fail at sign-off.
     - medium
     - Every SDC, in the flow and at sign-off, uses the typical view with the
       10% derate at every corner. SRAM figures are estimates.
     - Every SDC uses that view. The routed lane had +8.9 ps of setup in the
       flow and +17.1 ps at sign-off (run record Lane detailed routing)
   * - R12
     - The kit's scan flops have no reset, and a synchronous reset clears
       nothing while the lane clocks are stopped.
     - high
     - Control flops keep an asynchronous reset with the scan multiplexer in
       front, datapath flops have none, lane reset is asserted with the clocks
       running.
     - Scan shift runs (bench run scan, make sim-scan, make
       sim-scan-netlist) and make sim-power-netlist on the routed netlists
       (run record Simulations on the netlists)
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
       388 ps that an east output has for insertion, clock-to-Q and buffer,
       if the 270 ps budget counts from the ``clk_core`` edge at the port.
     - high
     - The budget counts from the mean clock arrival at the block's
       registers, to which the DSP balances its tree, so the case does not
       arise. The east port registers sit on the balanced tree, and an east
       output has 388 ps less derates from that mean (specification, Clock
       tree). The early branch is removed.
     - The sdc and slack checks on the east outputs in the top's whole
       sign-off (make signoff-top). Both pass in the whole sign-off of
       commit 2b551a0, the worst east output with +68.2 ps of setup at SS
   * - S4
     - Scan capture across clock domains is untimed.
     - medium
     - Lockup latches between trees, and a capture timing mode (test_mode 1,
       scan_en 0, ``tck`` on every tree) at both levels.
     - Hold in the capture mode at SS, TT and FF in both levels' whole
       sign-off. Both pass in the whole sign-off of commit 2b551a0, the lane
       with +5.1 ps and the top with +8.2 ps at FF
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

Revision after the first full pass
----------------------------------

The plan's revision after the first full pass was reviewed by reading and
computing, in one pass, against the requirements and the figures of that pass.
Its arithmetic (a lane of about 254 x 148 um at 62%, a die of about
519 x 346 um at 1.50:1, 388 ps for an east output) was recomputed and holds.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - In scan capture at FF the west port registers are clocked about
       640 ps after ``tck``, and the 5% derates and the 8 ps uncertainty ask
       about 40 ps for hold. ``west_data`` comes from the FEC encoder's scan
       flops on a test clock balanced to the block's published ``tck``
       latency, so it can change at the test modes' mean plus a clock-to-Q.
       A test-mode budget taken from a tester's timing set would pass
       sign-off while this path fails.
     - high
     - Every test-mode port budget keeps a minimum of 0 against the test
       modes' mean, and hold is closed inside the block by delay ahead of
       the west port registers (35 to 40 ps at FF), which the shaped mode's
       358 ps of input setup pays with the west pins and port registers near
       the spine.
     - Hold in the shift and capture modes at SS, TT and FF in the top's
       whole sign-off (make signoff-top). The whole sign-off of commit
       2b551a0 meets both at every corner, the worst at FF with +9.1 ps in
       shift and +8.2 ps in capture
   * - R15
     - Four abutting columns of two count macros over two subsequence macros
       make a 134 x 136 um block, but a count macro has all its pins on its
       left edge, so the two inner columns face another macro at 0 um.
     - high
     - The packed arrangement is dropped. The columns keep their pin edges
       facing engine channels.
     - make check-floorplan (orientation: every table's pin edge faces a
       channel of at least 20 um)
   * - R16
     - A uniformly denser M7 pitch reached only 3.12% on VDD and 2.41% on VSS,
       so a grid region at the spine's east end alone cannot reach 1.9%, and
       its via stacks would cross M2, M4 and M6 where the global route
       overflows.
     - medium
     - No uniform change of pitch. The bump map carries most of the
       reduction: the spine's row holds VDD bumps alone and the rows over the
       lanes next to the spine hold VSS. The grid is denser only over the
       sign buffer's macros (M5, and a second set of M7 straps), where the
       drop gathered (specification, Power grid and IR drop).
     - The ir check of the top's whole sign-off with that map (make
       signoff-top). The whole sign-off of commit 2b551a0 reads 1.72% on
       VDD and 2.79% on VSS against 1.9%, so VSS stays open (listed), and
       make ir-peak reads 3.84% on VSS against 3% at 1.25 times peak
   * - R17
     - The revision placed the clock root at the spine's east end, against
       the plan's root at the die centre.
     - low
     - The root is at the die centre. ``clk_core`` enters at the north end of
       the channel and ``tck`` at the south end, and both run to the clock
       mux at the centre, where the tree heads stand (specification, Clock
       tree).
     - The top's clock-tree stage (make cts-top) and the clocks check of the
       top's whole sign-off (make signoff-top), which passes in the whole
       sign-off of commit 2b551a0 with the ``clk_core`` port registers within
       29.8 ps of the mean (limit 33.9 ps)
   * - R18
     - The die grows from 481.5 to 519 um in width, so spine paths lengthen
       by up to 37.5 um against +2.0 ps of setup at the top. No failing path
       could be shown without the critical path's place.
     - low
     - None beforehand. The die is 511.5 um wide (30 um more), and the top's
       routed slack on the new floorplan decides.
     - The top's layout to its routed repair (make final-top) and the slack
       check of its whole sign-off (make signoff-top). The whole sign-off of
       commit 2b551a0 meets setup with +10.1 ps at SS

Floorplan change
----------------

The floorplan that carries out the revision (a 556-row lane of
250.128 x 150.12 um, a 185-row spine, a die of 511.488 x 350.19 um, the port
logic in the engine channels and the bump map of the specification) was
reviewed from the requirements and the change alone.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - At 147.42 um tall the lane places at 63.15% against the 62% target,
       because repair and hold cells grow the synthesized cell area.
     - medium
     - The flow sizes the lane for the repair growth of the first full pass.
       The 556-row lane (150.12 um) is at 62% by the flow's estimate.
     - make check-floorplan (utilization band 60% to 64%) and the lane's
       die_area goal (36,300 to 38,800 um²) in its sign-off (make
       signoff-lane). Both pass in the whole sign-off of commit 2b551a0,
       at 61.3% placed, and 37,549 um² and 61.9% routed
   * - F2
     - A lane under three bump pitches tall (147.42 um against 150 um) gets
       only two bump rows when the chip's bump grid is offset against it, so
       a lane can lose a VDD_S or VSS row.
     - medium
     - The lane is 556 rows (150.12 um). The integration notes give the bump
       map that the block expects and where the block's origin sits on the
       chip's 50 um grid.
     - The ir check of the top's whole sign-off with that map (make
       signoff-top). In the whole sign-off of commit 2b551a0 each lane lies
       under three bump rows and the VDD_S drop passes at 0.43%, while VSS is
       open (R16)
   * - F3
     - At the new column tops (abutting macros 1.08 um from the outer edge)
       the macros' M4 pins can fall off the track grid, so the router reaches
       them only with off-track wires.
     - low (risk)
     - None beforehand.
     - The lane's detailed route with 0 markers (make final-lane) and the
       drc check of its sign-off with 0 violations (make signoff-lane), both
       met in the whole sign-off of commit 2b551a0
   * - F4
     - Port registers, the table port and the BIST controller placed freely
       in the channels can land far from the spine edge and from their
       macros, so boundary paths and at-speed BIST paths grow long.
     - medium (partly holds)
     - The lane's sign-off checks its port budgets and the skew at its port
       registers. BIST runs on ``clk_core`` and is timed in the shaped mode.
       The strip grew to 8.64 um for the wires that run under the columns
       between channels.
     - The slack, clocks and sdc checks and the routing of the lane's whole
       sign-off (make signoff-lane). The whole sign-off of commit 2b551a0
       passes all four, with +15.0 ps of setup at SS and the port registers
       within 15.6 ps of the mean
   * - F5
     - Six sign-buffer macros, as the change described them, would draw
       twice the spine current that three do.
     - none (does not hold)
     - None. The netlist has three fakeregfile_64x64 macros, and the change's
       description was wrong.
     - The synthesized and routed netlists of the top (three instances)
   * - F6
     - A 50.04 um spine, as the change described it, would put the upper
       lanes off the 0.27 um row grid.
     - none (does not hold)
     - None. The spine is 185 rows (49.95 um), and the upper lanes stand at
       y = 200.07 um on the row grid.
     - The top's floorplan stage (make floorplan-top), which rounds the
       spine to whole rows

Revision at release 1.0
-----------------------

The plan's revision at release 1.0 (power and drop at SS with each macro
counted once, the top's VSS drop at its cause, views in every mode) was
reviewed from the requirements and the revision alone (rows R19 to R23). The
release itself gave six findings of its own (rows R24 to R29).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - With no corner given, the power check ran at TT (0.7 V, 25 C). A
       macro's power is fixed in mW, so at 0.63 V its current is 11% higher
       and its drop as a share of the supply 23% higher, and leakage at
       100 C is several times the typical figure.
     - high
     - Both levels' limits set the power corner to SS, and make ir-peak
       takes its peak over mean ratio at SS from the slow cells, the SS
       parasitics and the lane's SS view (specification, Power grid and IR
       drop).
     - The power and ir checks of both whole sign-offs (make signoff-lane,
       make signoff-top) and make ir-peak in make signoff. At SS the lane
       reads 0.243% on VDD_S and 0.257% on VSS, and the top 1.10% on VDD,
       0.33% on VDD_S and 1.67% on VSS (layout of commit 9b14fa5)
   * - R20
     - The bump rows stand at 0, ±50, ±100 and ±150 um from the spine's
       centre line on a die 350.2 um tall. Shifted by 25 um they would leave
       60 sites instead of 70, and the lanes' outer macros would lie beyond
       the last row.
     - high
     - The bump array stays. A VSS bump in the spine's row was studied and
       not kept, since VDD has bumps in that row alone: over the east macros
       it raised VDD to 4.68% in the grid study.
     - make ir-placed-top on each variant, with the bump count per net and
       the lanes' outer edges (runs, Top power grid: the VSS drop at the
       sign buffer)
   * - R21
     - M6 and M2 overflow by 2 tracks beside the first sign-buffer macro, so
       M6 straps there add nothing, and a variant ranked on drop alone shows
       its overflow only after routing.
     - high
     - No M6 is added. M7 pairs every 2.16 um over each macro carry its
       current from the M6 pairs after a short run, the VSS ones continue
       40 um over the north lanes, and the macros' M5 straps are 0.216 um
       wide. The second M7 straps over x = 400 to 500 um are gone, which
       returns their 190 tracks. Each variant was taken through a global
       route.
     - The global route of the chosen grid (make groute-top, overflow per
       layer) and the routing check of the top's whole sign-off. The global
       route ends 2 tracks over (M2 1, M6 1, listed) and the detailed route
       with no marker
   * - R22
     - The power check runs one mode with every supply on and counts each
       lane at its own shaped run, so a bypass figure from it would include
       about 0.4 W of lanes that are off, and the macros' figures are
       shaped-mode figures at 14.75 times the ``tck`` rate of scan shift.
     - medium
     - Bypass and shift power come from the project's own power run on a
       workload of each mode, with the lanes left out in bypass and each
       macro scaled to its clock in shift; what is left out is stated.
     - make power-modes (runs, Power of each mode) and the integration
       notes' power table
   * - R23
     - The IR-at-peak script read each level's added macro power from its
       limits and stopped when a level had none, which the corrected limits
       give the top. The sign-off refuses an entry of 0.
     - medium
     - A macro with no entry adds nothing. An entry that is not a number
       above zero still fails the run.
     - make ir-peak in make signoff and make ir-peak-test, whose cases
       include an unreadable entry
   * - R24
     - The power check adds ``macro_mw`` to what the kit's macro model
       already charges (1.345 pJ a clock edge). With the specification's
       estimates as ``macro_mw``, every macro was counted twice: 9.15 mW a
       count macro, 7.19 mW a subsequence macro and 10.6 mW a sign-buffer
       macro, about 64 mW of each lane's 158.7 mW.
     - high
     - Each macro draws at least its estimate and is counted once: 1 mW
       over the 64x256's model, nothing added to the 256x64 or the 64x64
       (specification, Power grid and IR drop).
     - The power check of both whole sign-offs: a lane draws 98.5 mW at SS,
       74.5 mW of it in its 16 macros
   * - R25
     - Power and drop at TT, as R19.
     - high
     - As R19.
     - As R19
   * - R26
     - The Liberty views were written in the shaped mode, where the scan
       inputs are held at 0, so the top's ``scan_in`` pins and the lane's
       ``scan_in``, ``scan_en`` and ``test_mode`` carried no arc. The DSP
       could not time its scan chains into the block, and the top's
       test-mode sign-off timed no path into a lane's scan inputs.
     - medium
     - A Liberty view for every mode and corner at both levels, each in a
       session of its own. The sign-off configuration takes one lane view a
       corner for every mode, so the top's test-mode sign-off still reads
       the lane's shaped view, and the flat run checks the paths into the
       lanes' scan inputs (integration notes, Views).
     - make views-check (every port that a mode's sign-off times carries an
       arc in that mode's view) and make flat-timing
   * - R27
     - The top's views timed the test modes' setup at SS 12.2 ps below the
       sign-off, and the shaped mode's 10.0 ps below, because they carried
       the router's extraction, which holds 7.8% more net capacitance than
       the sign-off's.
     - medium
     - The top's Liberty, SPEF and SDC views are written from the top
       sign-off's own extraction, after a check that it read the same
       stream. The tolerance stays at 10 ps.
     - make views-check in make signoff (runs, Hand-off views)
   * - R28
     - The flat run and the sign-off read output budgets from opposite
       arrivals of the reference register's clock, 19 to 22 ps apart on
       ``pwr_vdds_en`` at 8e71ad6 and 45.1 ps at 2b551a0.
     - medium
     - The flat run's reading is the conservative one for setup and for
       hold, and it now never takes the setup edge after the reference's
       mean or the hold edge before it. Every output meets its budget under
       it (interface, Port timing).
     - make flat-timing, which fails on an output that misses its budget,
       and make flat-reference-test (runs, Flat timing)
   * - R29
     - The placed-top IR study put the largest share of the VSS drop in the
       M6 pairs over the sign buffer and the path through the meshes to VSS
       bumps 46 um away, and no grid tried had touched either.
     - high
     - As R21. Lossless-layer runs of the study located the rest of the
       drop, and eleven variants were ranked before one was routed.
     - The ir check of the top's whole sign-off and make ir-peak (runs, Top
       power grid: the VSS drop at the sign buffer). VSS passes at 1.67%
       against 1.9%

Revision for release 1.2
------------------------

The plan's revision for release 1.2 (the sequencer's supply faults, built as
a functional ECO of release 1.1's routed top) was reviewed once by reading,
against the requirements and the interface's register and power sections,
for faults at limits, on errors and at mode changes (rows R30 to R34). Rows
G1 and G2 are the two gaps of release 1.1's integration notes that the
release closes, and rows E1 and E2 are what its own runs found.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - RAMP and DISCHARGE wait for ``pwr_vdds_good`` without a time-out, so
       a regulator that never rises or never falls leaves the sequencer
       waiting for ever.
     - high
     - POWER.ramp_limit and POWER.discharge_limit, STATUS.ramp_timeout and
       STATUS.discharge_timeout (interface, Time-outs).
     - make sim-power-fault cases ramp_timeout, discharge_timeout and
       reset_slow_fall; bench runs power and supply
   * - G2
     - A loss of VDD_S while the lanes are powered is not detected, so
       unpowered lanes stay on the spine with shaped mode in force.
     - high
     - A fall in states 2 to 8 is a supply loss: isolation, lane reset and
       clocks off at once, ``pwr_vdds_en`` dropped, STATUS.supply_lost,
       POWER.on cleared, blocking in OFF (interface, Supply faults).
     - make sim-power-fault cases loss_settle to loss_stop and loss_traffic
       (east beats equal the model's), bench run supply
   * - R30
     - Lane outputs are unknown for two to three cycles before a
       synchronized flag can close the clamps.
     - high
     - The clamps close on the inverted pin and on a fall hold that the pin
       sets asynchronously; only the sequencer opens them. The board lowers
       the pin at least 5 ns before VDD_S leaves its range.
     - make sim-power-fault (lead at 5 ns, pulses between and across edges,
       every spine register known in every cycle) and its deliberate fault
       power_fall_hold; the netlist power run; crossings entries for the
       pin
   * - R31
     - A discharge time-out sized for the ramp, and blocking OFF, can stop
       every later power-up.
     - high
     - DISCHARGE has its own limit (255 units of 2^16 cycles, 11.3 ms after
       reset), its bit only reports, and the sequencer still leaves for OFF
       on the pin's fall.
     - make sim-power-fault case reset_slow_fall, bench run power (core
       reset with the lanes on, a slow discharge, a power-up)
   * - R32
     - Work for the lanes is still admitted in the cycle in which the loss
       is first seen.
     - high
     - Every admission rule reads the lanes-ready level, false from that
       cycle; MODE.shaped and the window are held at 0, a table access ends
       with ``reg_err`` and a lane BIST ends with done and fail set.
     - make sim-power-fault cases same_cycle_mode, same_cycle_open,
       same_cycle_data, same_cycle_bist and same_cycle_power; bench run
       supply
   * - R33
     - Stitching new flops by location contradicts the scan written in the
       RTL.
     - high
     - Each new flop's scan multiplexer and chain place are in the RTL, in
       its module's segment and clock tree. The chain lengths follow from
       make scan-lengths.
     - The ECO's check of every register's scan input against the new
       netlist, equivalence with ``scan_en`` free (eqcheck and the
       sign-off's equiv and rtl checks), make sim-scan-netlist
   * - R34
     - Fan-in cones copied into the base take the isolation clamps with
       them.
     - high
     - A copied cone stops at the kit-cell wrappers and the isolation net
       and reuses the base's instances; the ECO fails if a wrapper is added
       or removed.
     - make eco-wrapper-test (a patch that copies the clamps fails with 132
       added), the sign-off's structure and crossings checks
   * - E1
     - The sequencer's dwell count wrapped after 0, so DISCHARGE left up to
       63 cycles after the flag was seen low and missed a short low pulse.
     - medium
     - The count holds at 0.
     - make sim-power-fault cases discharge_exit, pulse_discharge and
       rst_same_cycle, which failed before the fix
   * - E2
     - The interface said that a lane BIST that ended before a loss keeps
       its results, but BIST_LANEk reads the lanes through the clamps.
     - low
     - The interface states that such a run is not marked and reads 0 with
       the lanes off, as after any power-down.
     - make sim-power-fault case bist_kept, bench run supply

Revision for release 1.3
------------------------

The plan's revision for release 1.3 (clock gates and still inputs on the
units that the bypass mode does not use) was reviewed once by reading,
against the requirements, the interface's mode-change, BIST and power
sections, release 1.2's power record and the RTL of the datapath, the sign
buffer and its BIST controller, the BIST arbiter and the register core. The
drain window, the sign buffer's reads after its gate reopens, a reset in
mid-drain and the east port's select over unknown realignment data were
worked through and found sound. Rows R35 to R37 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R35
     - A sign-buffer BIST is accepted only while MODE.shaped, active and
       draining are 0, so behind a gate on the shaped-path enable the
       controller never sees its start, the arbiter's pending bit never
       clears, and BIST_CTRL.busy stays set until ``rst_n``.
     - high
     - The sign gate is also open while the arbiter's registered
       sign-buffer start is pending, and the sign BIST controller stays
       ungated.
     - make sim-clock-gates cases bist_register, bist_tap and the three
       resets in the cycle that the gate opens; the sign-buffer BIST window
       of make sim-power-netlist on the final netlist (only the sign gate
       opens); the sign-off's bench BIST runs
   * - R36
     - With the clock gates alone, bypass stays near 29.7 mW against the
       30 mW target, since the macros' write data and the lanes' index
       lines still switch with the random bypass words.
     - medium
     - The sign field into the macros is ANDed with the gate's registered
       enable, and the index lines into the lanes with lanes_ready.
     - make power-groups before and after (run record Power of each mode,
       sections Bypass power by group, release 1.2, and Release 1.3: the
       nets into the lanes 4.2 mW before, 0.95 mW of leakage after) and make
       power-modes (bypass 26.8 mW); the held-input probes of make
       sim-clock-gates and make sim-power-netlist
   * - R37
     - A new register that holds the index lines, without a reset and
       behind a closed gate, leaves the lanes' inputs unknown while they
       are powered in SETTLE, CLOCK and RELEASE, and one in series adds a
       cycle of shaped latency.
     - medium
     - AND gates after trunk stage 2 with lanes_ready, which has a reset.
       No register is added and the latency is unchanged.
     - make sim-clock-gates cases reset and power_up (every index line
       known from ``rst_n``); the sign-off's bench (latencies 34 and 5)
