Hand-off views
==============

``make views`` writes the views of both levels into ``build/views``: for
``ess_lane`` and ``ess_top`` the stream, the abstract, a Liberty view at
SS, TT and FF, the routed netlist, the SPEF of each corner, an SDC view of
each mode and the pin order, and the top's UPF. ``make views-check`` then
holds them to each level's whole sign-off. Both were run on the layouts in
``build/new`` with ``BUILD=build/new``: the lane whose stream has sha256
318bc8c5c000, with its whole sign-off (SIGNOFF PASS, setup +15.0 ps, hold
+5.1 ps), and the top whose stream has sha256 e3de585b1ce1, with its whole
sign-off (SIGNOFF FAIL on the crossings and record checks, with the slack
check passed at setup +6.2 ps and hold +3.0 ps). Both sign-offs are in
``build/new/signoff``.

Views written
-------------

All 28 files were written. Each corner's Liberty view comes from a session
of its own, at both levels. The lane has no UPF of its own: it has one
supply, and its domain (PD_LANE on VDD_S) is described in the top's UPF,
which is copied as ``ess_top.upf``.

The SDC views had been written one mode after another in one session. The
timer's ``read_sdc`` adds to what the session holds, so each later mode kept
the earlier modes' constraints: the lane's shift and capture views still cut
every path to ``scan_out``, as the shaped mode does, and the top's shift
view created ``clk_core`` and ``cfg_clk`` beside ``tck``. On the earlier top
in ``build/ess_top``, timed in the router's timer with such a view, the
shift mode read +2805.3 ps of setup at SS where that top's sign-off has
+1712.8 ps. Each mode now gets a session of its own
(``flow/views_sdc.tcl``), and every SDC view equals the constraints that the
sign-off read (below).

What is compared
----------------

``make views-check`` reads only what ``make views`` wrote and the sign-off's
reports (``report.json`` and ``timing/MODE/CORNER/``). It fails on a missing
view, report or report section, on a line that it cannot read, and on any
figure outside its tolerance.

#. The signal pins and their directions are the same in the netlist, the
   three Liberty views, the abstract and the pin order, at both levels.
#. Each level's stream is the one that its sign-off read (the hash in
   ``report.json``).
#. The lane's clock window. The Liberty views carry the earliest and latest
   clock arrival over every clock pin at nominal delay, lockup latches and
   SRAM clock pins included. The sign-off lists the nominal arrival at each
   register. Both are taken from the clock pin, at the pin's slew in the
   sign-off's reports. The window must hold every register and the mean,
   and neither end may lie more than 10% of the period (67.8 ps) outside
   the registers' range.
#. The lane's ports. The three Liberty views are timed in a wrapper under
   the lane's sign-off constraints of the shaped mode, as the sign-off read
   them, with each port delay counted from the reference register's arrival
   in the sign-off's own reports (late for setup, early for hold). Each
   port's slack must be within 10 ps of the sign-off's.
#. Each SDC view of both levels must equal the constraints that the
   sign-off read at SS, command for command, with times in the same unit and
   the reference pins aside.
#. The top's netlist, SPEF and SDC views are timed in one session for each
   corner and mode. Worst setup and worst hold (every end, outputs and
   recovery or removal included) must be within 10 ps of the sign-off's
   slack items.

The sessions run in OpenROAD, which counts a port budget from a reference
pin as the sign-off does: from the reference register's late arrival on the
setup side and its early arrival on the hold side, with no reconvergence
credit. The router's timer counts an output budget from the early arrival on
the setup side and credits reconvergence. Its output slack was 25 ps below
the sign-off's on the lane's outputs at SS (median over 179 outputs), and
67 ps below OpenROAD's on the earlier top's scan outputs in shift mode at SS,
with the same views.

Tolerance
~~~~~~~~~

The views come from the flow's extraction, and the sign-off extracts the
layout afresh. The lane's final database was timed once in the router's
Tcl shell with its own SPEF at SS and the lane's constraints: its port paths
then differed from the sign-off's by -8.5 to +7.0 ps (input hold) and -5.1
to +2.9 ps (input setup), while the Liberty views followed that timing to
within 1.7 ps on every port. The 10 ps tolerance covers that extraction
difference, and is under 1.5% of the ``clk_core`` period.

Lane
----

The lane's stream is the one that its sign-off read (sha256 318bc8c5c000).

