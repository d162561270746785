Heaven-ESS interface
====================

Heaven-ESS (``ess_top``) takes one 576-bit word from the FEC encoder on its
west edge every ``clk_core`` cycle and gives one 576-bit word of 192 8-ASK
labels on its east edge. This page gives what is seen at the ports and in the
registers, fully enough to write a testbench from. The shaping function and the
units behind the ports are described in the Heaven-ESS specification.

A cycle is one ``clk_core`` period. "Cycle n" is the period that ends with the
rising edge that samples the inputs presented in it. A latency of L cycles
means that a value sampled at the end of cycle n is driven on the outputs
during cycle n + L. The cycle counts given for register accesses hold at the
rated clocks. At other clock ratios an access may act a cycle earlier or later.

Ports of ess_top
----------------

Every output is driven by a register, with three exceptions. ``tdo`` is
driven by a register on the falling edge of ``tck``, ``scan_out`` comes from
the last lockup latch of its chain, and ``pwr_vdds_en`` passes the gate that
holds it at 1 in test mode.

============================  =====  =========  ===============================================
Port                          Dir    Clock      Function
============================  =====  =========  ===============================================
``clk_core``                  in     --         datapath clock, 677.9 ps
``rst_n``                     in     async      core reset, active low
``cfg_clk``                   in     --         register port clock, 5 ns
``cfg_rst_n``                 in     async      register port reset, active low
``reg_req``                   in     cfg_clk    access request (four-phase)
``reg_we``                    in     cfg_clk    1 write, 0 read
``reg_addr[7:0]``             in     cfg_clk    word address
``reg_wdata[31:0]``           in     cfg_clk    write data
``reg_ack``                   out    cfg_clk    access complete (four-phase)
``reg_rdata[31:0]``           out    cfg_clk    read data, valid while ``reg_ack`` is high
``reg_err``                   out    cfg_clk    access refused, valid while ``reg_ack`` is high
``pwr_vdds_en``               out    clk_core   enable of the VDD_S regulator
``pwr_vdds_good``             in     async      VDD_S is up
``west_data[575:0]``          in     clk_core   input word
``west_valid``                in     clk_core   input beat is valid
``west_frame``                in     clk_core   input beat is beat 0 of a frame
``east_data[575:0]``          out    clk_core   output word
``east_valid``                out    clk_core   output beat is valid
``east_frame``                out    clk_core   output beat is beat 0 of a frame
``tck``                       in     --         test clock, 10 ns
``tms``, ``tdi``              in     tck        TAP inputs
``tdo``                       out    tck        TAP output, changes on the falling edge
``trst_n``                    in     async      TAP reset, active low
``test_mode``                 in     static     1 in scan test
``scan_en``                   in     tck        1 shifts the scan chains
``scan_in[15:0]``             in     tck        chain inputs
``scan_out[15:0]``            out    tck        chain outputs
============================  =====  =========  ===============================================

Outside scan test, ``test_mode``, ``scan_en`` and ``scan_in`` must be 0 and
``tck`` may run or stop.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers on
the clock named, in the mode and at the corner being timed. The DSP balances
its clock tree at the leaves to that mean, so the registers outside that drive
and capture the ports are clocked at the same time as the block's. An input
delay is the time that the outside takes from that edge to the pin, the
maximum for setup and the minimum for hold. An output delay is the time that
the outside takes from the pin to its register, its setup included in the
maximum and its hold in the minimum.

A register's arrival is the midpoint of its early and late clock arrival, so
the outside register of an output captures at the mean. The block meets every
output budget, in every mode and at SS and FF, with that edge placed no later
than the mean for setup and no earlier for hold. Its outputs are timed from
the early arrival of a register at the mean for setup and from its late
arrival for hold, each moved towards the mean by the clock path that this
register shares with the launching one, but never past it. If your timer
counts an output delay with ``-reference_pin`` from the late arrival for setup
and the early arrival for hold, as OpenSTA does, it reads 9 to 84 ps more
slack on the same outputs (Flat timing, section Reading the output budgets).

