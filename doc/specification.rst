Heaven-ESS specification
========================

Heaven-ESS is the enumerative sphere shaper in the coherent DSP of a
1.6T-class transponder. It takes the FEC encoder's output, turns each 48-bit
shaping index into a block of 30 8-ASK amplitudes, joins the amplitudes to the
sign bits and gives 192 labels every ``clk_core`` cycle. Two labels form one
64-QAM symbol, and 192 labels a cycle at 1.475 GHz carry 141.6 GBd. The DSP
contains two of these blocks, one for each polarization.

The block (``ess_top``) contains four identical lanes (``ess_lane``) with
eight engines each, two lanes above and two below a central spine. An engine
shapes one index per five-cycle frame. The spine holds everything that must
stay powered when the lanes are off: the ports, the frame distributor, the sign
buffer, the label merge, the bypass, the register port, the power sequencer and
the test logic. The lanes sit on their own supply, VDD_S, which the board
removes in bypass mode.

What is seen at the ports and in the registers is given in the Heaven-ESS
interface, which you need beside this document. This specification describes
the function and the units behind the ports, and derives the main sizes,
budgets and margins. What the DSP must do to place, clock, power and test the
block is given in the Heaven-ESS integration notes.

Shaping function
----------------

Segments and shells
~~~~~~~~~~~~~~~~~~~

A segment is six amplitudes a_0 to a_5, each 1, 3, 5 or 7 (code 0 to 3). Its
energy is the sum of the squared amplitudes. The 1,280 segments with the least
energy are ranked 0 to 1,279 by energy, and segments of equal energy are ranked
in lexicographic order of (a_0, ..., a_5) with a_0 most significant. The tie
order matters because the cut at 1,280 falls inside the energy level 102,
whose 230 segments are only partly used (the first 122 of them).

The ranks are split into five shells of 256. Shell h (0 to 4) holds ranks
256h to 256h + 255. A block is five segments, and it is allowed when the sum of
its shell numbers is at most the budget E_max.

Block counts and the budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

W(k, b) is the number of allowed blocks of k segments with budget b. It follows
from W(0, b) = 1 for b >= 0, W(k, b) = 0 for b < 0, and::

    W(k, b) = 256 (W(k-1, b) + W(k-1, b-1) + ... + W(k-1, b-4))

With E_max = 6, W(5, 6) = 1.6875 * 2^48 covers all 48-bit indexes.
W(5, 5) = 0xF700_0000_0000 is below 2^48, and a budget of 5 would leave 3.5% of
random indexes without a block. E_max = 6 is therefore the smallest budget that
serves, and a larger one would only give away shaping gain. E_max is a constant
of the design and no register changes it.

Count table
~~~~~~~~~~~

Each engine has one count table in a fakeram7_64x256 macro. Word {s[1:0],
b[3:0]} serves segment s (0 to 3) with budget b. It holds the prefix counts
P(1) to P(4) and the total W(5-s, b), where P(c) is the number of remainders
that go to shells below c::

    P(c) = 256 (W(4-s, b) + W(4-s, b-1) + ... + W(4-s, b-c+1))

All counts are below 2^49 (the largest is W(5, 6)). A word therefore holds
five 49-bit fields and 11 parity bits.

=================  ======================================================
Bits               Content
=================  ======================================================
[49f+48:49f]       P(f+1), for f = 0 to 3
[244:196]          W(5-s, b)
[255:245]          Parity. Bit 245+k is the XOR of the data bits j
                   (0 to 244) with j mod 11 = k.
=================  ======================================================

Only budgets 0 to 6 are addressed, except after a bound error with c > b,
when a row above 6 may be read and the block may also flag a parity error.
The reference model writes the rows above 6 as zeros, parity included.
Segment 4 needs no read, because its prefix counts are 256c and its total is
256 min(b+1, 5).

Subsequence table
~~~~~~~~~~~~~~~~~

Each engine has one subsequence table in a fakeram_256x64 macro. Word q holds,
for every shell, the segment of rank 256h + q.

=================  ======================================================
Bits               Content
=================  ======================================================
[12h+11:12h]       segment of rank 256h + q, for shell h = 0 to 4
[2p+1:2p]          within a field, the code of amplitude a_p (p = 0 to 5)
[63:60]            Parity. Bit 60+k is the XOR of the data bits j
                   (0 to 59) with j mod 4 = k.
=================  ======================================================

A good word of either table therefore has an even number of ones in each
parity group, its parity bit included. The tables hold what software writes,
and you load them through the table window after every power-up.

Unranking
~~~~~~~~~

An index i is unranked from r = i and b = 6, one segment s = 0 to 4 at a time:

#. Take P(1) to P(4) and W from count word {s, b} (for s = 4, from the
   formulas above).
#. The shell c is the number of prefix counts P(1) to P(4) that are at most r.
#. A bound error is flagged when r >= W or c > b.
#. With P(0) = 0, d = r - P(c). The rank within the shell is q = d mod 256,
   the next remainder is d shifted right by 8 bits, and the next budget is
   b - c.
#. Segment s is field c of subsequence word q.

The step needs no division and no multiplication, only compares, one subtract
and a shift. Ranking inverts it, and the reference model checks that ranking
an unranked block returns the index.

Engine
------

Ring and schedule
~~~~~~~~~~~~~~~~~

The unranker, the energy accountant and the count table form a three-stage
ring.

=====  =====================================================================
Stage  Work
=====  =====================================================================
R      Count table read at {s, b}. The macro registers its output.
C      Compares of r against P(1) to P(4) and W. Gives c and the r >= W flag.
A      Accountant step b - c with the bound check, the next count-table
       address {s+1, b-c}, and the subtract d = r - P(c).
=====  =====================================================================

A decision reaches the next count-table address in three cycles. This
budget loop is the tightest timing in the design. The accountant's step
(budgeted as a 10-bit subtract with its bound check) and the address
multiplexer must settle in A, in front of the edge at which the macro captures
the next address. The 49-bit subtract is not in the loop, because its result
is needed only at the next C stage, so it may spread over A and the following
R cycle.

Job j starts in cycle 5j of the engine's slot counter, and segment s enters R
in cycle 5j + 3s.

=======================  ======  =======  =======  =======  ========
Segment s                0       1        2        3        4
=======================  ======  =======  =======  =======  ========
Enters R in cycle        5j      5j + 3   5j + 6   5j + 9   5j + 12
Slot (cycle mod 5)       0       3        1        4        2
=======================  ======  =======  =======  =======  ========

Because the slots differ, exactly one segment enters R in each cycle and the
ring never stalls. A job stays in the ring for 15 cycles, which puts three jobs
in flight. Segment 4 takes its R slot without a read. The slot counter starts
on ``idx_valid``, and the engine needs no frame marker. Once the grid is
unlocked, by a framing error or a mode change, the top takes a shaped frame
only 15 cycles after the last accepted shaped beat 0, which is the time the
last job needs to leave the ring.

