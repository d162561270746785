Hand-off views
==============

``make views`` writes the views of both levels into ``build/views``: for
``ess_lane`` and ``ess_top`` the stream, the abstract, a Liberty view for
every mode and corner, the routed netlist, the SPEF of each corner, an SDC
view of each mode and the pin order, and the top's UPF. ``make views-check``
then holds them to each level's whole sign-off.

The figures below come from ``make views``, ``make views-check`` and ``make
views-check-test`` at commit 2c921ae, run in a clean worktree of that commit
whose ``build`` links to ``/var/cache/heaven-ess/hv/build``, a copy of the
build folder of ``make signoff`` at commit 2b551a0: its layouts and both
whole sign-offs. The lane's stream has sha256 318bc8c5c000 (SIGNOFF PASS),
the top's 73c9c80defea (SIGNOFF OPEN on its VSS drop). Each target ran on
four cores (``taskset -c 0-3``, ``THREADS=8``). ``make views-check`` passed.

Views of each mode
------------------

All 43 files were written, 19 for the lane and 24 for the top. Each Liberty
view comes from a session of its own for its mode and corner: with several
corners loaded, the fast view takes the slow clock-to-output, and a second
mode's ``read_sdc`` adds to the first mode's constraints. Each session reads
its mode's constraints without their input drivers, because the timing
model counts a port's driving cell into every arc from that port, the clock
port's included.

=======  ====================================  ======================================
Mode     ``ess_top``                           ``ess_lane``
=======  ====================================  ======================================
shaped   ``ess_top_ss.lib``, ``_tt``, ``_ff``  ``ess_lane_ss.lib``, ``_tt``, ``_ff``
bypass   ``ess_top_bypass_ss.lib`` ...         none: the lanes are off
shift    ``ess_top_shift_ss.lib`` ...          ``ess_lane_shift_ss.lib`` ...
capture  ``ess_top_capture_ss.lib`` ...        ``ess_lane_capture_ss.lib`` ...
=======  ====================================  ======================================

The shaped views hold the scan inputs at 0 by case analysis and carry no arc
on them. Held against the test modes' sign-off reports at SS, the shaped
views leave exactly the scan inputs without an arc: the top's 16
``scan_in`` pins in shift and in capture, and the lane's 8 in shift. The
shift and capture views carry every port that their mode's sign-off times
(section Top). ``scan_en`` and ``test_mode`` have no arc in any view,
since every mode holds them constant.

The lane's shaped views are the ones from which the top is built, in
``build/ess_lane``. The script that writes them now writes the test modes'
views too, so make wrote the shaped views again: they came out byte for byte
the same, and no stage of the top was rebuilt. The top's bypass view is
written with the lane's shaped view, whose arcs that mode cuts, and its
shift and capture views with the lane's view of the same mode, so the arcs
through a lane (the lane resets follow ``rst_n`` in test mode) are those of
that mode.

The top's test-mode sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off cannot read the lane's test-mode views. Its
configuration gives a hardened block one Liberty file a corner (``lib`` by
role or corner name), and a path there may hold only entries of ``[vars]``,
which hold for the whole run, not the variables of a mode. The top's
sign-off therefore reads the lane's shaped view in every mode and times no
path into a lane's scan inputs in shift and capture, and
``signoff/ess_top.toml`` is unchanged. The flat run times those paths from
the lanes' netlists. In ``make flat-timing`` of the same ``make signoff``
(commit 2b551a0), the worst paths from the top into a lane read:

=======  ======  =============  =============
Mode     Corner  Setup (ps)     Hold (ps)
=======  ======  =============  =============
shift    SS      +4040.7        +224.8
shift    FF      +4507.0        +101.4
capture  SS      +4040.7        +106.1
capture  FF      +4507.0        +57.0
=======  ======  =============  =============

The views check miss
--------------------

In ``make signoff`` of commit 2b551a0 the check failed on the top's setup at
SS in the shift and capture modes, 1,795.1 ps with the views against
1,807.3 ps at the sign-off, and the shaped mode's setup at SS sat at the
tolerance (+0.1 against +10.1 ps).