.. list-table::
   :header-rows: 1
   :widths: 40 16 10 17 17

   * - Ports
     - Modes
     - Clock
     - Input delay
     - Output delay
   * - ``west_data``, ``west_valid``, ``west_frame``
     - shaped, bypass
     - clk_core
     - 0 to 300 ps
     - --
   * - ``east_data``, ``east_valid``, ``east_frame``, ``pwr_vdds_en``
     - shaped, bypass
     - clk_core
     - --
     - 0 to 270 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - shaped, bypass
     - cfg_clk
     - 0 to 2.5 ns
     - --
   * - ``reg_ack``, ``reg_rdata``, ``reg_err``
     - shaped, bypass
     - cfg_clk
     - --
     - 0 to 2.5 ns
   * - ``tms``, ``tdi``
     - every mode
     - tck
     - 0 to 2.5 ns
     - --
   * - ``tdo``
     - every mode
     - tck
     - --
     - 0 to 2.5 ns
   * - ``scan_in``
     - shift, capture
     - tck
     - 0 to 2.5 ns
     - --
   * - ``scan_out``
     - shift, capture
     - tck
     - --
     - 0 to 2.5 ns
   * - ``west_*``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - shift, capture
     - tck
     - 0 to 2.5 ns
     - --
   * - ``east_*``, ``reg_ack``, ``reg_rdata``, ``reg_err``, ``pwr_vdds_en``
     - shift, capture
     - tck
     - --
     - 0 to 2.5 ns

In the shift and capture modes ``tck`` reaches every register through the
clock muxes, so the mean is that of the whole block, and the ports are driven
and captured by the DSP's scan flops. ``tdo`` changes on the falling edge of
``tck``, half a period after the edge that its budget counts from.

Some ports have no budget:

* ``scan_in`` in the shaped and bypass modes, where the block is timed with
  it at 0. With ``test_mode`` and ``scan_en`` at 0 no register or output
  depends on its value, but a transition could still pass a folded scan
  multiplexer as a glitch.
* ``scan_out`` in the shaped and bypass modes, where it carries nothing.
* ``rst_n``, ``cfg_rst_n``, ``trst_n`` and ``pwr_vdds_good``, which are
  asynchronous. The block bounds its own path from each of these pins, to one
  ``clk_core`` period in the functional modes and half a ``tck`` period in the
  test modes.
* ``test_mode`` and ``scan_en``, which are constant in each timing mode.

The block publishes its insertion delays in its Liberty views, one for each
corner, written in the shaped mode. Each clock pin (``clk_core``,
``cfg_clk``, ``tck``) carries the earliest and the latest arrival at the
registers behind it (``min_clock_tree_path`` and ``max_clock_tree_path``). The
mean that the budgets count from, for every mode and corner, is given in the
Heaven-ESS integration notes (section Clocks), and in the SDC views each
budget names a register clock pin as its reference (``-reference_pin``).

Frames
------

A frame is five beats in consecutive cycles, beat 0 marked by ``west_frame``,
every beat qualified by ``west_valid``.

===================  ==========================================  =======================
West bits            Beats 0 to 3 (beat k)                       Beat 4
===================  ==========================================  =======================
``[191:0]``          sign bits 192k to 192k+191 of the frame      sign bits 768 to 959
``[192+48e +: 48]``  shaping index of lane k, engine e (0 to 7)  ignored
===================  ==========================================  =======================

East beat m (0 to 4) of a shaped frame carries segment m of all 32 engines.
Label n (0 to 191) is ``east_data[3n+2:3n]`` = {sign, amplitude code}, where
n = 48 lane + 6 engine + position. The amplitude code 0, 1, 2 or 3 stands for
amplitude 1, 3, 5 or 7. The sign of label n in east beat m is
``west_data[n]`` of west beat m of the same frame.

Whenever ``east_valid`` is 0, ``east_data`` and ``east_frame`` are 0.

Frame grid
~~~~~~~~~~

The frame distributor keeps a five-cycle grid, in both modes. After a core
reset, and when a mode change takes effect, the grid is unlocked. A beat with
``west_valid`` and ``west_frame`` is accepted as beat 0 when the grid is
unlocked, or when it falls on the grid and no frame is in progress. Beats 1 to
4 of an accepted frame follow in the next four cycles. A beat with
``west_valid`` and without ``west_frame`` outside a frame is ignored. On the
grid, a cycle without ``west_valid`` or without ``west_frame`` in beat-0
position is idle, and the grid stays locked.

A framing error is any of:

* a beat without ``west_valid`` in beats 1 to 4 of an accepted frame;
* a beat with ``west_valid`` and ``west_frame`` in beats 1 to 4, or off the
  grid while no frame is in progress.

