Whole sign-off runs
===================

Both levels were run whole, one at a time, with ``signoff run
signoff/ess_lane.toml -j 6 --record`` and then ``signoff run
signoff/ess_top.toml -j 6 --record``, on the layouts that the flow wrote at
commit 8e71ad6 (the lane's files are unchanged since commit f9c5be5). Their
figures are in ``runs/signoff.csv``. A check marked OPEN failed on items that
``signoff/pending`` lists; the excerpts below cut those rows' reasons to
``[open]``. Notes are left out.

ess_lane: SIGNOFF PASS
----------------------

22 minutes on 6 cores. Setup +17.1 ps and hold +6.1 ps over all modes and
corners; static drop 0.454% on VDD and 0.335% on VSS (limit 0.5%); 146.3 mW
at TT on the workload; 0 DRC violations (63,025 markers in 13 rules that the
kit's stock blocks break too, which the command does not judge).

::

  signoff 1.6d: ess_lane (block, asap7); logs in build/signoff/ess_lane
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 25 s
  PASS  size         2 of 2 items passed, 35 s
  PASS  grid         7 of 7 items passed, 35 s
  PASS  structure    7 of 7 items passed, 39 s
  PASS  design       14 of 14 items passed, 55 s
  PASS  lvs          7 of 7 items passed, 124 s
  PASS  crossings    6 of 6 items passed, 268 s
  PASS  equiv        6 of 6 items passed, 300 s
  PASS  macros       11 of 11 items passed, 591 s
  PASS  parasitics   3 of 3 items passed, 674 s
  PASS  electrical   19 of 19 items passed, 675 s
  PASS  slack        72 of 72 items passed, 676 s
  PASS  corners      14 of 14 items passed, 676 s
  PASS  rtl          6 of 6 items passed, 702 s
  PASS  routing      6 of 6 items passed, 761 s
  PASS  bench        14 of 14 items passed, 762 s
  PASS  power        3 of 3 items passed, 862 s
  PASS  gatesim      22 of 22 items passed, 951 s
  PASS  coverage     4 of 4 items passed, 985 s
  PASS  ir           2 of 2 items passed, 1010 s
  PASS  drc          3 of 3 items passed, 1191 s
  PASS  exceptions   3 of 3 items passed, 1306 s
  PASS  constrained  26 of 26 items passed, 1306 s
  PASS  clocks       15 of 15 items passed, 1306 s
  PASS  sdc          29 of 29 items passed, 1307 s
  PASS  mutants      2 of 2 items passed, 1351 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ess_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

ess_top: SIGNOFF OPEN
---------------------

38 minutes on 6 cores; the last checks to end were mutants (at 35 min) and
DRC (at 38 min). The top is timed with the lane's timing views, and
the check ``levels`` takes the lane's run above, on the same stream.

::

  signoff 1.6d: ess_top (block, asap7); logs in build/signoff/ess_top
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 23 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    7 of 7 items passed, 29 s
  PASS  design       14 of 14 items passed, 40 s
  PASS  grid         9 of 9 items passed, 111 s
  PASS  equiv        6 of 6 items passed, 114 s
  PASS  crossings    26 of 26 items passed, 204 s
  PASS  bench        16 of 16 items passed, 245 s
  PASS  rtl          6 of 6 items passed, 250 s
  PASS  macros       11 of 11 items passed, 309 s
  PASS  coverage     6 of 6 items passed, 312 s
  PASS  parasitics   3 of 3 items passed, 325 s
  PASS  electrical   25 of 25 items passed, 326 s
  OPEN  slack        87 of 90 items passed, 326 s
          fail hold/shift/FF: -0.016278 ns (at least 0), u_datapath.u_east_port.east_data_q[561]$_DFF_PN0_/QN to u_datapath.u_east_port.shaped_q[1]$_DFF_PN0_/D; 14 of 6485 endpoints miss, by 0.1597 ns i
          fail hold/capture/TT: -0.006785 ns (at least 0), west_data[113] to u_datapath.u_west_port.data_q[113]$_DFF_P_/D; 29 of 6482 endpoints miss, by 0.1513 ns in all [open]
          fail hold/capture/FF: -0.024714 ns (at least 0), west_data[255] to u_datapath.u_west_port.data_q[255]$_DFF_P_/D; 117 of 6482 endpoints miss, by 0.7966 ns in all [open]
  PASS  corners      17 of 17 items passed, 326 s
  PASS  power        5 of 5 items passed, 330 s
  PASS  lvs          7 of 7 items passed, 374 s
  PASS  routing      6 of 6 items passed, 550 s
  OPEN  ir           1 of 3 items passed, 613 s
          fail drop/VDD: 3.8076 % (at most 1.9), 26.7 mV at u_datapath.u_sign_buffer.g_ram[2].u_ram.u_macro (471.82, 184.56) [open]
          fail drop/VSS: 3.0407 % (at most 1.9), 21.3 mV at u_datapath.u_sign_buffer.g_ram[1].u_ram.u_macro (443.74, 184.56) [open]
  PASS  gatesim      22 of 22 items passed, 803 s
  PASS  exceptions   3 of 3 items passed, 844 s
  OPEN  clocks       28 of 32 items passed, 844 s
          fail port_skew/shift/SS/tck: 0.64935 ns (at most 0.5), u_control.u_tap.dr_shift[0]$_DFFE_PN0P_/CLK at 0.1679, mean 0.8172; 9 of 60 port registers over [open]
          fail port_skew/shift/TT/tck: 0.51435 ns (at most 0.5), u_control.u_tap.dr_shift[0]$_DFFE_PN0P_/CLK at 0.1292, mean 0.6435; 9 of 60 port registers over [open]
          fail port_skew/capture/SS/tck: 0.64935 ns (at most 0.5), u_control.u_tap.dr_shift[0]$_DFFE_PN0P_/CLK at 0.1679, mean 0.8172; 9 of 669 port registers over [open]
          fail port_skew/capture/TT/tck: 0.51435 ns (at most 0.5), u_control.u_tap.dr_shift[0]$_DFFE_PN0P_/CLK at 0.1292, mean 0.6435; 9 of 669 port registers over [open]
  PASS  constrained  33 of 33 items passed, 844 s
  OPEN  sdc          36 of 40 items passed, 848 s
          fail output_delay/shaped: east_data[0], east_data[100], east_data[101] and 575 more: [0.4854, 0.7554] ns against the mean clock arrival at SS (min at most 0, max at least 0.27) [open]
          fail output_delay/bypass: east_data[0], east_data[100], east_data[101] and 575 more: [0.4854, 0.7554] ns against the mean clock arrival at SS (min at most 0, max at least 0.27) [open]
          fail output_delay/shift: east_data[0], east_data[100], east_data[101] and 575 more: [0.8172, 3.317] ns against the mean clock arrival at SS (min at most 0, max at least 2.5) [open]
          fail output_delay/capture: east_data[0], east_data[100], east_data[101] and 575 more: [0.8172, 3.317] ns against the mean clock arrival at SS (min at most 0, max at least 2.5) [open]
  PASS  mutants      2 of 2 items passed, 2120 s
  PASS  drc          3 of 3 items passed, 2283 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN ess_top (not signed off): 25 passed; open: ir, slack, clocks, sdc; not applicable: frozen, antenna, rebuilt, faults, record

Open classes, each a row of ``signoff/pending`` with its cause:

============================  ================================================================
Class                         Figure
============================  ================================================================
sdc: east output budget       578 east outputs timed from the clock port, 0.49 to 0.82 ns off
                              the locked budget's reference, the mean register arrival
slack: test-mode hold         capture -24.7 ps at FF and -6.8 ps at TT (west inputs, 117 and
                              29 ends); shift -16.3 ps at FF (east port registers into
                              ``shaped_q``, 14 ends)
clocks: TAP port registers    649 ps from the test modes' mean at SS, 514 ps at TT (limit
                              500 ps); 437 ps at FF passes
ir: VDD and VSS               3.81% and 3.04% at the spine's east end (limit 1.9%); VDD_S
                              0.58% passes
============================  ================================================================

An earlier whole run of the top, on the layout before its ports were
buffered (commit e232661's flow), was stopped during DRC. It had also failed
lock (an unlocked file moved the east budget to the pin), electrical (151
ports without a buffer, 65 pins over the slew limit on the test controls'
nets) and hold on lane-to-spine paths at TT and FF, from a lane derate meant
for a single view. Commits 89d3ec8 and 8e71ad6 mend those.
