Supply-fault simulations
========================

``make sim-power-fault`` runs the RTL through the supply faults of release
1.2 in four states, and ``make sims`` includes it. The lane is wrapped by
``tests/sim/power_lane.sv`` as in the netlist power run, so that a regulator
model in the testbench can take VDD_S away. The model lowers
``pwr_vdds_good`` first and takes VDD_S out of range after a lead of 20 ns
(5 ns, the stated minimum, in the traffic case). From then on the lanes'
outputs are X, their 64 macros lose every word and X is shifted through all
32 lane chains. The regulator has faults of its own: a supply that never
rises, one that never falls, and one that falls after 60 us, beyond the
DISCHARGE time-out.

The run writes the smallest nonzero limits into POWER, one unit each (RAMP
11.1 us, DISCHARGE 44.4 us), so that each time-out case ends within a short
run. Every ``clk_core`` cycle it checks ``pwr_vdds_en``, lanes_on,
isolation, the lane resets and the lane clock edges against the sequencer's
state, that the clamps hold every lane output at 0 while isolation is on and
stay closed from any fall of the pin until the sequencer is in ON again, that
every register with a reset in the sequencer, register core, BIST arbiter,
distributor and east port is known, and that the east port is known and 0
without ``east_valid``. The registers are read through hierarchical probes
(``tests/sim/power_fault_probes.sv``).

You run a subset with ``+only=NAME,NAME`` in the simulator's arguments. On
the netlists, ``make sim-power-netlist`` runs all cases as a second run,
with the probes written from the top netlist by
``tests/sim/netlist_probes.py``::

    make sim-power-netlist NETLIST_TOP=build/ess_top/synth.v NETLIST_LANE=build/ess_lane/final.v

Results
-------

The RTL is that of commit 583e130. The netlists of the table are the top
synthesized from the RTL of commit 8227344 (15,940 instances) and the
released lane of release 1.1 (``final.v``), whose RTL release 1.2 leaves
unchanged; ``make sims-netlist`` repeats the cases on the ECO's final
netlist (below). The RTL run takes 23 s of wall time for 202 us (298,413 cycles),
and the netlist run 87 to 95 s. Both runs give the same result in every
case.

======================  ==================================================================  ======
Case                    What happens                                                        Result
======================  ==================================================================  ======
ramp_timeout            VDD_S never rises: RAMP ends exactly 1 unit after entry, then a     PASS
                        limit written in a visit's second unit waits for the next visit,
                        one written above the units elapsed ends RAMP at 3 units, and a
                        power-up asked for while blocked starts in the first cycle after
                        STATUS is cleared and completes
pulse_between           200 ps low pulse between two edges, in ON                           PASS
pulse_across            300 ps low pulse across an edge, in ON                              PASS
loss_settle             pin falls 20 cycles into SETTLE                                     PASS
loss_clock              pin falls 5 cycles into CLOCK                                       PASS
loss_release            pin falls 2 cycles into RELEASE                                     PASS
loss_isolate            pin falls in the second cycle of ISOLATE                            PASS
loss_reset              pin falls 5 cycles into RESET                                       PASS
loss_stop               pin falls in the second cycle of STOP                               PASS
loss_access             POWER read in flight across the fall                                PASS
same_cycle_mode         MODE.shaped = 1 decided in the first cycle with the flag low        PASS
same_cycle_open         TBL_CTRL.open = 1, the same                                         PASS
same_cycle_data         TBL_DATA0 write, the same                                           PASS
same_cycle_bist         lane BIST start, the same                                           PASS
same_cycle_power        POWER.on = 1, the same: the loss wins                               PASS
loss_table              pin falls when a slice 7 write reaches the lanes                    PASS
bist_kept               lane BIST ended, then a loss                                        PASS
loss_bist               loss 300 cycles into a BIST of lanes and sign buffer                PASS
rst_during_fault        ``rst_n`` in DISCHARGE after a pulse, 2 us discharge                PASS
rst_same_cycle          ``rst_n`` in the cycle the loss is first seen                       PASS
cfg_rst_during_fault    ``cfg_rst_n`` on an access in flight during a fault                 PASS
cfg_rst_same_cycle      ``cfg_rst_n`` in the cycle the loss is first seen                   PASS
trst_during_fault       ``trst_n`` during a fault that cut off a lane BIST of the TAP       PASS
trst_same_cycle         ``trst_n`` in the cycle the loss is first seen                      PASS
pulse_discharge         200 ps pulse in DISCHARGE with the pin left high                    PASS
pulse_off               200 ps pulse in OFF                                                 PASS
pulse_ramp              150 ps pulse just after the pin rose in RAMP                        PASS
discharge_timeout       VDD_S never falls: DISCHARGE times out after 1 unit and waits       PASS
reset_slow_fall         ``rst_n`` with the lanes on, 60 us discharge, power-up              PASS
loss_traffic            ``shaped_random``, pin falling in beat 1000, 5 ns lead              PASS
recovery                clear, power up, BIST, reload, ``shaped_extreme``                   PASS
discharge_exit          every visit of DISCHARGE leaves when the flag is seen low           PASS
======================  ==================================================================  ======