On a framing error, STATUS.framing is set and the grid is unlocked. In shaped
mode the frame in progress is dropped: none of its east beats has
``east_valid``. Frames accepted complete before the error leave in full. A
shaped marker is accepted as beat 0 by an unlocked grid only when at least 15
cycles have passed since the last accepted shaped beat 0, because earlier jobs
still occupy the engine rings. The marker that caused the error is never
accepted, and a marker refused in the hold-off is ignored without a further
framing error. In bypass mode a framing error only sets STATUS.framing, and
the beats still pass.

Shaped mode
~~~~~~~~~~~

Each accepted complete frame leaves as five east beats in consecutive cycles,
``east_frame`` with beat 0 and ``east_valid`` with all five. East beat 0 leaves
30 cycles after west beat 0. The latency from the west beat that carries the
index of lane k to the east beat that carries its segment m is 30 + m - k
cycles, at most 34 (lane 0, segment 4). The latency is fixed.

When an engine flags a table error on a block (BOUND_ERR or PARITY_ERR),
the frame still leaves with ``east_valid`` and the labels of that
engine in that frame are unspecified. The other 31 engines' labels are exact.

Bypass mode
~~~~~~~~~~~

Every west beat leaves 5 cycles later: ``east_data`` equals ``west_data``,
``east_valid`` equals ``west_valid`` and ``east_frame`` equals ``west_frame``,
beat by beat. A beat without ``west_valid`` leaves as zeros. The lanes play no
part and may be powered off.

Mode changes
~~~~~~~~~~~~

MODE.shaped requests a mode. The distributor takes a new request at a frame
boundary: at once when no frame is in progress, else after beat 4 of the frame
in progress. MODE.active shows the mode in force at the west port.

Shaped to bypass. Let beat 0 of the last shaped frame accepted, complete or
dropped by a framing error, be sampled in cycle t. Every west beat sampled in
cycles t+1 to t+29 that is not part of that frame is dropped (no
``east_valid``), because its east beat would leave before the last shaped beat.
Shaped frames accepted after a return to shaped mode within that window are not
dropped. Each dropped beat with ``west_valid`` and ``west_frame`` adds one to
DROPS. West beats from cycle t+30 on pass, so east beats never overlap and
never leave out of order. MODE.draining is 1 from the change until cycle t+34,
when the last shaped beat has left. A return to shaped mode within the window
ends MODE.draining.

Bypass to shaped. Frames accepted from the change on are shaped. The last
bypass beat leaves before the first shaped beat, and ``east_valid`` is 0 in
the gap. No frame is dropped.

Clock gating
~~~~~~~~~~~~

Outside shaped mode the block stops the clocks of the spine units that carry
only shaped frames. Their gates open in the cycle after MODE.shaped is written
to 1 and close once MODE.shaped, MODE.active and MODE.draining are all 0,
after the last shaped beat has left the east port, and a supply loss that
forces bypass closes them the same way. The sign buffer is also clocked
during a sign-buffer BIST run, from its start until the BIST arbiter has seen
the run end. Nothing at the ports or in the registers changes with the
gating. The latencies, the mode-change rules, DROPS, BIST and the behaviour
under supply faults are those of release 1.2, cycle for cycle, as this page
gives them.

A stopped register keeps its value, and its asynchronous reset still acts.
The registers that bypass leaves unclocked are:

.. list-table::
   :header-rows: 1
   :widths: 42 14 44

   * - Registers
     - Count
     - Held while stopped
   * - Sign buffer: pointer, write address and read address
     - 18
     - their values at the last clock edge before the gate closed, or 0, 0
       and 40 after ``rst_n``
   * - Sign buffer: write enable, read enable, BIST select and BIST
       background
     - 4
     - their values at the last clock edge before the gate closed, or 0
       after ``rst_n``
   * - Sign buffer macros, 64 words of 64 bits each
     - 3 macros
     - the words last written
   * - Spine stage and realignment of lane 0
     - 384
     - unknown until the first shaped traffic, as they have no reset, then
       the lane's clamped outputs from the last clock edges before the gate
       closed
   * - Spine stage and realignment of lane 1
     - 288
     - as for lane 0
   * - Spine stage and realignment of lane 2
     - 192
     - as for lane 0
   * - Spine stage and realignment of lane 3
     - 96
     - as for lane 0