Table reader
~~~~~~~~~~~~

The table reader follows A by two cycles. It sends q to the subsequence
macro, selects field c of the word, checks the word's parity and registers the
segment. A parity error in either table or a bound error gives a one-cycle
event for that engine (``tbl_parity_err[e]``, ``tbl_bound_err[e]``). The
labels of that block are then unspecified, and the engine keeps its schedule.

Sequence assembler
~~~~~~~~~~~~~~~~~~

Segments come out of an engine in the order 0 to 4, but spread over 12 cycles.
The sequence assembler holds them so that segment m of all the lane's engines
leaves together and the five segments leave in consecutive cycles. Segment 0
waits longest. The lane output register then drives 8 engines times 6
amplitudes, 96 bits a cycle, on ``amp_data``, with the fixed latency of the
Heaven-ESS interface (section Lane timing).

Lane
----

Apart from its engines, a lane contains a table port, a BIST controller and
its port registers, which are placed in the engine channels.

The table port has one 256-bit staging register. It stages 32-bit slices,
reads them back, commits the staged word to one engine's table or to every
engine's, and fetches a word into the staging register. A fetch gathers the
word 32 bits a cycle over eight cycles, each engine driving its own slice, so
only 256 wires run from the engines to the table port. Each macro has a
multiplexer in front of it shared by the engine, the table port and BIST. Only
one of them can use the macro at a time, because the table port refuses an
operation while ``idx_run`` is 1, while a job is in the engines, or while BIST
runs. It also refuses a count-table word above 63 and an engine number at or
above the engines fitted.

The lane asserts its reset at once and releases it through its own
synchronizer, two cycles after ``lane_rst_n`` rises. The synchronizer's second
stage drives the lane's reset tree, so the port from the top is an ordinary
single-cycle path.

The BIST controller runs March C- at ``clk_core`` speed on all 16 macros of
the lane in parallel, with all-zero and all-one backgrounds, and keeps a done
bit and a fail bit for each macro. Its 256-bit compares are pipelined so that
they close at the full clock rate.

The engines' bound and parity events leave the lane as one-cycle pulses. The
top collects them in the sticky BOUND_ERR and PARITY_ERR registers.

Top
---

=========================  ===================================================
Unit                       Function
=========================  ===================================================
West port                  Registers ``west_data``, ``west_valid`` and
                           ``west_frame`` at the west edge.
Frame distributor          Trunk stage 1. Keeps the five-cycle grid, applies
                           the framing rules and the 15-cycle hold-off, takes
                           mode changes at a frame boundary, runs the drain
                           window and sends ``idx_valid`` to lane k in beat k.
Trunk stage 2              Second register of the 576-bit bus. Drives
                           ``idx_data`` to the four lanes and feeds the sign
                           buffer and the bypass.
Sign buffer                Three fakeregfile_64x64 macros side by side, 192
                           bits wide, written and read every cycle at a fixed
                           distance. Delays the sign bits to the merge.
Isolation clamps           AND gates on VDD on each lane output. A lane that
                           is off gives 0.
Spine stage                Registers each lane's clamped ``amp_data``.
Realignment                Delays lane k by 3 - k cycles to bring segment m
                           of all four lanes together.
Merge                      Joins 192 sign bits and 192 amplitude codes into
                           the 576-bit word of labels.
Bypass and mode mux        Registers the shaped or the bypass word, as the
                           mode in force selects.
East port                  Registers ``east_data``, ``east_valid`` and
                           ``east_frame`` at the east edge, all 0 when not
                           valid.
Register port              Four-phase handshake on ``cfg_clk`` and the
                           crossing to ``clk_core``.
Register file              The registers, the refusal rules, the sticky status
                           and the table window towards the lanes' table
                           ports.
Power sequencer            VDD_S enable, isolation, lane resets and lane
                           clock enables.
BIST arbiter               Takes BIST starts from the register port and the
                           TAP, and starts the lane controllers and the sign
                           buffer's March C- controller.
TAP                        IEEE 1149.1 controller with IDCODE, BYPASS and
                           MBIST.
Clock muxes                Select ``tck`` for the ``clk_core`` and ``cfg_clk``
                           trees in test mode. The ``clk_core`` mux stands at
                           the die centre.
Lane clock gates           One kit ICG cell per lane, enabled by the
                           sequencer, with its test enable on ``scan_en``.
Shaped-path clock gates    One kit ICG cell for the sign buffer and one for
                           each lane's spine stage and realignment, open
                           while the shaped path is in use, with the test
                           enable on ``scan_en``.
Reset synchronizers        One for each reset, replaced by the reset pin in
                           test mode.
=========================  ===================================================

The datapath runs west to east. Lanes tap the index field of trunk stage 2,
the sign buffer taps the sign field, and the bypass takes the whole word. The
east port's ``east_valid`` and ``east_frame`` for shaped frames come from a
control pipeline in the spine that follows each accepted complete frame, never
from the lanes. A lane that is off or in error can therefore corrupt labels
but never the framing.

On a framing error only the frame in progress is dropped. Frames accepted
complete before it leave in full, because their jobs are already in the lanes
and their valid bits already in the control pipeline.

Every SRAM, clock gate, clock mux, synchronizer, isolation clamp and lockup
latch sits behind a small wrapper module that instantiates the kit cell or
macro by name.

Clock gating of the shaped path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign buffer, the spine stages and the realignment carry only shaped
frames. Outside shaped mode their clocks are stopped, and the inputs that
bypass traffic would still toggle are held at 0, to lower the power of bypass
mode (section Power of each mode). Each gate is a kit ICG cell behind the
clock-gate wrapper (``ess_clock_gate``), like the lane gates, with its test
enable on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Gate
     - Clocks
     - Enable
   * - ``u_datapath.u_sign_gate``
     - the sign buffer: its three macros, its pointer, its two address
       registers and its four enable and BIST registers (22 flops)
     - path enable or the sign-buffer pending bit
   * - ``u_datapath.g_realign_gate[k].u_gate``, k = 0 to 3
     - the spine stage and realignment of lane k (``u_datapath.u_realign<k>``),
       384, 288, 192 and 96 flops for k = 0 to 3, without reset
     - path enable

The sign buffer's BIST controller stays on the free ``clk_core`` tree. It is
about 48 flops, and there it never misses its one-cycle start pulse. A
controller behind a closed gate would miss the start, and BIST_CTRL.busy
would then stay 1 until ``rst_n``. The west port, trunk stages 1 and 2, the
distributor, the merge and the east port, the register file, the sequencer,
the BIST arbiter, the TAP and the synchronizers also stay on their trees.