In the traffic case all 2,030 east beats match
``tests/cases/shaped_random_loss_east.hex`` from the reference model, which
the testbench also derives from the interface's rules. 32 beats carry clamped
amplitudes and DROPS reads 5. The same-cycle cases find the request's first
synchronizer stage rising and drop the pin in that cycle, and the log shows
each access decided in the first cycle with the flag low::

    power-fault: same_cycle_mode: access to 0x01 decided in cycle 73613, the first with the flag low; err 1

The sequencer entered every state and took every transition of the
interface's table, including the seven of release 1.2 into DISCHARGE (a loss
in each of SETTLE to STOP, and the RAMP time-out), two RAMP and two DISCHARGE
time-outs, and 331 cycles held in OFF by a cause bit. States 10 to 15 are
unused codes.

A deliberate fault, ``tests/faults/power_fall_hold.patch``, takes the fall
hold out of the isolation enable. ``make check-sims-catch-faults`` runs the
two pulse cases on it, which the RTL passes, and both fail::

    power-fault: ERROR pulse_between: isolation 0 in state 5, pin fallen since ON 1

``make sim-power-netlist-test`` also runs the pulse cases on the netlist with
one clamp tied open, and they fail with ``lane outputs pass the closed
clamps``.

Misses found and fixed
----------------------

At commit 8227344 six cases failed on two differences from the Heaven-ESS
interface, in the RTL and the netlist alike. The sequencer's dwell count
kept counting down after 0 and wrapped every 64 cycles, so DISCHARGE left up
to 63 cycles after the flag was seen low and missed a low pulse::

    power-fault: ERROR pulse_discharge: state 9, STATUS 00000 after the pulse
    power-fault: ERROR discharge_exit: DISCHARGE stayed after the flag was seen low in 10 visits, 357 cycles in all, up to 62 in one

The count now holds at 0. The interface said that a lane run that ended
before a loss keeps its results, but BIST_LANEk reads the lanes through the
clamps::

    power-fault: ERROR bist_kept: BIST_LANE0 after the loss: 0x0c reads 0x00000000, expected 0x0000ffff (mask 0xffffffff)

The interface now states that such a run is not marked and reads 0 with the
lanes off, and the case expects that. All 32 cases pass on the RTL of commit
583e130.

In the release run of release 1.2 (``make signoff`` in a clean clone of
commit b5ccf38, ``runs/signoff_runs.rst``), all 32 cases pass on the RTL
(``make sims``) and on the released final netlists (``make sims-netlist``:
the ECO top's ``final.v`` with release 1.1's lane), with 298,048 and
298,098 cycles checked and no unknown spine register, and every state,
transition and event of the interface reached.

Not checked
-----------

- Timing and metastability. The runs are zero-delay, so a fall close to an
  edge is always seen two cycles later, never three.
- Test mode, where isolation follows the pin alone.
- Time-out limits above 3 units and the saturation of the unit count.
- A supply loss during a TAP start of the sign buffer, and BOUND_ERR and
  PARITY_ERR events while VDD_S leaves its range, which the 5 ns lead rules
  out.