The east port takes the realignment only inside a shaped window, so no
unknown reaches ``east_data``, a status register or a lane input. The sign
macros' write data are held at 0 while the sign buffer is stopped, and the
index lines into the lanes (``idx_data``) while the lanes are not ready.
Neither hold adds a cycle.

Register port
-------------

The register port runs on ``cfg_clk`` with a four-phase handshake. The master
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The
block raises ``reg_ack``, with ``reg_err`` and ``reg_rdata`` valid while
``reg_ack`` is high. The master then lowers ``reg_req``, and the block lowers
``reg_ack``. The master raises ``reg_req`` again only after it has seen
``reg_ack`` low. ``reg_rdata`` is 0 for a write and for a refused access, and
0 whenever ``reg_ack`` is low.

An access crosses to ``clk_core``, where every register lives. It acts in the
third ``clk_core`` cycle after the one that contains the ``cfg_clk`` edge that
accepts it. A read samples the register in that cycle, and a write's value
holds from the next cycle. A MODE write applies to the west beats from that
next cycle on, at a frame boundary. For a register other than TBL_CMD and
TBL_DATAi, ``reg_ack`` rises at the third ``cfg_clk`` edge after the edge that
takes the request. The port is idle, and takes a request at the first edge,
from eight ``cfg_clk`` cycles after the release of either reset.

A refused access changes nothing and ends with ``reg_err`` = 1. Reads of an
unlisted address are refused. Writes to an unlisted or read-only address are
acknowledged and ignored. A TBL_CMD write whose 32-bit value is not exactly 1
or 2 is refused.

Registers
~~~~~~~~~

Bits not listed read as 0 and are ignored on write. W1C bits clear where 1 is
written. Reset values apply after ``rst_n``.

=======  ============  ======  ==================================================================
Addr     Name          Access  Fields
=======  ============  ======  ==================================================================
0x00     ID            RO      [31:0] 0x4553_5301
0x01     MODE          RW      [0] shaped: requested mode (0 bypass, 1 shaped), reset 0.
                               RO: [1] active: mode in force at the west port.
                               [2] draining: shaped frames still in flight.
0x02     POWER         RW      [0] on: requested state of the lanes, reset 0. Cleared by a
                               supply loss and by a RAMP time-out.
                               [23:16] ramp_limit: RAMP time-out in units of 2^14 cycles
                               (11.1 us), reset 180 (2.0 ms). 0 sets no time-out.
                               [31:24] discharge_limit: DISCHARGE time-out in units of 2^16
                               cycles (44.4 us), reset 255 (11.3 ms). 0 sets no time-out.
                               RO: [7:4] sequencer state (see Power).
                               [8] lanes_on: the lanes are powered, out of reset and out of
                               isolation.
0x03     STATUS        W1C     [0] framing: a framing error was seen.
                               [1] bist_refused: a BIST start was refused.
                               [2] supply_lost: ``pwr_vdds_good`` fell in states 2 to 8.
                               [3] ramp_timeout: RAMP timed out.
                               [4] discharge_timeout: DISCHARGE timed out.
0x04     DROPS         RO      [15:0] frames dropped at mode changes, saturating.
                               Any write clears it.
0x05     BOUND_ERR     W1C     [8k+e] engine e of lane k flagged a bound error.
0x06     PARITY_ERR    W1C     [8k+e] engine e of lane k read a table word with bad parity.
0x08     BIST_CTRL     RW      Write: [3:0] lane mask, [4] sign buffer. A write starts BIST.
                               Read: [0] busy, [1] owned by the register port,
                               [2] owned by the TAP.
0x09     BIST_SIGN     RO      [2:0] done, [10:8] fail, for sign-buffer macros 0 to 2.
0x0C+k   BIST_LANEk    RO      [15:0] done, [31:16] fail, for lane k's macros 0 to 15. The
                               macros of engines that are not fitted read done 0 and fail
                               0. Every fitted macro reads done 1 and fail 1 when a supply
                               loss ended the lane's run.
0x10     TBL_CTRL      RW      [0] open: the table window is open, reset 0.
0x11     TBL_ADDR      RW      [7:0] word, [8] table (0 count, 1 subsequence), [11:9] engine,
                               [12] all engines, [14:13] lane, [15] all lanes,
                               [16] auto: commit on the last slice and step the word.
                               Reset 0.
0x12     TBL_CMD       W       1 commit: write the staged word. 2 fetch: read the word into
                               the staging register. A read returns 0, or is refused by the
                               rules for TBL_CMD.