The path enable is MODE.shaped (the request), MODE.active or MODE.draining.
Each term is a register output, so a gate opens in the cycle after
MODE.shaped is written to 1, at least one cycle before the first shaped beat
reaches a register behind it. It closes after the drain, once the last
shaped beat has left the east port. A supply loss that forces bypass closes
the gates by the same rules.

A sign-buffer BIST start is accepted only while the shaped path is idle, so
the sign gate has its own term. The BIST arbiter sets a sign-buffer pending
bit in the cycle in which it registers a sign-buffer start, from the register
port or the TAP, and clears it once it has seen the controller's busy rise
and fall. The sign gate's enable is the path enable or this bit, which keeps
the macros and the registers that drive their pins clocked for the whole run.

In the shift mode every gate passes the clock. In capture each gate follows
its functional enable, which comes from scan flops.

The inputs that still toggle in bypass are held at 0 by AND gates:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Inputs
     - Held at 0 by
     - Source of the hold
   * - write data of the three sign macros (the BIST background or the sign
       field of trunk stage 2), 192 bits
     - ``data_enable_q``, the sign gate's enable registered on the free
       clock, with a reset
     - one new flop in the sign buffer's scan segment, on chain 8
   * - ``idx_data`` into the four lanes (the index field of trunk stage 2),
       384 bits
     - the sequencer's lanes-ready bit (``lanes_on`` and the synchronized
       ``pwr_vdds_good``, both registers with a reset)
     - no new flop

The index lines are therefore 0 whenever the lanes are not ready, and known
from reset. Neither hold adds a stage, so the latencies and the throughput
stay as before (34 cycles shaped, 5 bypass, 192 labels a cycle).

A gated register keeps its value while its clock is stopped, and its
asynchronous reset still acts. The sign buffer's registers have a reset.
The realignment has none, so it holds unknown values until the first shaped
traffic. The merge takes it only inside a shaped window, so no unknown
reaches an east output, a status register or a lane input. What each group
holds while stopped is listed in the Heaven-ESS interface (section Clock
gating).

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The register port keeps the four-phase handshake across the crossing. The
request and the acknowledge each pass a two-flop synchronizer, and address,
write data and read data are held stable by the handshake while they are
sampled on the other side. Neither reset clears the address and write data,
so a ``cfg_rst_n`` during an access leaves the core side the access that it
decoded. The core side decodes the address and write data
only once it sees the synchronized request, so every sample of them follows
a synchronizer. The latency of an access is given in the Heaven-ESS
interface (section Register port).

Two hazards shape the crossing. The core side comes out of reset as if it had
already seen the current request, so only a request that has gone low and
risen again starts an access. A core reset also sets a flag in the
``cfg_clk`` domain asynchronously, however short the reset is, and that flag
ends the pending access with ``reg_err``. Without both, a request held high
across a short core reset would be replayed after it. The ``cfg_clk`` side
clears the flag at the edge that takes a request and reads it at the edge that
takes the answer. ``reg_rdata`` is 0 whenever ``reg_err`` is 1, so a reset at
that edge gives one whole answer either way.

Clocks and resets
-----------------

============  ====================  ===========  ==========================================
Clock         Period                Enters at    Drives
============  ====================  ===========  ==========================================
``clk_core``  677.9 ps, 1.475 GHz   north edge   datapath, spine control, BIST, and the
                                                 lanes, the sign buffer and the
                                                 realignment through their clock gates
``cfg_clk``   5 ns, 200 MHz         north edge   cfg side of the register port
``tck``       10 ns, 100 MHz        south edge   TAP, and every scan flop in test mode
============  ====================  ===========  ==========================================

The three clocks are asynchronous to each other. Every crossing goes through a
synchronizer or a handshake whose data is held stable, and the constraints
bound each crossing with a maximum delay instead of cutting it. In test mode
the clock muxes at the ``clk_core`` and ``cfg_clk`` roots select ``tck``.

Each reset is asserted asynchronously and released through a synchronizer on
its own clock. Only control flops have a reset, and datapath flops have none.
The core reset also clears the TAP's MBIST start toggle and mask, which are
clocked by ``tck``, so it passes a second synchronizer on ``tck`` before it
releases them.

===============  ==============================================  =========================
Reset            Resets                                          Leaves alone
===============  ==============================================  =========================
``rst_n``        every ``clk_core`` control flop (registers,     the rest of the
                 grid, BIST, table window, the core side of      ``cfg_clk`` side, TAP
                 the register port), and the sequencer to
                 DISCHARGE, so the lanes lose power and their
                 tables. It also sets the ``cfg_clk`` flag
                 that ends a pending access with ``reg_err``.
``cfg_rst_n``    the ``cfg_clk`` side of the register port       core, traffic, TAP
``trst_n``       the TAP (Test-Logic-Reset, IDCODE)              core, a BIST that the TAP
                                                                 started
Lane reset       the lane's control flops                        tables
===============  ==============================================  =========================

The outcomes at the ports are those of the Heaven-ESS interface (section
Resets). A request held high across the release of ``cfg_rst_n`` is accepted
at the fifth rising ``cfg_clk`` edge after ``cfg_rst_n`` rises: two edges for
the reset synchronizer and two for the handshake synchronizers, which restart
as if the core were busy. A request to an idle port is accepted at the first
edge. The sequencer drives one reset and one clock enable for each lane,
and all four move together. In test mode each synchronizer's output is replaced
by its reset pin and the lane resets follow ``rst_n``. A shifted pattern
then cannot fire a reset.

Modes
-----

========  ==========================  ===================  ==========================
Mode      ``test_mode``, ``scan_en``  Supplies             What runs
========  ==========================  ===================  ==========================
shaped    0, 0                        VDD and VDD_S on     everything
bypass    0, 0                        VDD_S off            the spine without the sign
                                                           buffer and realignment,
                                                           lanes isolated
shift     1, 1                        VDD and VDD_S on     ``tck`` on every scan flop
capture   1, 0                        VDD and VDD_S on     one ``tck`` edge through
                                                           the functional logic
========  ==========================  ===================  ==========================

Sign-off times ``ess_top`` in all four modes and ``ess_lane`` in shaped,
shift and capture mode. In bypass the lanes are not timed. Capture mode is a
timing mode of the sign-off only: in it one ``tck`` edge clocks the
``clk_core``, ``cfg_clk`` and lane trees together, so paths that cross
between them are timed as paths of one clock, hold included.

The distributor takes a mode request at a frame boundary. When shaped mode
ends, bypass beats that would leave before the last shaped beat are dropped
and counted, so east beats never overlap or leave out of order. The drain
window and the drop count are given in the Heaven-ESS interface (section Mode
changes). The lanes keep their clocks until the last shaped frame has left
them, because a POWER write with on = 0 is refused while MODE.draining is 1.