The top's SPEF views were the flow's extraction (the router's, in
``final_CORNER.spef``), and the sign-off extracts the layout afresh into
``parasitics/CORNER.spef``. The lane's view was the same file at both, the
SDC views equal the sign-off's constraints command for command, and the
derates, uncertainty and clock latency come from them. With the sign-off's
``SS.spef`` in place of the flow's, the same netlist and SDC views read
exactly the sign-off's slack (+1807.33 ps in shift, +10.10 ps in the shaped
mode). The worst shift path, an asynchronous input bounded to a scan output,
shows the difference stage by stage:

.. code-block:: text

  Cap (fF) and arrival (ps)        flow's extraction    sign-off's extraction
  pwr_vdds_good (in)                 8.66     20.63         8.58     21.19
  rebuffer4398/Y                    11.33     94.38        10.64     91.87
  rebuffer5452/Y                    16.23    206.87        15.63    202.26
  load_slew17087/Y                  22.46    352.18        21.89    346.61
  g_lane_clamp[1]...g_bit[7].u_and   9.36    411.99         8.95    404.18
  rebuffer4233/Y                    17.47    677.84        17.24    671.71
  scan_out[7] (out)                          698.68                 692.67
  slack, scan_out[7]                        1801.32                1807.33
  slack, scan_out[8] (worst)                1795.10                1808.5

In the shaped mode the flow's extraction put ``u_lane3/bist_fail[3]`` to
``u_control.u_reg_core.core_rdata[19]`` at +0.14 ps, which the sign-off
reads at +12.1 ps, and ``pwr_vdds_good`` to
``u_datapath.u_realign3.stage_q[73]`` at +4.2 ps against +10.1 ps. Over all
33,319 nets the flow's SPEF holds 118.56 pF against the sign-off's 110.01 pF,
7.8% more, and the median net 16% more.

The top's Liberty, SPEF and SDC views are now written from the top
sign-off's own parasitics (``build/signoff/ess_top/parasitics/SS.spef``,
``TT.spef`` and ``FF.spef``), after ``make views`` has checked that the
sign-off's ``report.json`` lists the stream of the layout at hand. ``make
views`` therefore needs the top's sign-off first, and ``make signoff`` runs
it after both sign-offs. The lane's views keep the flow's extraction, since
the top is built and signed off with its shaped views. The tolerance stays
at 10 ps.

Worst slack of the top with its SDC views, netlist and SPEF, against the
sign-off's slack items (ps). Setup is the worst of setup, output setup and
recovery, and hold the worst of hold, output hold and removal. "Before" is
the check in ``make signoff`` of commit 2b551a0, "after" the run above.

========  ======  ======  ======  ========  ======  ======  ========
Mode      Corner  Setup   Setup   Sign-off  Hold    Hold    Sign-off
                  before  after             before  after
========  ======  ======  ======  ========  ======  ======  ========
shaped    SS      0.1     10.1    10.1      35.7    29.9    30.4
shaped    TT      128.9   128.4   130.5     26.0    23.3    23.1
shaped    FF      176.3   176.8   176.8     15.1    14.6    14.5
bypass    SS      33.5    32.6    32.6      35.7    29.9    30.4
bypass    TT      128.9   128.4   130.5     26.0    23.3    23.1
bypass    FF      176.3   176.8   176.8     15.1    14.6    14.5
shift     SS      1795.1  1807.3  1807.3    26.5    31.1    31.1
shift     TT      2002.2  2009.3  2009.3    24.9    18.3    18.3
shift     FF      2113.4  2113.8  2113.8    15.1    9.1     9.1
capture   SS      1795.1  1807.3  1807.3    16.2    11.6    12.1
capture   TT      2002.2  2009.3  2009.3    19.5    16.3    15.1
capture   FF      2113.4  2113.8  2113.8    14.9    8.2     8.2
========  ======  ======  ======  ========  ======  ======  ========