0x18+i   TBL_DATAi     RW      Slice i (0 to 7) of the staging register, bits [32i+31:32i].
=======  ============  ======  ==================================================================

A write sets every RW field of its register. A STATUS event in the same cycle
as a write that clears its bit wins, and so does a supply loss or a RAMP
time-out over a write of POWER.on. A drop in the same cycle as a DROPS write
counts after the clear. MODE.active, MODE.draining, STATUS.framing and DROPS
follow the west beat that changes them within four cycles, so a read in that
span may return either value.

The rules below that admit work for the lanes read whether the lanes are
ready: the sequencer is in ON (POWER.lanes_on is 1) and the synchronized
``pwr_vdds_good`` is 1. The lanes stop being ready in the cycle in which the
synchronized flag is first seen low, one cycle before POWER.lanes_on falls, so
an access that reaches the core in that cycle is already refused.

Rules that refuse an access (``reg_err``):

* MODE: any write while BIST runs; writing shaped = 1 unless the lanes are
  ready and TBL_CTRL.open is 0.
* POWER: any write while BIST runs or while TBL_CTRL.open is 1; writing on = 0
  while MODE.shaped, MODE.active or MODE.draining is 1.
* BIST_CTRL: a start that the BIST arbiter refuses (see Test). STATUS.bist_refused
  is set as well.
* TBL_CTRL: writing open = 1 unless MODE.shaped, MODE.active and MODE.draining
  are 0, the lanes are ready and no BIST runs.
* TBL_CMD and TBL_DATAi: any access while BIST runs, TBL_CTRL.open is 0 or the
  lanes are not ready; a count-table word above 63; an engine number at or
  above the engines fitted, for a fetch always and otherwise unless
  TBL_ADDR[12] is set. A table access that waits for the lanes ends with
  ``reg_err`` and ``reg_rdata`` 0 when the lanes stop being ready, and TBL_ADDR
  is not stepped.
* Any access while the core is in reset (see Resets).

While the lanes are not ready, MODE.shaped and TBL_CTRL.open are held at 0.

Table window
~~~~~~~~~~~~

Each lane has one 256-bit staging register. A write to TBL_DATAi stores slice
i in the staging register of the addressed lane, or of every lane when
TBL_ADDR[15] is set. A read of TBL_DATAi returns slice i of the lane that
TBL_ADDR[14:13] names. Commit writes the staging register to word TBL_ADDR[7:0]
of the chosen table in the addressed engine, or in every engine when
TBL_ADDR[12] is set, in the addressed lanes. A count-table word takes all 256
bits and a subsequence word bits [63:0]. Fetch reads that word of engine
TBL_ADDR[11:9] of lane TBL_ADDR[14:13] into that lane's staging register
(upper slices 0 for a subsequence word).

With TBL_ADDR.auto set, a write to slice 7 (count table) or slice 1
(subsequence table) commits the staging register and then adds 1 to
TBL_ADDR[7:0], which wraps from 255 to 0 and leaves the other fields as they
are. The tables hold what software writes, parity bits included.
Their content is lost when the lanes power down.

Power
-----

The four lanes share VDD_S and are powered together. POWER.on sets the
target, and the sequencer moves through its states one step at a time.

=====  ===========  ====================================================================
State  Name         Outputs and exit
=====  ===========  ====================================================================
0      OFF          ``pwr_vdds_en`` 0, isolation on, lane reset on, lane clocks off.
                    Leaves for 1 when POWER.on is 1 and STATUS.supply_lost and
                    STATUS.ramp_timeout are 0.
1      RAMP         ``pwr_vdds_en`` 1. Leaves for 2 when the synchronized
                    ``pwr_vdds_good`` is 1, or for 9 on the RAMP time-out.
2      SETTLE       waits 64 cycles.
3      CLOCK        lane clocks on, lane reset still on, 16 cycles.
4      RELEASE      lane reset off, 8 cycles.
5      ON           isolation off. Leaves for 6 when POWER.on is 0.
6      ISOLATE      isolation on, 4 cycles.
7      RESET        lane reset on, clocks running, 16 cycles.
8      STOP         lane clocks off, 4 cycles.
9      DISCHARGE    ``pwr_vdds_en`` 0. Leaves for 0 when the synchronized
                    ``pwr_vdds_good`` is 0, and at least 8 cycles after entry
                    from another state (at once after a core reset).
=====  ===========  ====================================================================