To bring the block into shaped mode:

#. Write POWER.on = 1 and wait for POWER.lanes_on.
#. Run BIST if you want it.
#. Open the table window, load both tables of every engine and close the
   window.
#. Write MODE.shaped = 1.

The broadcast bits of TBL_ADDR and the auto commit load every engine of every
lane at once. To power the lanes down, you write MODE.shaped = 0, wait until
MODE.active and MODE.draining are 0, and then write POWER.on = 0.

Power
-----

Sequence
~~~~~~~~

The sequencer's states and counts are given in the Heaven-ESS interface
(section Power). Power-down isolates the lanes first, to keep the outputs of a
lane that is going down away from the spine. It then asserts the lane reset
while the lane clocks still run, stops the clocks and drops ``pwr_vdds_en``.
Power-up reverses the order and releases isolation last, after the lane reset
has been released on a running clock.

The sequencer leaves DISCHARGE only when it has seen the synchronized
``pwr_vdds_good`` low, and a core reset puts it there with ``pwr_vdds_en`` at
0. A power-up therefore never accepts a ``pwr_vdds_good`` that was left high
by the previous power-down, and never releases isolation onto a lane whose
supply has not ramped. DISCHARGE lasts at least 8 cycles, which covers the
three cycles that the synchronizer and the fall hold (below) take to show a
pin that has risen again, so a short pulse that sent the sequencer there is
not mistaken for the discharge.

Supply faults
~~~~~~~~~~~~~

The regulator can fail in three ways that the sequencer must survive: VDD_S
never rises, never falls, or falls while the lanes are powered. RAMP and
DISCHARGE therefore each have a time-out, and ``pwr_vdds_good`` is watched
from SETTLE to STOP. The states, fields and cause bits are given in the
Heaven-ESS interface (section Power).

A loss of VDD_S makes every lane output unreliable, and the synchronizer
shows the fall only two to three cycles later. The clamps therefore close on
the pin itself. Outside test mode the isolation enable is the OR of the
sequencer's isolation register, the inverted pin and a fall hold: a flip-flop
that the low pin sets asynchronously and that clears only on a clock edge
at which the sequencer's isolation register is set. The hold keeps the clamps
closed after a pulse too short for the synchronizer to sample, and it also
holds the synchronizer's input low, so every fall in states 2 to 8 is seen
and handled as a loss. The pin's path into the clamps is an asynchronous
crossing of its own. The board gives the clamps time by lowering
``pwr_vdds_good`` at least 5 ns before VDD_S leaves its range, about seven
cycles, against a path from the pin through the isolation buffers to the
clamps of well under one cycle.

Work that the spine admits for the lanes (shaped mode, the table window, a
table access, a lane BIST) is admitted only while the lanes are ready: the
sequencer is in ON and the synchronized flag is 1. That level falls in the
first cycle in which the flag is seen low, one cycle ahead of the registered
``lanes_on``, so no access can pass the refusal rules in that cycle and then
wait for a lane that is already isolated and unclocked. While it is false the
register file holds MODE.shaped and the table window at 0 and ends a waiting
table access with ``reg_err``, and the BIST arbiter ends the lanes' part of a
run. The clamps show a lane's busy and done bits as 0 from the fall of the
pin, which the arbiter would take for the end of a run. It therefore records a
lane run as ended only when busy falls with every done bit set, and marks any
other run of the last mask as failed when the lanes stop being ready.

The time-out units are 2^14 cycles (11.1 us) for RAMP and 2^16 cycles
(44.4 us) for DISCHARGE, counted by one 16-bit timer and an 8-bit count of
units that restart on entry to either state. RAMP's reset value (180 units,
2.0 ms) leaves a third over the 1.5 ms in which the board must bring VDD_S
into range. In DISCHARGE the lanes are in reset and unclocked and draw only
leakage, so without an active discharge in the regulator VDD_S falls far
more slowly than it rose. DISCHARGE's reset value is the largest, 255 units
(11.3 ms), above the 10 ms in which the board must bring VDD_S out of its
range. A slower discharge is no fault: its cause bit only reports, and the
sequencer still waits for the pin.

Power intent
~~~~~~~~~~~~

The UPF describes two domains and three supplies.

==========  ====================================  ==============  ===========
Domain      Elements                              Supply          In bypass
==========  ====================================  ==============  ===========
PD_TOP      the top level, spine included         VDD, VSS        on
PD_LANE     the four ``ess_lane`` instances       VDD_S, VSS      off
==========  ====================================  ==============  ===========

The isolation strategy covers all outputs of PD_LANE, clamps it to 0 on the
PD_TOP side under the isolation enable (``isolate``), and names the clamps that
the RTL already contains, so the implementation inserts no isolation cells of
its own. Both supplies are 0.7 V, so no level shifters are needed. There is no
retention, because you reload the tables after every power-up, and no power
switch, because the board's regulator removes VDD_S on ``pwr_vdds_en``.

Power of each mode
~~~~~~~~~~~~~~~~~~

In release 1.2 the block drew 55.7 mW in bypass at SS with the macros at their
model (``make power-modes``). The sign buffer's three macros took 24.2 mW of
it on ``clk_core``, because their models charge every clock edge whether or
not they are read, and the top's cells about 31 mW. Release 1.3 stops the
sign buffer and the realignment outside shaped mode and holds the sign
macros' write data and the lanes' index lines at 0 (section Clock gating of
the shaped path). The lane is unchanged.

=======  ==================================  ===========  ===========  ===========
Mode     Macros                              Release 1.2  Release 1.3  Release 1.4
=======  ==================================  ===========  ===========  ===========
shaped   model + ``macro_mw``                452.1        458.6        455.9
bypass   model + ``macro_mw``                55.7         26.8         25.4
shift    model + ``macro_mw``, at ``tck``    46.4         46.7         46.3
=======  ==================================  ===========  ===========  ===========

Figures are in mW for the block with its four lanes at SS (0.63 V, 100 C).
The shaped figures come from the sign-off's power checks on the bench's steady
shaped window, the others from ``make power-modes`` on the same final
netlists. The bypass figures take every cycle valid with random data and
leave out the lanes' leakage, as VDD_S is off. The limits for both modes are
given under Targets. The Heaven-ESS integration notes (section Power per mode) give
the split between the lanes and the top, and the figures with each macro at
its estimate.

Test
----

Scan
~~~~

Scan is written in the RTL. Each flop, apart from those of the TAP, has a scan
multiplexer at its D input. Control flops keep their asynchronous reset with
the multiplexer written in front of them, because the kit's scan flops have no
reset. Memories built from flops shift as well, and the SRAM macros are not in
the chains.