Every figure is now within 2.1 ps of the sign-off. What remains at TT (-2.1
ps of setup, +1.3 ps of hold in capture) lies in the reference pins: the SDC
views name the register nearest the mean at SS, where the sign-off picks one
at each corner.

Release run
-----------

In ``make signoff`` from a clean clone of commit 17376ed, ``make
views-check`` passed every comparison. The top's views read its sign-off's
worst setup and hold to within 1.6 ps in every mode and corner (shaped at SS
0.9 ps against 0.7 ps, capture hold at FF 7.3 ps against 7.4 ps), and every
port that a mode's sign-off times carries an arc in that mode's view at both
levels.

What is compared
----------------

``make views-check`` reads only what ``make views`` wrote and the sign-off's
reports (``report.json`` and ``timing/MODE/CORNER/``). It fails on a missing
view, report or report section, on a line that it cannot read, and on any
figure outside its tolerance.

#. The signal pins and their directions are the same in the netlist, every
   Liberty view of every mode, the abstract and the pin order, at both
   levels.
#. Each level's stream is the one that its sign-off read.
#. The lane's clock window in each mode. Each Liberty view carries the
   earliest and latest clock arrival over every clock pin at nominal delay.
   The window must hold every register of the sign-off and the mean, and
   neither end may lie more than 10% of the ``clk_core`` period (67.8 ps)
   outside the registers' range, in the test modes too, where ``tck`` takes
   the same tree.
#. The lane's ports in each mode. The mode's Liberty views are timed in a
   wrapper under that mode's sign-off constraints, with each port delay
   counted from the reference register's arrival in the sign-off's reports
   (late for setup, early for hold). Each port's slack must be within 10 ps
   of the sign-off's.
#. Arcs. Every port that a mode's sign-off times at some corner must carry an
   arc in that mode's Liberty view of the corner, at both levels.
#. Each SDC view must equal the constraints that the sign-off read at SS,
   command for command, reference pins aside.
#. The top's netlist, SPEF and SDC views are timed in one session for each
   corner and mode, with the lane's shaped views as at the sign-off. Worst
   setup and worst hold must be within 10 ps of the sign-off's slack items.

The sessions run in OpenROAD, which counts a port budget from a reference
pin as the sign-off does. ``make views-check-test`` runs the check on a
four-port lane whose views were written before the clock tree and whose
shift view is the shaped one (``tests/cases/views_bad``). It failed as it
must, on the clock window in both modes, on the scan input's port slack and
on its missing arc.

Lane
----

The clock window of the Liberty views (ps, ``clk_core`` pin, shaped mode).
The shift and capture views read the same figures, since ``tck`` takes the
same tree to the same registers.

======  ====  ======  =======  =====  =====  =====  =======  =====  ====  =======
Corner  Slew  Driver  Lib min  First  Mean   Last   Lib max  Early  Late  Verdict
======  ====  ======  =======  =====  =====  =====  =======  =====  ====  =======
SS      43.2  19.5    203.2    205.8  223.1  238.5  272.7    2.6    34.2  PASS
TT      28.6  13.2    155.1    156.5  169.0  181.9  208.2    1.4    26.3  PASS
FF      20.8  10.3    128.1    127.6  138.7  150.6  171.8    -0.5   21.2  PASS
======  ====  ======  =======  =====  =====  =====  =======  =====  ====  =======

Largest difference of port slack through the Liberty views against the
sign-off, over every port that both time (ps, 10 ps allowed).

=======  ======  ===========  ==========  ============  ===========
Mode     Corner  Input setup  Input hold  Output setup  Output hold
=======  ======  ===========  ==========  ============  ===========
shaped   SS      -6.5         -7.8        -4.5          -3.5
shaped   TT      -5.0         +7.3        +3.1          -3.2
shaped   FF      -4.1         +6.1        +3.5          -3.2
shift    SS      -7.9         +5.5        -4.5          -3.5
shift    TT      -3.6         +4.2        +3.1          -3.2
shift    FF      -3.2         +3.8        +3.5          -3.2
capture  SS      -7.9         -7.8        -4.5          -3.5
capture  TT      -5.0         +7.3        +3.1          -3.2
capture  FF      -4.1         +6.1        +3.5          -3.2
=======  ======  ===========  ==========  ============  ===========