In states 2 to 8 the synchronized ``pwr_vdds_good`` must stay 1. In the
cycle in which it is seen 0 the sequencer sets STATUS.supply_lost, clears
POWER.on and goes to state 9 at the next edge, with isolation on, lane reset
on, lane clocks off and ``pwr_vdds_en`` 0 together. A change of POWER.on
during states 1 to 4 or 6 to 9 takes effect once the sequencer reaches state
5 or 0. A core reset puts the sequencer in state 9 with ``pwr_vdds_en`` 0, so
a power-up never accepts a ``pwr_vdds_good`` from before the last power-down.

Isolation forces every lane output to 0 on the always-on side. Outside test
mode the clamps close on the sequencer's isolation and also, at once, when
``pwr_vdds_good`` falls, whatever the state. A fall of the pin is held until
the sequencer has taken isolation over (at the latest when it enters state
9), so a low pulse of any length keeps the clamps closed, is seen by the
synchronizer and, in states 2 to 8, is a supply loss in full. Only the
sequencer opens the clamps again, on entering state 5. In test mode
``pwr_vdds_en`` is held at 1 and isolation follows ``pwr_vdds_good`` alone
(on while it is 0).

After power-up the tables hold no valid data, so software loads them (and may
run BIST first) before it selects shaped mode.

Time-outs
~~~~~~~~~

RAMP and DISCHARGE each count from the cycle of entry, and a time-out occurs
exactly POWER.ramp_limit times 2^14 cycles, or POWER.discharge_limit times
2^16 cycles, after entry, unless the state was left first. A limit of 0 sets
no time-out. The units elapsed are compared with the field as each unit
ends, so a value written above the units already elapsed takes effect in the
current visit, and one at or below them from the next visit.

* RAMP time-out: the sequencer sets STATUS.ramp_timeout, clears POWER.on and
  goes to state 9 with ``pwr_vdds_en`` 0. The reset value, 2.0 ms, covers a
  regulator that brings VDD_S into range within 1.5 ms of ``pwr_vdds_en``.