Each lane has 8 chains. The top has 16, and top chain i runs through top
flops, then through chain i mod 8 of lanes 0 and 1 (for i < 8) or of lanes 2
and 3 (for i >= 8). A lockup latch, clocked by the launching flop's clock,
sits wherever a chain leaves one clock tree for another. Every lane chain ends
in one, and the top puts one where its chain leaves the ``clk_core`` tree for
the ``cfg_clk`` tree and again before the first lane. The clock gates are kit
ICG cells whose test enable is ``scan_en``, which keeps the lane clocks and
the shaped path's gated branches running during shift. In capture each gate
follows its functional enable, which comes from scan flops.

Test mode routes ``tck`` to both functional trees, replaces each reset
synchronizer's output by its pin, holds ``pwr_vdds_en`` at 1 and keeps
isolation on while ``pwr_vdds_good`` is 0. Test entry requires VDD_S to be up.
The length of each chain comes from the RTL. A lane's eight chains hold about
800 flops each (chain 0 also holds the lane's reset synchronizer), and the
top's 16 chains hold 1,878 to 1,911 each, lanes included, as the scan runs of
the testbench and of ``make sim-scan`` measure them.

Capture (``test_mode`` = 1, ``scan_en`` = 0) crosses clock trees on one
``tck`` edge. The capture timing mode of the constraints times those paths,
hold included, at both levels.

Memory BIST
~~~~~~~~~~~

March C- covers all 67 macros: 16 in each lane and the three sign-buffer
macros in the spine. The lane controllers and the spine's controller run at
``clk_core`` speed and report a done bit and a fail bit for each macro. The
arbitration and the refusal rules are given in the Heaven-ESS interface
(section Memory BIST). BIST overwrites the tables.

A run takes a fixed number of ``clk_core`` cycles, counted from the cycle in
which the BIST_CTRL write that starts it acts. An access acts in the third
``clk_core`` cycle after the one that contains the ``cfg_clk`` edge that
accepts it. A read samples the register in that cycle, and a write's value
holds from the next cycle. A MODE write applies to the west beats from that
next cycle on, at a frame boundary.

=====================  ===================  ===========================
Run                    Busy still reads 1   Busy reads 0 from
=====================  ===================  ===========================
Sign buffer alone      646 cycles later     647 cycles later
Lanes (mask 0xF)       2,568 cycles later   2,569 cycles later
=====================  ===================  ===========================

The sign buffer's run is 640 March C- operations, a 3-cycle tail and the
arbiter. The lanes' run is 2,560 operations, a 4-cycle drain and the arbiter.
A mask with lanes and the sign buffer runs both at once, and busy falls as for
the lanes.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and has no
boundary-scan register because the block sits inside the DSP. An MBIST start
from the TAP crosses from ``tck`` to ``clk_core`` through a synchronizer, and
the captured status crosses back the same way.

Latency
-------

The index of lane k arrives in west beat k and leaves as segment m in east beat
m. Each row below is one or more register stages, and the latency is the number
of stages from the west port register to the east port register.

==================================================  ===========  ==============
Stage                                               Segment m    Worst case
                                                    of lane k    (k = 0, m = 4)
==================================================  ===========  ==============
West port register                                  1            1
Trunk stage 1 (distributor)                         1            1
Trunk stage 2                                       1            1
Lane input register                                 1            1
Ring, entry to the decision of segment m (stage A)  3m + 3       15
Table read and select                               2            2
Assembler and lane output register                  15 - 2m      7
Spine stage                                         1            1
Realignment                                         3 - k        3
Merge                                               1            1
East port register                                  1            1
Total                                               30 + m - k   34
==================================================  ===========  ==============

East beat 0 therefore leaves 30 cycles after west beat 0, and the
index-to-label latency is 30 + m - k. The worst case, lane 0 and segment 4, is
34 cycles against the specification's limit of 40. The lane's part is 21 + m
cycles from ``idx_valid`` to ``amp_data``, and only that total is fixed. The
split between its three rows follows the planned schedule and may move inside
the lane.

Count the edge that samples west beat 0 into the west port register as edge
0. The sign bits of west beat m are in trunk stage 2 after edge m + 2 and must
be in the merge register at edge m + 28. The sign buffer writes them at edge
m + 3 and reads them 24 edges later, at a read address 40 above the write
address modulo 64, and the register after it brings them to the merge
register.

Bypass takes the west port register, the two trunk stages, the mode mux
register and the east port register, 5 cycles against the limit of 6. Both
latencies are fixed. The clock gates and the holds on the sign macros' write
data and on ``idx_data`` add no stage to either.

Floorplan
---------

Sizes
~~~~~

The first estimate of 65,000 instances a lane (a 261 x 153 um lane in a
534 x 356 um die) assumed about three times the logic that synthesis gave. A
lane synthesizes to 31,411 cells of 4,564 um², beside 8 count macros of
1,556 um² (fakeram7_64x256, 33.25 x 46.8 um) and 8 subsequence macros of
702 um² (fakeram_256x64, 16.72 x 42 um), 18,067 um² in all. Utilization counts
cells, taps and macros over the lane's core, as the sign-off command does. The
flow grows the synthesized cell area by 12% for the buffers and hold cells
that repair adds, and by 0.4% of the rows for taps, which asks for 37,535 um²
at 62%.

The lane's height is set by its tallest macro column. Its three count macros
abut (3 x 46.8 = 140.4 um) and stand 1.08 um (4 rows) from the lane's outer
edge, and an 8.64 um strip (32 rows) runs along the spine edge, so the lane is
150.12 um (556 rows) tall. That is a little over three bump pitches, so every
lane holds three rows of bumps. The width then follows from the area.

The die is two lanes and the channel wide, and two lanes and the spine tall.
The east lanes start on the spine's 2.16 um strap pitch, as close to the west
lanes as the 12 um limit allows, and the spine is a whole number of rows.

=====================================  ==============================================
Item                                   Size
=====================================  ==============================================
Lane                                   250.128 x 150.12 um (556 rows), 37,549 um²,
                                       61.9% utilization
Channel between west and east lanes    11.232 um, routing and repeaters only
Spine                                  511.488 x 49.95 um (185 rows), from y = 150.12
                                       to 200.07 um
Die                                    511.488 x 350.19 um, 179,118 um², 1.46:1,
                                       long side west to east
=====================================  ==============================================

The lane's utilization is the routed lane's as the sign-off command counts
it (61.6% without the taps, whole sign-off of commit 2b551a0), against the
flow's estimate of 62%. Sign-off holds a lane to 36,300 to 38,800 um² (60% to
64% of its content), and the die to at most 184,000 um² and an aspect of
1.40:1 to 1.60:1.

Lanes
~~~~~

Lanes 0 and 1 lie above the spine (west and east), lanes 2 and 3 below. The
lower lanes are the upper lane mirrored about x (MX). Lanes 0 and 2 stand at
x = 0, lanes 1 and 3 at x = 261.36 um. All pins of a lane are on M5 on the
edge that faces the spine.