Clock window of the Liberty views (ps, ``clk_core``, shaped mode). Slew and
driver are the clock pin's slew and its driver's delay in the sign-off's
reports. First, mean and last are the sign-off's register arrivals, counted
from the pin.

======  =====  ======  =======  =====  =====  =====  =======  =====  =====  =======
Corner  Slew   Driver  Lib min  First  Mean   Last   Lib max  Early  Late   Verdict
======  =====  ======  =======  =====  =====  =====  =======  =====  =====  =======
SS      43.2   19.5    203.2    205.8  223.1  238.5  272.7    2.6    34.2   PASS
TT      28.6   13.2    155.1    156.5  169.0  181.9  208.2    1.4    26.3   PASS
FF      20.8   10.3    128.1    127.6  138.7  150.6  171.8    -0.5   21.2   PASS
======  =====  ======  =======  =====  =====  =====  =======  =====  =====  =======

At SS, timed once in the router's Tcl shell without a driver, the early end
is a lockup latch (192.5 ps, as in the view at zero slew) and the late end
an SRAM's clock pin (262.2 ps), 21 to 34 ps after the last register at the
three corners. The FF window starts 0.5 ps after the first register, inside
the 1 ps that the reports' rounding and the driver's delay take.

Port slack through the Liberty views against the sign-off (ps, shaped
mode). The worst port is the one with the least slack at the sign-off, and
the largest difference is taken over every port that both time.

======  ============  =====  =================  ======  ========  =====  ===============  =====  =======
Corner  Check         Ports  Worst port         View    Sign-off  Diff   Largest diff     Diff   Verdict
======  ============  =====  =================  ======  ========  =====  ===============  =====  =======
SS      input setup   36     idx_valid          15.9    15.0      0.9    tbl_req          -6.5   PASS
SS      input hold    275    idx_data[362]      35.8    35.4      0.5    tbl_addr[7]      -7.8   PASS
SS      output setup  179    bist_fail[14]      80.3    84.0      -3.7   amp_data[76]     -4.5   PASS
SS      output hold   179    amp_data[73]       94.1    93.5      0.6    amp_data[2]      -3.5   PASS
TT      input setup   7      idx_valid          78.1    78.5      -0.3   tbl_req          -5.0   PASS
TT      input hold    390    idx_data[362]      28.7    28.0      0.7    idx_data[33]     7.3    PASS
TT      output setup  179    bist_fail[14]      136.6   138.8     -2.2   amp_data[6]      3.1    PASS
TT      output hold   179    amp_data[73]       62.2    61.8      0.4    amp_data[2]      -3.2   PASS
FF      input setup   5      idx_valid          111.5   112.7     -1.1   tbl_req          -4.1   PASS
FF      input hold    421    idx_data[362]      25.2    25.1      0.1    idx_data[33]     6.1    PASS
FF      output setup  179    tbl_bound_err[1]   167.5   164.7     2.9    amp_data[25]     3.5    PASS
FF      output hold   179    amp_data[73]       42.7    42.6      0.1    amp_data[25]     -3.2   PASS
======  ============  =====  =================  ======  ========  =====  ===============  =====  =======

The sign-off lists the worst path of each end only, so an input counts
where it starts the worst path of some end. Most inputs reach their port
registers behind ``idx_valid``'s enable, which leaves 5 to 36 inputs with a
setup figure and 275 to 421 with a hold figure. Every output is compared.
Where the view reads more hold slack than the sign-off (``idx_data[33]``,
+7.3 ps at TT), a path into the lane that the top times with the view may
miss hold by that much at the sign-off.

The lane's three SDC views equal the sign-off's constraints at SS, 1,922
commands in the shaped mode and 1,921 in each test mode. They name
``index[18]$_DFFE_PP_/CLK`` as the reference, where the sign-off names
``index[135]$_DFFE_PP_/CLK`` at SS, ``index[128]$_DFFE_PP_/CLK`` at TT and
``g_engine[7].u_engine.u_accountant.decided_valid$_DFF_PN0_/CLK`` at FF. By
the sign-off's arrivals the view's reference is 2.4, 3.5 and 4.3 ps later,
which moves every lane budget counted from it by as much.

Top
---