The worst ports at SS are ``idx_valid`` in the shaped mode (+15.9 ps through
the view, +15.0 ps at the sign-off), ``lane_rst_n`` in shift and capture
(+5474.2 ps of setup through the view, +5482.0 ps at the sign-off), and
``scan_in[3]`` for hold in shift (+39.3 and +38.6 ps). Where the view reads more hold slack than the sign-off
(``idx_data[33]``, +7.3 ps at TT), a path into the lane that the top times
with the view may miss hold by that much at the sign-off.

The lane's three SDC views equal the sign-off's constraints at SS (1,922
commands in the shaped mode, 1,921 in each test mode). They name
``index[18]$_DFFE_PP_/CLK`` as the reference, where the sign-off names
``index[135]$_DFFE_PP_/CLK`` at SS.

Top
---

The top's four SDC views equal the sign-off's constraints at SS (3,846
commands in the shaped mode, 4,598 in bypass and 3,827 in each test mode).
Written on the sign-off's parasitics, they name
``u_datapath.u_realign2.stage_q[53]`` for ``clk_core`` and
``u_datapath.u_distributor.data_q[35]`` for ``tck`` in the test modes,
where the sign-off names ``u_datapath.u_realign0.stage_q[112]`` and
``u_datapath.u_distributor.data_q[410]``.

Ports that each mode's sign-off times, against the arcs of that mode's
Liberty views, at SS (TT and FF alike, within one port):

=======  ======================  =====  ===========  =======================  =====  ===========
Mode     ess_top view            Timed  Without arc  ess_lane view            Timed  Without arc
=======  ======================  =====  ===========  =======================  =====  ===========
shaped   ess_top_ss.lib          1,239  0            ess_lane_ss.lib          485    0
bypass   ess_top_bypass_ss.lib   1,239  0            --                       --     --
shift    ess_top_shift_ss.lib    667    0            ess_lane_shift_ss.lib    196    0
capture  ess_top_capture_ss.lib  1,271  0            ess_lane_capture_ss.lib  494    0
=======  ======================  =====  ===========  =======================  =====  ===========

Not compared
------------

* The top's Liberty views are held to the sign-off by their pins and arcs
  only. Their arcs are not timed against the sign-off, and the test modes'
  views are written with the lane's test-mode views, which the top's
  sign-off does not read.
* The clock tree path of ``tck`` in the top's test-mode views is that of the
  TAP's tree (330 to 337 ps at SS with a 20 ps clock slew), not the
  test modes' mean over every register (582.3 ps at SS at the sign-off).
* The lane's SPEF views are the flow's extraction and are compared with the
  sign-off only through the port timing. The top's are copies of the
  sign-off's parasitics.
* The streams and abstracts are compared by hash and pins alone. The UPF is
  a copy and was not checked.
* Pulse width and minimum period are not compared, and the top's ports are
  compared through the worst slack and their arcs only, not one by one.
* No sign-off was run for this change, since the sign-off's configuration is
  unchanged.

Running it
----------

``make views`` needs the top's sign-off of the same layout in
``build/signoff/ess_top`` (``VIEWS_SIGNOFF_DIR`` names another folder), and
fails before writing the top's timing views if it is missing or signed off
another stream. It takes the stages' files as they are, but make remakes a
stage whose stamp changed. The stamps hold the thread count and each input
file's path as make spells it, so run ``make views`` with the ``THREADS``
that built the stages and the same ``BUILD``: with ``BUILD`` given as an
absolute path to a folder that was built as ``build``, every stamp changes
and both levels are rebuilt from synthesis. Run it where ``build`` links to
the folder instead.

In a fresh worktree the flow's scripts are newer than the build's files, so
``make views`` wrote both streams again (the same sha256) and took 1 min
50 s. ``make views-check`` depends on no stage and runs its sessions on one
thread each, seven at a time, in about 2 minutes. ``make views-check-test``
takes 12 s.