Inside a lane the macros stand in columns with their pin edges (the macro's
left edge, on M4) facing an engine channel. From west to east the lane has a
subsequence column (MY), channel 1, a count column, a count column (MY),
channel 2, a subsequence column, a subsequence column (MY), channel 3 and a
count column. The macros of a column abut, since all their pins are on the
channel side, and every column stands 1.08 um from the lane's outer edge. The
channels serve 3, 3 and 2 engines and share the free width by engines (35.96,
35.96 and 23.98 um). Each channel holds the logic of the engines whose macros
face it. The lane's port registers, table port and BIST controller are placed
in the channels as well, where their connections pull them. The 8.64 um strip
along the spine edge holds the pins, the port buffers and repeaters, and the
wires that run under the columns from one channel to another.

Pins
~~~~

=========  ====================================================================
Edge       Ports
=========  ====================================================================
West       ``west_data``, ``west_valid``, ``west_frame``
East       ``east_data``, ``east_valid``, ``east_frame``
North      ``clk_core``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``reg_*``,
           ``pwr_vdds_en``, ``pwr_vdds_good``, in the channel between lanes 0
           and 1
South      ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``,
           ``scan_en``, ``scan_in``, ``scan_out``, in the channel between
           lanes 2 and 3
=========  ====================================================================

The west and east pins lie within the spine's height on M4 and M6, the north
and south pins within the channel on M5 or M7.

Layers
~~~~~~

Lanes route on M1 to M6 and the top on M1 to M7, so the top crosses a lane
only north to south on M7. M8 and M9 carry power and no signals, so they can
be dense meshes fed over a bump's full width (section Power grid and IR
drop).

Clock tree
----------

Every port budget counts from the level's mean clock arrival at its
registers, in each mode and at each corner. The block sits inside the DSP's
clock tree, which is balanced at its leaves to the block's published insertion
delay, so the DSP's registers that drive ``west_*`` and take ``east_*`` are
clocked at the block's mean register arrival. The top publishes the insertion
delay of ``clk_core``, ``cfg_clk`` and ``tck`` to its registers in its
Liberty views, and the Heaven-ESS integration notes (section Clocks) give the
mean for each mode and corner.

No branch is therefore made early or late for a port. The port registers sit
on the balanced tree, within the sign-off's window of 5% of the period around
the mean (34 ps for ``clk_core``). An east output has 677.9 - 270 - 20 =
388 ps, less the derates, from the mean for clock-to-Q, the output buffer and
the wire to the pin, and a west input has 677.9 - 300 - 20 = 358 ps, less the
derates, from the pin to its port register.

The root is at the die centre. ``clk_core`` enters at the north end of the
channel between lanes 0 and 1, and ``tck`` at the south end of the channel
between lanes 2 and 3. Each is buffered along the channel to the ``clk_core``
clock mux at the die centre, half the die's height away, so the test modes'
insertion stays as short as the functional one. ``tck`` also feeds the
``cfg_clk`` mux. The heads of the trees stand beside the ``clk_core`` mux.

=====================  =========================================================
Branch                 Built as
=====================  =========================================================
Spine registers        Tree from a head at the centre, behind a chain of LVT
                       buffers that delays it to the lanes' registers.
Port registers         Two trees, one for each end of the spine (west and
                       east port registers, the scan and reset port
                       registers, the ``pwr_vdds_en`` launchers), each joined
                       to the spine's chain where its arrival lands nearest
                       the mean. The two ends are 500 um apart, too far
                       for one tree to hold every port register within
                       the window. Routing adds 31 to 35 ps of lead to the
                       west tree after this stage, so the west half is
                       delayed to 15 ps behind the mean, the east half to
                       within 8 ps ahead of it.
Lane clock gates       Trunk from the centre to each end of the spine, each gate
                       beside its lane's clock pin.
Shaped-path gates      Each gate at the root of its branch, beside its
                       registers, with a tree of its own below it. The gate
                       hangs from the level of the spine's tree that brings
                       its registers' mean arrival nearest that of the
                       ungated spine registers.
Sign buffer macros     A buffer under the nearest leaf of the sign gate's
                       branch.
``cfg_clk`` registers  Tree of their own, delayed to match the spine in the
                       shift mode.
TAP registers          Head of their own beside them on ``tck``, delayed in the
                       test modes (below).
=====================  =========================================================

The shaped path's five gates (section Clock gating of the shaped path) are
placed at the mean position of the registers that each clocks. Hung from the
spine's head, a gate's own delay and its branch's tree would put its
registers behind the spine's leaves. Each gate is therefore tried on every
level of the spine's tree above its clock pin, up to the head, and stays on
the level at which its registers' mean arrival at SS lands nearest the mean
of the ungated spine registers. Release 1.3 builds the top again from its RTL
by the whole flow, with release 1.2's floorplan, pins, pin order, bump map
and grid, so the gated branches are part of a new clock tree.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Gate
     - Clock at the gate, SS (ps)
     - Registers' mean, SS (ps)
     - Against the ungated spine, SS (ps)
     - Against the ungated spine, FF (ps)
   * - ``u_sign_gate``
     - 459.5
     - 541.5
     - -13.3
     - -2.9
   * - ``g_realign_gate[0]``
     - 467.4
     - 587.5
     - +32.7
     - +28.5
   * - ``g_realign_gate[1]``
     - 462.2
     - 575.7
     - +20.9
     - +19.2
   * - ``g_realign_gate[2]``
     - 451.6
     - 539.2
     - -15.5
     - -9.4
   * - ``g_realign_gate[3]``
     - 396.2
     - 520.1
     - -34.6
     - -12.8

Arrivals count from the ``clk_core`` pin in the shaped mode on the final
layout with the flow's parasitics (``make clock-figures``), and a register's arrival is the midpoint of its early and late
arrival. The ungated spine registers are the top's ``clk_core`` registers
outside the port registers and the gated branches. A positive figure puts the
gate's registers after them. Their mean is 554.7 ps at
SS and 339.8 ps at FF.

A lane's registers sit behind its clock pin by the lane's own insertion, which
the top reads from the lane's timing view. The spine's chain is lengthened
until the lanes' registers trail the spine by less than 10 ps at SS, with LVT
buffers because they scale with the corner as the lane's tree does. Paths
between spine and lane registers then see little skew.