The top's stream is the one that its sign-off read (sha256 e3de585b1ce1).
Its four SDC views equal the sign-off's constraints at SS: 3,846 commands in
the shaped mode, 4,598 in bypass and 3,827 in each test mode. Their
reference pins differ from the sign-off's at SS (for ``clk_core`` in the
functional modes ``u_datapath.u_realign2.stage_q[63]`` against
``u_datapath.u_east_port.east_data_q[228]``, for ``tck`` in the test modes
``u_datapath.u_trunk_stage.data_q[180]`` against
``u_datapath.u_distributor.data_q[284]``), since each is the register
nearest the mean by its own extraction.

Worst slack with the SDC views, the final netlist and SPEF and the lane's
Liberty views, against the sign-off's slack items (ps). Setup is the worst
of setup, output setup and recovery, and hold the worst of hold, output hold
and removal.

========  ======  ======  ========  =====  =====  ========  =====  =======
Mode      Corner  Setup   Sign-off  Diff   Hold   Sign-off  Diff   Verdict
========  ======  ======  ========  =====  =====  ========  =====  =======
shaped    SS      8.6     6.2       2.5    21.9   16.1      5.7    PASS
shaped    TT      122.1   119.3     2.9    13.3   7.1       6.2    PASS
shaped    FF      181.7   180.2     1.5    9.2    3.0       6.3    PASS
bypass    SS      8.6     6.2       2.5    42.5   42.8      -0.3   PASS
bypass    TT      122.1   119.3     2.9    25.6   25.8      -0.2   PASS
bypass    FF      181.7   180.2     1.5    15.3   15.3      0.0    PASS
shift     SS      1724.2  1727.3    -3.1   42.5   42.8      -0.3   PASS
shift     TT      1956.1  1955.0    1.1    25.6   25.8      -0.2   PASS
shift     FF      2080.1  2076.5    3.6    15.3   15.3      0.0    PASS
capture   SS      1724.2  1727.3    -3.1   21.4   16.1      5.2    PASS
capture   TT      1956.1  1955.0    1.1    13.3   7.1       6.2    PASS
capture   FF      2080.1  2076.5    3.6    9.2    3.0       6.3    PASS
========  ======  ======  ========  =====  =====  ========  =====  =======

The shaped and capture modes' worst hold at the sign-off is a lane output
into the spine (``u_lane3/amp_data[82]`` to
``u_datapath.u_realign3.stage_q[82]`` at SS and TT, ``amp_data[48]`` at FF),
a path between registers on which no reference pin counts. The session
with the views finds the same path at SS in the shaped mode (+21.9 ps), and
the lane's arc comes from the same Liberty view at both, so the 5.2 to
6.3 ps of extra hold slack lie in the top's clock and data wiring, which the
views carry in the flow's extraction. Timing the block flat from its views
therefore reads these lane outputs about 6 ps more optimistic than the
sign-off.

Not compared
------------

* The lane's Liberty views hold the shaped mode only, so the lane's test
  modes are in no timing view and were not compared.
* The top's Liberty views and abstract are written but not compared with
  anything, since no level of the project reads them. Their pins are
  checked.
* The SPEF views are the flow's extraction and were not compared with the
  sign-off's own extraction, except through the timing above.
* The streams and abstracts are compared by hash and pins alone. The UPF is
  a copy and was not checked.
* The lane's SDC views are compared at SS, where they were written, and are
  not timed. The top's are timed at every corner.
* Pulse width and minimum period are not compared, and the top's ports are
  compared through the worst slack only, not one by one.

Running it
----------

``make views`` takes the stages' files as they are, but make remakes a stage
whose stamp changed, and the stamps from the floorplan on hold the thread
count. Run ``make views`` with the ``THREADS`` that built the stages, or it
rebuilds both levels from the floorplan. ``make views-check`` depends on no
stage and runs its sessions on one thread each, four at a time, in about a
minute and a half.

Clean run of commit 2b551a0
---------------------------

In ``make signoff`` from a clean clone of commit 2b551a0 the check failed on
two of its comparisons: the top's setup at SS in the shift and capture modes,
1,795.1 ps with the views against 1,807.3 ps at the sign-off (10 ps
allowed). The shaped mode's setup at SS sat at exactly the tolerance (+0.1
against +10.1 ps). Every lane comparison and every hold comparison passed.
The gap is the views' extraction against the sign-off's own, on paths whose
slack is far from zero in the test modes; the tolerance was not changed.