* DISCHARGE time-out: the sequencer sets STATUS.discharge_timeout and stays
  in state 9 with ``pwr_vdds_en`` 0 until it sees ``pwr_vdds_good`` low, as
  without a time-out, so it never accepts a ``pwr_vdds_good`` left high. The
  bit only reports and blocks nothing. The reset value, 11.3 ms, covers a
  discharge of VDD_S into lanes that are in reset and unclocked, which draw
  only leakage (see the integration notes for the board's part).

Supply faults
~~~~~~~~~~~~~

STATUS.supply_lost and STATUS.ramp_timeout each clear POWER.on, and while
either is 1 the sequencer stays in state 0, so the block never retries a
power-up by itself. A POWER write with on = 1 is accepted meanwhile and takes
effect once both bits are 0. STATUS.discharge_timeout blocks nothing.

Let the pin fall between the clock edges that begin cycles p and p+1. The
clamps close in cycle p. The synchronized flag is first seen low in cycle
p+2 (p+3 if the fall is too close to the edge), and from that cycle the lanes
are not ready:

* a MODE, TBL_CTRL, TBL_CMD, TBL_DATAi or BIST_CTRL access that reaches the
  core side in that cycle or later is refused as the rules above say;
* MODE.shaped and TBL_CTRL.open read 0 from the next cycle, and the
  distributor changes to bypass at the next frame boundary, as after a write
  of shaped = 0;
* a table access in progress ends with ``reg_err``;
* a lane BIST in progress ends: the lanes in its mask read the done and fail
  bits of their fitted macros set in BIST_LANEk, BIST_CTRL.busy falls once the
  sign buffer's run (if in the mask) has ended, and the TAP's any-fail and
  all-done bits follow, any fail a cycle ahead of all done.
  A lane run that had ended in full before the fall is not marked, and its
  BIST_LANEk reads 0 while the lanes are off, as after any power-down.

The east port keeps its frame timing. ``east_valid`` and ``east_frame`` follow
the rules of a change from shaped to bypass mode (section Mode changes).
MODE.shaped reads 0 from cycle p+3 (p+4), and a frame whose beat 0 is sampled
at the west port in cycle p+3 (p+4) or later is taken in bypass mode. Bypass
frames dropped in the drain window add to DROPS as in any such change. Shaped
frames already accepted leave in full, with their signs exact, but every label
of lane k in an east beat from cycle p+6-k on carries amplitude code 0, because
the clamps hold that lane's outputs at 0. ``east_data`` is known in every
cycle.

The board must lower ``pwr_vdds_good`` at least 5 ns before VDD_S leaves its
range, so that the clamps have closed before any lane output becomes
unreliable. BOUND_ERR and PARITY_ERR collect the lanes' error pulses, so they
are unreliable if VDD_S leaves its range before the clamps close. The
recovery below clears them.

In states 0, 1 and 9 a low pulse is no fault. In state 1 it delays the exit,
and in state 9 the sequencer takes it as the fall that it waits for.

Recovery
~~~~~~~~

After a supply loss or a RAMP time-out, software:

#. waits until POWER reads state 0;
#. writes STATUS with bits [4:0] set, BOUND_ERR and PARITY_ERR with all ones,
   and DROPS, to clear them;
#. writes POWER.on = 1 with the time-out fields and waits for POWER.lanes_on;
#. runs BIST if it wants it, loads the tables and selects shaped mode, as
   after any power-up.

Test
----

Memory BIST
~~~~~~~~~~~

Each lane has a March C- controller for its 16 macros (0 to 7 the count
tables of engines 0 to 7, 8 to 15 their subsequence tables), and the top has
one for the three sign-buffer macros. Each controller keeps a done bit and a
fail bit per macro, which hold their value until they are cleared. A start
clears the done and fail bits of the controllers in its mask and the
supply-loss marks of every lane (section Supply faults). ``rst_n`` clears them
all. A controller sets the done bits of all its macros together when its run
ends. BIST overwrites the tables.

One arbiter takes starts from BIST_CTRL and from the TAP. A start is accepted
only when no BIST runs, MODE.shaped, MODE.active and MODE.draining are 0,
TBL_CTRL.open is 0, the mask is not empty, and the lanes are ready if any
lane is in the mask. The starter owns BIST until every controller in its mask
is done. When both ports start in the same cycle, the register port wins and
the TAP's start is refused. A refused start sets STATUS.bist_refused, which
both ports can read.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary-scan register. After ``trst_n`` or Test-Logic-Reset, IDCODE is
selected.

==========  ======  =======  ==========================================================
IR          Name    DR bits  Data register
==========  ======  =======  ==========================================================
0b0001      IDCODE  32       0x1E55_0001
0b1000      MBIST   8        Update: [3:0] lane mask, [4] sign buffer, [5] start.
                             Capture: [0] busy, [1] owned by the TAP, [2]
                             STATUS.bist_refused, [3] any fail, [4] all done of
                             the last accepted start's mask (0 until a start has
                             been accepted after ``rst_n``).
0b1111      BYPASS  1        captures 0
others      BYPASS  1        captures 0
==========  ======  =======  ==========================================================

The IR captures 0b0001.

Scan
~~~~

``test_mode`` = 1 routes ``tck`` to the ``clk_core`` and ``cfg_clk`` trees,
replaces each reset synchronizer's output by its reset pin, holds
``pwr_vdds_en`` at 1 and ties isolation to ``pwr_vdds_good``. Test entry
requires VDD_S to be up. The lane resets follow ``rst_n`` in test mode. With
``scan_en`` = 1 every flop outside the TAP shifts, one bit a ``tck`` cycle,
from ``scan_in[i]`` to ``scan_out[i]``. The scan run of the testbench prints
the chain lengths.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer.

``rst_n`` alone: every core register returns to its reset value, the grid
unlocks, ``east_valid`` is 0 from the first cycle of the reset, the sequencer
goes to state 9 (lanes isolated, reset and unclocked, ``pwr_vdds_en`` 0), BIST
stops with its done bits clear, and the table window closes. Table contents are
lost with the power. After ``rst_n`` rises in cycle r, the first west beat
sampled is that of cycle r+2 (r+3 if the rise is too close to the edge). An
access whose request was taken by a ``cfg_clk`` edge before the reset began
ends with ``reg_err``, however short the reset, unless ``reg_ack`` had already
risen. A request that is high while the core is in reset, before the edge that
takes it, ends with ``reg_err`` if ``rst_n`` is still low seven ``cfg_clk``
cycles after the request rose. After a shorter reset it may instead be taken
once the core is out of reset and complete normally. A write that was in
progress may or may not have taken effect before the reset cleared it. After
the reset, the core starts an access only on a request that has gone low and
risen again.