In the test modes ``tck`` drives every tree through the clock muxes, and the
mean moves to the test modes' trees. The TAP's registers take ``tck`` before
the muxes, so the TAP's branch is delayed until its port registers sit within
5% of the ``tck`` period (500 ps) of the test modes' mean register arrival.
The flow brings them to less than 250 ps ahead of the spine at SS in the shift
mode, which leaves room at the other corners. In the whole sign-off of commit
17376ed they lead the test modes' mean by at most 244.5 ps at SS, and in
release 1.2 by 250.6 ps, since the functional ECO's route made the spine's
tree about 6 ps later (release run of release 1.2). The ``cfg_clk`` tree is delayed to match the spine in the shift mode,
because scan and capture paths cross between the two trees.

In the test modes the block's ports are driven and captured by the DSP's own
scan flops, on a test clock that the DSP balances to the block's published
``tck`` latency. Every test-mode port budget therefore keeps a minimum of 0
against the test modes' mean, and hold is closed inside the block. At FF in
scan capture, hold at the west port registers asks for a delay ahead of them
of 5% of their insertion plus the 8 ps uncertainty, about 26 ps at the test
modes' mean of 356 ps (whole sign-off of commit 17376ed; 360 ps in release 1.2). The 358 ps of
shaped-mode input setup pays for it once the west pins and port registers
sit close to the spine.

A scan input is held at 0 outside the test modes. Synthesis folds some scan
multiplexers into complex gates that case analysis on ``scan_en`` cannot cut,
so the functional modes hold the scan inputs at 0 by case analysis of their
own. The written reason is the equivalence proof that, with ``test_mode`` and
``scan_en`` at 0, no register, output or macro pin of either level depends on
a scan input (``make scan-independence-top`` and ``make
scan-independence-lane``, run record Scan inputs in functional mode).

Power grid and IR drop
----------------------

The specification allows a static drop of 3% at 1.25 times shaped-mode peak
power. Static drop is linear in current, so that is 2.4% at the workload's
power. The split is 0.5% in a lane, counted from its M6 pins, and 1.9% in the
top, which covers the path from the bumps to the lane pins.

=================  ========  ================================================
Level              Drop      Why
=================  ========  ================================================
``ess_lane``       0.5%      The lane's own grid from its M6 pins is short.
``ess_top``        1.9%      The bump-to-pin path carries the lanes' current.
=================  ========  ================================================

The power and IR checks run at the target corner (SS, 0.63 V, 100 C). There
each macro draws its model's power plus the sign-off's ``macro_mw`` for it,
not the estimates of the targets table. The kit's macro models charge 1.345 pJ
on every clock edge, about 4.1 mW a clock pin at 1.475 GHz, which is already
above the estimates of the 256x64 and the 64x64. Adding an estimate would
count such a macro twice, and the sign-off refuses an entry of zero, so only
the 64x256 has an entry, the 1 mW that lifts it to its estimate.

===========  ========  ============  =============================================
Macro        Estimate  ``macro_mw``  Power and IR checks (SS)
===========  ========  ============  =============================================
64x256       5 mW      1 mW          about 5.14 mW (4.14 mW of model)
256x64       3 mW      none          about 4.18 mW
64x64        2.5 mW    none          8.1 to 8.2 mW, with both clocks running
===========  ========  ============  =============================================

The lane's macros draw 8 x 5.14 mW + 8 x 4.18 mW = 74.5 mW over its
37,549 um², which is 2.0 W/mm². The workload for power and IR is sustained
shaped traffic with random indexes. The table load before it is not part of
the window, because near-idle logic would understate the peak. A grid-only
static IR run at the estimated power density sized the mesh (run record Top
power grid: grid-only IR study).

Domains and grid
~~~~~~~~~~~~~~~~

The spine and the channels are on VDD, the four lanes on VDD_S, and VSS is
common (section Power intent). Each lane has its own VDD_S grid on M1 to M6,
with its supply pins on M6 where the top lands its vias, and the top joins the
four lanes to one VDD_S net.

=========  ===================================================================
Layer      Top's grid
=========  ===================================================================
M1, M2     The kit's rails in the spine and the channels.
M5         Pairs of 0.12 um straps at a 2.16 um pitch in the spine, and
           pairs of 0.216 um straps at 0.864 um over the sign buffer's
           macros alone, where they meet the macros' M4 pins.
M6         Pairs of 0.288 um straps at an 8.64 um pitch in the spine.
M7         Pairs of 0.544 um straps at a 10.8 um pitch over the lanes and the
           spine, and at 1.35 um on VDD in the channels. Over each sign-buffer
           macro further pairs at a 2.16 um pitch, clear of the others, join
           every M6 pair that crosses them. Their VSS straps run on 40 um
           over the north lanes, past the lanes' VSS bumps.
M8, M9     Meshes of 0.96 um straps in pairs (power, VSS) at a 3.0 um pitch,
           M8 across and M9 up the die. A power strap is VDD over the spine
           and VDD_S over the lanes, with a 1 um gap where it changes net. The
           M9 power straps in the channel run the die's height on VDD_S and
           join the four lanes in metal.
=========  ===================================================================

The sign buffer's three macros draw about 8.2 mW each at SS (13 mA at
0.63 V) through thin M4 pin stripes near the spine's east end, where the
top's drop gathers. M6 over the west macro carries the spine's west-to-east
traffic at its capacity, so the grid adds no M6 there. The current rises from
the pins through wide M5 to the M6 pairs and leaves them after a short run
into the dense M7 over each macro, which takes it to the meshes (run record
Top power grid: the VSS drop at the sign buffer).

Bumps
~~~~~

The bumps are 25 um pads on M9 at a 50 um pitch, centred on the die's width
and on the spine, and each bump is a supply pin made of the M9 straps under
it, so the grid is fed over the pad's width. The spine's 49.95 um holds one
row of bumps, and the lanes three rows each. The top's drop peaks where the
spine's current gathers (the sign buffer, the port registers, the clock
buffers), so the rows are assigned as below.

=====================  ============  ==========================================
Row                    Net           Why
=====================  ============  ==========================================
Spine                  VDD           A VDD bump every 50 um along the spine,
                                     over its concentrations of current.
Lanes, next to spine   VSS           VSS 50 um above and below the spine's
                                     row.
Lanes, middle          VDD_S         The lanes' supply.
Lanes, outer           VDD_S and     Both rails over the lanes' far side.
                       VSS in turn
=====================  ============  ==========================================

VDD bumps therefore lie over the spine only and VDD_S bumps over the lanes
only. The 511.488 x 350.19 um die holds 10 VDD, 28 VDD_S and 32 VSS bumps, and
the Heaven-ESS integration notes (section Bumps) give the map with its
coordinates. ``make pdn-top`` writes the list of bumps to
``build/ess_top/bumps.csv``.

Sizing and cells
----------------

The sizing parameter ENGINES is the number of engines per lane, 8 as planned
and 4 to 8 accepted. It is set after the first synthesis to the value that
brings a lane nearest 65,000 placed instances, and lower if a lane synthesizes
to more than about 110,000 cells, the most that sign-off can run in one level
on the sign-off machine. With fewer than 8 engines, the unused index fields are
ignored, their label positions carry amplitude code 0 and the port widths stay
the same. The first synthesis's cell count and the chosen value are recorded
under runs/. ENGINES is a constant of the package ``ess_pkg``
(``rtl/ess_pkg.sv``), which the lane and the top both read, and no instance
passes it as a parameter: a block with another count is built by changing that
constant and synthesizing, hardening and signing off the lane and then the top.

The cell ceilings are twice each level's estimate (130,000 for the lane and
64,000 for the top), because synthesis settings alone move the count by half.
SLVT cells may make up at most 32% of the instances of each level.

Targets
-------

=====================  ==========================================================
Target                 Value
=====================  ==========================================================
Corner                 SS, 0.63 V, 100 C, with 5% OCV. Hold also at FF.
Clocks                 ``clk_core`` 677.9 ps (1.475 GHz), ``cfg_clk`` 5 ns,
                       ``tck`` 10 ns, all asynchronous
Uncertainty            20 ps setup, 8 ps hold
I/O                    input delay 300 ps on ``west_*``, output delay 270 ps on
                       ``east_*``, 2.5 ns both ways on ``reg_*``, all counted
                       from the mean clock arrival at the registers
SRAM timing            typical view with a 10% derate at every corner
Modes                  shaped, bypass with VDD_S off, shift
Latency                shaped at most 40 cycles (planned 34), bypass at most 6
                       (planned 5), both fixed
Throughput             192 labels a cycle
Outline                about 3:2, long side west to east, two lanes above and
                       two below the spine, lanes at 62%, channels at most 12 um
Layers                 lanes M1 to M6, top M1 to M7, power M8 and M9
Vt mix                 SLVT at most 32% of instances
IR drop                3% on VDD, VDD_S and VSS at 1.25 times peak power, 0.5% in
                       the lane and 1.9% in the top at the workload's power
Bumps                  50 um pitch, VDD_S over the lanes only
Macro power for IR     3 mW per 256x64, 5 mW per 64x256, 2.5 mW per 64x64
Power                  at SS with the macros at their model: bypass at most
                       30 mW, shaped at most 456.6 mW (release 1.2's 452.1 mW
                       plus 1%)
Cells                  lane 130,000, top 64,000 at most
=====================  ==========================================================

The SRAM macros have a typical timing view only. Figures on SRAM paths are
therefore estimates.

Verification
------------

The reference model (model/ess_model.py) builds both tables from the
definitions above, unranks and ranks blocks from the table words themselves,
and predicts the east beats for a list of west beats in shaped and bypass
mode. Its self-test (``python3 model/ess_model.py --self-test``) ranks the
unranked block for random indexes, for 0 and 2^48 - 1 and for the indexes at
shell boundaries, checks the parity of all words, and must catch a table with
one flipped bit. model/gen_cases.py writes the tables and the stimulus and
expected files under tests/cases/.

The self-checking testbench is written from this specification and the
Heaven-ESS interface. Each run compares the east port cycle by cycle with the
expected files or with its own rules, and passes when it ends with
``BENCH PASS``. The workload run prints ``FIGURE labels_per_cycle``,
``FIGURE shaped_latency_cycles`` and ``FIGURE power_start_ns`` and
``FIGURE power_end_ns`` around the sustained traffic, and the bypass run prints
``FIGURE bypass_latency_cycles``. The goals of the sign-off configuration take
these figures.

============  ===================================================================
Run           What it checks
============  ===================================================================
workload      Table load, then sustained shaped traffic with exact compare. Prints
              the labels per cycle, the worst shaped latency and the power
              window.
bypass        Bypass with the lanes never powered, exact compare, latency, no
              unknown output after reset.
modes         Mode changes both ways in mid-traffic, order, gaps and DROPS.
framing       Framing errors in shaped and bypass mode, relock after the
              hold-off, earlier frames leave in full.
resets        Each reset alone in mid-traffic and in mid-access, an access
              in the first cycle after each reset, and a request held across
              the release of ``cfg_rst_n``, acknowledged at least 4
              ``cfg_clk`` cycles after the quickest plain request.
extreme       Indexes 0, 2^48 - 1 and shell boundaries, after a supply loss in
              ON and the recovery, and a short low pulse of
              ``pwr_vdds_good`` under shaped traffic (clamped labels, change
              to bypass, DROPS).
tables        Table load, readback of every lane and engine, refusals, and a
              bad parity bit seen by traffic.
bist          BIST from both ports, same-cycle starts and every refusal, the
              run lengths of the sign buffer and the lanes to the cycle, then
              traffic again.
power         RAMP time-out, blocking in OFF, DISCHARGE time-out after a core
              reset with the lanes on, and the power sequence with a
              regulator model, including a power-up right after a
              power-down.
scan          Shift through all 16 chains with the functional inputs changing,
              chain lengths, no reset or supply output toggling, a capture
              of a random west word that must reach the shifted-out pattern,
              and seven stored responses (the state in mid-BIST, patterns
              after an ``rst_n`` pulse, after a ``cfg_rst_n`` pulse and after
              one capture edge each), which hold the frozen RTL's responses.
tap           IDCODE, BYPASS and the instruction register's capture value.
supply        A loss in each state from SETTLE to STOP, accesses and BIST starts
              in the first cycle with the flag low, a table access and lane
              BIST ended by a loss, resets during a fault, and blocking in OFF.
============  ===================================================================

The sign-off command ``signoff`` judges each level (``ess_lane`` and
``ess_top``) against the specification's limits. It runs the bench on the RTL
and the netlists, coverage and mutants, equivalence, clock-domain crossings,
setup and hold in every mode at the slow and fast corners with extracted
parasitics, port budgets, electrical rules, placement, routing, the power grid,
power and static IR drop, DRC and LVS, and the goals on the bench's figures.
``make signoff`` rebuilds every level from a clean checkout and runs it.

The project's own scripts cover what the command does not measure:

* A scan shift simulation through every chain, on the RTL and on the final
  netlist.
* A four-state simulation with the lanes off, in which every east output is
  known, the bypass labels are correct and no control output is unknown after
  reset.
* A four-state simulation of supply faults (``make sim-power-fault``) with a
  regulator model that can fail to rise, fail to fall, fall slowly, fall in
  each state and pulse low for less than a cycle, and lane outputs that
  become unknown 5 ns after the pin falls. Every east output and spine
  register must stay known, and the east beats of a loss under traffic must
  equal the reference model's. The final-netlist power run repeats its cases
  on the routed netlists.
* A final-netlist run of isolate, off, on, reset, table reload and BIST.
* Flat timing across the hierarchy.
* A floorplan check (``make check-floorplan``) that holds the placed design to
  the utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers above.