``cfg_rst_n`` alone: ``reg_ack`` and ``reg_err`` go to 0, and a request is
not taken until the reset has been released. An access in progress may or may
not take effect and gets no acknowledge. The core, the traffic and the TAP are
not disturbed. A request held high across the release is taken as a new access
once the reset is released, after the core has finished any earlier access.

``trst_n`` alone: the TAP goes to Test-Logic-Reset with IDCODE selected. A BIST
started by the TAP runs to its end.

During a supply fault the resets act as follows. ``rst_n`` clears the cause
bits and POWER with the rest of the core, and puts the sequencer in state 9.
It then leaves for state 0 once ``pwr_vdds_good`` is seen low, however long
the discharge takes. A fault seen in the same cycle as the reset is lost with
it and leaves no cause bit, while the clamps stay closed as long as the pin
is low. ``cfg_rst_n`` and ``trst_n`` change nothing in the sequencer, the
cause bits or the clamps. An access ended by ``cfg_rst_n`` during a fault gets
no acknowledge, as at any other time, and a lane BIST started by the TAP ends
as the section Power says whether or not ``trst_n`` is asserted.

Lane ports
----------

``ess_lane`` is hardened once and placed four times. All its ports are on the
``clk_core`` it receives, which the top gates for it.

===========================  =====  =========================================================
Port                         Dir    Function
===========================  =====  =========================================================
``clk_core``                 in     the lane's gated clock
``lane_rst_n``               in     lane reset, active low, released by a synchronizer
``test_mode``, ``scan_en``   in     as at the top
``idx_valid``                in     ``idx_data`` carries a frame's indexes this cycle
``idx_data[383:0]``          in     index of engine e at ``[48e +: 48]``
``idx_run``                  in     the lane is in shaped service
``amp_data[95:0]``           out    amplitude code of engine e, position p at ``[2(6e+p) +: 2]``
``tbl_req``                  in     table operation, one cycle
``tbl_op[1:0]``              in     0 stage write, 1 stage read, 2 commit, 3 fetch
``tbl_slice[2:0]``           in     slice of the staging register
``tbl_table``                in     0 count, 1 subsequence
``tbl_engine[2:0]``          in     engine
``tbl_all``                  in     every engine (commit only)
``tbl_addr[7:0]``            in     table word
``tbl_wdata[31:0]``          in     slice to stage
``tbl_ack``                  out    one cycle, operation done
``tbl_err``                  out    with ``tbl_ack``: operation refused
``tbl_rdata[31:0]``          out    with ``tbl_ack``: staged slice
``tbl_bound_err[7:0]``       out    one-cycle event per engine
``tbl_parity_err[7:0]``      out    one-cycle event per engine
``bist_start``               in     one cycle, starts March C- on all 16 macros
``bist_busy``                out    BIST runs
``bist_done[15:0]``          out    per macro
``bist_fail[15:0]``          out    per macro
``scan_in[7:0]``             in     chain inputs
``scan_out[7:0]``            out    chain outputs, each behind a lockup latch
===========================  =====  =========================================================

The lane asserts its reset at once and releases it two cycles after
``lane_rst_n`` rises, through its own synchronizer, whose second stage drives
the lane's reset tree. In test mode ``lane_rst_n`` drives the tree directly.

The lane takes one table operation at a time, and a request before the
previous ``tbl_ack`` is ignored. It refuses a table operation while
``idx_run`` is 1, while a job is in its engines, or while BIST runs.

Lane timing
~~~~~~~~~~~

Every lane port is a single-cycle path between a register of the top and a
register of the lane. The lane's budgets count from the mean clock arrival at
the lane's registers. In shaped mode the inputs (``lane_rst_n`` included) take
20 to 400 ps and the outputs 0 to 400 ps of the cycle outside the lane, and in
the shift and capture modes both take 0 to 4 ns.

If ``idx_valid`` is 1 in cycle c, ``amp_data`` carries segment m of those
indexes in cycle c + 21 + m, for m = 0 to 4. The top raises ``idx_valid`` for
one cycle per accepted shaped frame (beat k for lane k), so pulses are a
multiple of 5 cycles apart, or at least 15 cycles apart after a framing error.
Engines beyond the number fitted give amplitude code 0. In cycles that carry no
segment, ``amp_data`` is unspecified, and the top does not use it. While the
lanes are not ready (section Registers) the top holds ``idx_data`` at 0.
