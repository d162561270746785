Flat timing
===========

The top and its four lanes are timed together from their netlists, so that
paths across the lane boundary are timed on the real clock trees of both
levels, which the lane's timing views only approximate. ``make flat-timing``
reads the top's and the lane's final netlists, links the lane netlist under
``u_lane0`` to ``u_lane3``, reads the lane's SPEF once under each instance
(``read_spef -path``) and the top's SPEF, and times each mode of
``constraints/ess_top.sdc`` with propagated clocks. Every mode and corner
gets a session of its own in the router's Tcl shell on one thread: SS cells
for setup and FF cells for hold, with both checks reported at each corner.
The script is ``flow/flat/timing.tcl`` and the make rules are in
``flow/flat/rules.mk``.

In ``make signoff`` from a clean clone of commit 17376ed every mode and corner
passed: shaped setup +7.3 ps at SS and hold +15.4 ps at FF, outputs +31.2 ps
of setup and +41.7 ps of hold under the conservative reading (section
Reading the output budgets), and the test modes' hold +12.6 ps (shift, FF).
The rest of this record comes from the layouts of commit 2b551a0.

Running it
----------

The inputs default to the final files of the lane and top flows. Override
them on the command line to time other files::

  make flat-timing
  make -j4 flat-timing BUILD=build/flat FLAT_LANE_NETLIST=... FLAT_TOP_SPEF_ss=...

=======================  ====================================  ==========================================
Variable                 Default                               Meaning
=======================  ====================================  ==========================================
``FLAT_LANE_NETLIST``    ``$(LANE_DIR)/final.v``               lane netlist, linked under every lane
``FLAT_TOP_NETLIST``     ``$(TOP_DIR)/final.v``                top netlist
``FLAT_LANE_SPEF_ss``    ``$(LANE_DIR)/final_ss.spef``         lane parasitics at SS (``_ff`` at FF)
``FLAT_TOP_SPEF_ss``     ``$(TOP_DIR)/final_ss.spef``          top parasitics at SS (``_ff`` at FF)
``FLAT_PARASITICS``      ``spef``                              ``none`` times every wire as ideal
``FLAT_MODES``           shaped bypass shift capture           modes to time
``FLAT_THREADS``         1                                     threads of each session
=======================  ====================================  ==========================================

Each session writes into ``$(BUILD)/flat/MODE_CORNER/``:

==================  ==========================================================
File                Contents
==================  ==========================================================
``figures.txt``     the session's row of the summary
``setup.txt``       worst 10 setup paths, the worst 10 of each kind, then each
                    kind's worst path and the worst 10 in full, clocks expanded
``hold.txt``        the same for hold
``ports.txt``       each output group's worst setup and hold slack from the
                    conservative edge, the readings it comes from, and each
                    group's worst paths in full
``annotation.txt``  drivers without parasitics
``sdc.txt``         what reading the constraints printed
``timing.log``      the session's log
==================  ==========================================================

``$(BUILD)/flat/summary.txt`` collects the rows. A path is of kind *top* when
both its ends lie in the top (ports included), *top to lane* or *lane to
top* when it crosses a lane's boundary, and *inside lane* when both ends lie
in one lane. The *top* column is the top's own figure in the flat run. The
two *outputs* columns are the worst output slacks of ``ports.txt`` (see
Reading the output budgets).

A session fails, and ``make flat-timing`` then exits with an error after the
other sessions have run, when:

* an input file is missing,
* a netlist has a cell without a Liberty view (taps, fill and decap cells
  excepted), or a lane instance is not linked to the lane netlist,
* a driver with loads has no parasitics, or parasitics in part only, after
  the SPEF files are read,
* the constraints raise an error while they are read,
* a clock that the constraints take a port reference from reaches no
  register of the top,
* the reference register's early and late arrival cannot be read, or an
  output is timed on a clock without a reference,
* an output misses its budget from the conservative edge.

``make flat-timing-test`` must see two bad inputs rejected: a lane SPEF that
does not exist, and a copy of the lane SPEF cut after its first net::

  flat: FAIL missing build/flat/flat/test/absent.spef
  flat: FAIL 158518 loaded drivers unannotated, 1998 in part (first: u_lane0/_4053_/Y)
  flat-timing-test: both bad inputs were rejected

The bypass mode of the present constraints failed in the same way, as
described below.

``make flat-reference-test`` must see two bad tops rejected, each with four
lanes of one flop, ideal wires and port budgets against ``at_mean_arrival``.
``tests/cases/flat_no_top_register/`` is a top with only ports.
``tests/cases/flat_output_budget/`` is a top whose one register, its own
reference, drives ``east_data`` behind a chain of 24 clock buffers. The
output meets its budget with the credit (+21.7 ps) and misses it from the
mean (-15.4 ps)::

  flat: FAIL could not read the constraints: Error: top.sdc, 6 clk_core reaches no register of the top at ss (4 in the lanes)
  flat: FAIL outputs miss their budgets: east_data setup -15.4 ps
  flat-reference-test: both bad tops were rejected

It needs no build and runs in under a second, so continuous integration runs
it with the other bad-input tests.

Constraints that the flat run adds
----------------------------------

The run sets ``LANE_VIEWS=corners``, because no lane view is read, so the
10% view derate of the top's constraints stays off. It derates the lanes'
SRAMs (``fakeram7_64x256`` and ``fakeram_256x64``) by 10% on delays and
checks, as the lane's own constraints do, because the top's constraints
derate only the top's macros. ``::clock_tree_built`` is set, so the port
budgets count from the mean clock arrival at the registers.

The constraints take each port budget's reference from ``at_mean_arrival``,
which the sign-off's SDC helper provides: the register whose clock arrival
lies nearest the mean over the clock's registers, at every corner loaded. At
the top's sign-off the lanes are macros, so only the top's registers count.
In the flat run the lanes' registers are registers too (25,868 of 30,191 on
``clk_core``), and their clock arrives later, so the mean and every port
budget moved with them.

The script therefore replaces ``at_mean_arrival`` while it reads the
constraints. Each time the constraints source a file that defines it, the
definition is swapped for one that applies the same rule to the registers
outside ``u_lane0`` to ``u_lane3`` alone. Each session prints both means and
the chosen register for every clock, in its log and in ``sdc.txt``::

  flat: shaped ss clk_core mean arrival 471.8 ps over the top's 4323 registers, 543.1 ps over all 30191
  flat: shaped ss clk_core reference u_datapath.u_west_port.data_q[306]$_DFF_P_/CLK, 3.9 ps from the top's mean

At SS the run picks the same ``clk_core`` reference as the top's sign-off
(``u_datapath.u_west_port.data_q[306]``). Elsewhere the two pick different
registers, and the port figures below show the difference to be small. In
the test modes tck reaches the lanes as well (790.8 ps over the top's 4,466
registers at SS, 865.5 ps over all 30,334). ``cfg_clk``, and ``tck`` in the
functional modes, reach no lane register, so their references did not move.

Reading the output budgets
--------------------------

An output budget counts from the mean clock arrival at the top's registers,
where each register's arrival is the midpoint of its early and late arrival.
The constraints hand the timer that edge as the clock pin of the register
nearest the mean (``-reference_pin``). Neither timer counts from the
register's midpoint: each takes one of its two arrivals, and the flat run and
the sign-off take opposite ones.

==========  ======================================  ======================================
Reading     Setup, outside edge                     Hold, outside edge
==========  ======================================  ======================================
flat run    early arrival, plus the credit for the  late arrival, less the same credit
            clock path shared with the launching
            register
sign-off    late arrival, no credit                 early arrival, no credit
==========  ======================================  ======================================

Setup is checked against the earliest outside edge and hold against the
latest, so the flat run's reading is the conservative one for both checks.
The sign-off places each edge on the wrong side of the mean by half the
reference's spread, 37.3 ps on ``clk_core`` at SS and 22.5 ps at FF.

Path lines
~~~~~~~~~~

``make -j2 flat-timing BUILD=/var/cache/heaven-ess/hf/build THREADS=8
FLAT_THREADS=1`` at commit 382f87c timed the release layouts of commit
2b551a0 (final netlists and SPEF of both levels). At SS it took
``u_datapath.u_distributor.data_q[329]`` as the ``clk_core`` reference, with
its rising edge at 513.4 ps early and 588.0 ps late (mean 550.7 ps). The
capture side of ``pwr_vdds_en`` in ``flat/shaped_ss/ports.txt``, setup, from
the early arrival with 32.5 ps of credit for the path from ``clk_core`` to
``clkbal7920``, where the enable register's branch leaves the reference's:

.. code-block:: text

         46.7    0.6 1191.3 ^ u_datapath.u_distributor.data_q[329]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
               -20.0 1171.3   clock uncertainty
                32.5 1203.8   clock reconvergence pessimism
              -270.0  933.8   output external delay
                      114.8   slack (MET)

and hold, from the late arrival less the same credit:

.. code-block:: text

         55.0    0.8  588.0 ^ u_datapath.u_distributor.data_q[329]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
                 8.0  596.0   clock uncertainty
               -32.5  563.5   clock reconvergence pessimism
                 0.0  563.5   output external delay
                      135.7   slack (MET)

The sign-off's reports hold no path to ``pwr_vdds_en``. Its reading of the
port was shown in an openroad session on the sign-off's own inputs (its SS
libraries, ``signoff/ess_top/layout/final.odb``, ``parasitics/SS.spef`` and
``constraints/ess_top.sdc`` in the shaped mode, with propagated clocks and
``report_checks -to pwr_vdds_en`` on each side). The session gives exactly
the figures of the sign-off's ``timing/shaped/SS/sta.tsv`` (159.9 and
174.3 ps). Its reference, ``u_datapath.u_realign0.stage_q[112]``, arrives at
518.3 ps early and 594.3 ps late. Setup counts from the late arrival:

.. code-block:: text

            51.5477    0.3367 1272.1787 ^ u_datapath.u_realign0.stage_q[112]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
                     -20.0000 1252.1787   clock uncertainty
                       0.0000 1252.1787   clock reconvergence pessimism
                    -270.0000  982.1786   output external delay
                               159.9024   slack (MET)

and hold from the early arrival:

.. code-block:: text

            43.0269    0.2458  518.3035 ^ u_datapath.u_realign0.stage_q[112]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
                       8.0000  526.3035   clock uncertainty
                       0.0000  526.3035   clock reconvergence pessimism
                       0.0000  526.3035   output external delay
                               174.3278   slack (MET)

The sign-off's own ``timing/shift/SS/setup.rpt`` reads ``scan_out[7]`` the
same way. The buffers on the way to its reference carry their late delays
(``clkbal7917`` 26.3 ps, against 23.3 ps where ``timing/shaped/SS/setup.rpt``
captures through it), and the credit is 0.0000.

On ``pwr_vdds_en`` the two readings part by 45.1 ps of setup and 38.6 ps of
hold at SS, and by 24.5 and 25.7 ps at FF. On the layouts of commit 8e71ad6
they parted by 19 to 22 ps, because the enable register then shared more of
its clock path with the reference (47.2 ps of credit on 68.9 ps of spread).

The conservative edge
~~~~~~~~~~~~~~~~~~~~~

The credit can carry the flat run's edge past the mean too, where the
launching register shares most of its branch with the reference. The
register outputs do. ``reg_rdata`` leaves registers of the reference's own
``cfg_clk`` branch, with 61.4 ps of credit at SS on half a spread of 33.3 ps,
so their credited setup edge lies 28 ps after the mean. The flat run
therefore reads every output twice, with the credit and without it. Without
the credit the setup edge is the early arrival and the hold edge the late
one, and half the spread moves either to the mean. Each output's slack is the
worse of the credited reading and the reading at the mean, so that the setup
edge never lies after the mean and the hold edge never before it.
``ports.txt`` lists all three:

.. code-block:: text

  clock         early     late     mean  reference
  clk_core      513.4    588.0    550.7  u_datapath.u_distributor.data_q[329]$_DFF_P_/CLK
  cfg_clk       514.0    580.5    547.3  u_control.u_reg_cfg.reg_rdata[16]$_DFFE_PN0P_/CLK
  tck           314.0    356.0    335.0  u_control.u_tap.g_status_sync[2].u_sync.q$_DFF_PN0_/CLK

  group              check      slack  credited   at mean no credit  endpoint
  east data          setup       16.2      16.2      21.0     -16.3  east_data[346]
  east data          hold       103.6     103.6     108.4      71.1  east_data[225]
  register outputs   setup     2023.2    2051.4    2023.2    1990.0  reg_rdata[28]
  register outputs   hold       193.1     221.2     193.1     159.9  reg_rdata[20]

The last column counts from the early arrival for setup and the late one for
hold with no credit at all, an outside edge 37.3 ps from the mean on
``clk_core`` at SS. Read that way the east data outputs would miss setup at SS
by 16.3 ps. The budget counts from the mean and asks for no such edge.

Outputs at 2b551a0
~~~~~~~~~~~~~~~~~~

Every output meets its budget from the conservative edge, in every mode and
at both corners. The summary of the run above (sessions of 24 to 47 s on one
thread, 2 min 18 s for all eight with ``-j2`` on two cores):

.. code-block:: text

                                   setup              hold                   worst setup slack                    worst hold slack           outputs
    mode         rc       slack      TNS    slack      TNS      top top-lane lane-top     lane      top top-lane lane-top     lane    setup     hold    time  status
    shaped   ss  spef       1.5      0.0     36.4      0.0      2.1     68.6      1.5     19.5     36.4    106.1    126.4     37.1     16.2    103.6    47 s  PASS
    shaped   ff  spef     168.4      0.0     15.1      0.0    168.4    319.9    316.8    207.1     15.1     57.0     57.6     17.6    220.1     33.4    45 s  PASS
    bypass   ss  spef      16.2      0.0     36.4      0.0     16.2        -        -        -     36.4        -        -        -     16.2    103.6    26 s  PASS
    bypass   ff  spef     168.4      0.0     15.1      0.0    168.4        -        -        -     15.1        -        -        -    220.1     33.4    24 s  PASS
    shift    ss  spef    1761.9      0.0     18.1      0.0   1787.4   4040.7   1761.9   4772.8     18.1    224.8   5326.5     37.5   1761.9    106.6    33 s  PASS
    shift    ff  spef    2111.6      0.0     12.6      0.0   2111.6   4507.0   2119.0   4869.6     15.1    101.4   5145.7     12.6   2111.6     35.7    33 s  PASS
    capture  ss  spef    1761.7      0.0     16.5      0.0   1787.4   4040.7   1761.7   4772.8     16.5    106.1    126.4     37.1   1761.7    106.6    34 s  PASS
    capture  ff  spef    2111.6      0.0     15.1      0.0   2111.6   4507.0   2118.9   4869.6     15.1     57.0     57.6     17.6   2111.6     35.7    34 s  PASS

The worst slack of each group of outputs from the conservative edge, in ps,
from ``ports.txt`` of the sessions named (folders of
``/var/cache/heaven-ess/hf/build/flat``). The shaped and bypass modes read the
same figures, and so do shift and capture but for ``scan_out`` setup at SS
(1761.7 ps in capture).

================================  ===============  ======  ========  ========  ============================
Ports                             Modes            Corner  Setup     Hold      Sessions
================================  ===============  ======  ========  ========  ============================
``east_data``                     shaped, bypass   SS      +16.2     +103.6    shaped_ss, bypass_ss
``east_data``                     shaped, bypass   FF      +220.1    +33.4     shaped_ff, bypass_ff
``east_data``                     shift, capture   SS      +7106.6   +106.6    shift_ss, capture_ss
``east_data``                     shift, capture   FF      +7310.4   +35.7     shift_ff, capture_ff
``east_valid``, ``east_frame``    shaped, bypass   SS      +108.1    +149.0    shaped_ss, bypass_ss
``east_valid``, ``east_frame``    shaped, bypass   FF      +249.2    +62.7     shaped_ff, bypass_ff
``east_valid``, ``east_frame``    shift, capture   SS      +7198.6   +152.0    shift_ss, capture_ss
``east_valid``, ``east_frame``    shift, capture   FF      +7339.5   +65.1     shift_ff, capture_ff
``pwr_vdds_en``                   shaped, bypass   SS      +114.8    +135.7    shaped_ss, bypass_ss
``pwr_vdds_en``                   shaped, bypass   FF      +252.0    +60.3     shaped_ff, bypass_ff
register outputs                  shaped, bypass   SS      +2023.2   +193.1    shaped_ss, bypass_ss
register outputs                  shaped, bypass   FF      +2267.7   +93.4     shaped_ff, bypass_ff
register outputs                  shift, capture   SS      +6949.7   +193.5    shift_ss, capture_ss
register outputs                  shift, capture   FF      +7248.9   +67.2     shift_ff, capture_ff
``tdo``                           shaped, bypass   SS      +2189.5   +5193.9   shaped_ss, bypass_ss
``tdo``                           shaped, bypass   FF      +2342.4   +5089.4   shaped_ff, bypass_ff
``tdo``                           shift, capture   SS      +2397.7   +4910.0   shift_ss, capture_ss
``tdo``                           shift, capture   FF      +2483.3   +4903.5   shift_ff, capture_ff
``scan_out``                      shift, capture   SS      +1761.9   +404.9    shift_ss, capture_ss
``scan_out``                      shift, capture   FF      +2111.6   +208.7    shift_ff, capture_ff
================================  ===============  ======  ========  ========  ============================

The register outputs are ``reg_ack``, ``reg_rdata`` and ``reg_err``.
``pwr_vdds_en`` is constant in the test modes (it is ``test_mode`` or the
sequencer's enable), and ``scan_out`` is a false path in the functional
modes, so neither is timed there. The worst ``scan_out`` setup path at FF
starts at ``pwr_vdds_good`` and is bounded by the asynchronous inputs'
``set_max_delay`` rather than by the budget.

The same outputs at the top's sign-off of commit 2b551a0
(``signoff/ess_top/timing/shaped/CORNER/sta.tsv``), in the shaped mode:

================================  =====  ==========  ==========  ==========  ==========
Ports                             Check  SS, flat    SS,         FF, flat    FF,
                                                     sign-off                sign-off
================================  =====  ==========  ==========  ==========  ==========
``east_data``                     setup  +16.2       +68.2       +220.1      +248.9
``east_data``                     hold   +103.6      +142.9      +33.4       +57.3
``east_valid``, ``east_frame``    setup  +108.1      +154.5      +249.2      +276.0
``east_valid``, ``east_frame``    hold   +149.0      +187.2      +62.7       +86.9
``pwr_vdds_en``                   setup  +114.8      +159.9      +252.0      +276.5
``pwr_vdds_en``                   hold   +135.7      +174.3      +60.3       +86.0
register outputs                  setup  +2023.2     +2062.7     +2267.7     +2289.8
register outputs                  hold   +193.1      +219.2      +93.4       +108.8
``tdo``                           setup  +2189.5     +2221.9     +2342.4     +2358.2
``tdo``                           hold   +5193.9     +5207.7     +5089.4     +5098.7
================================  =====  ==========  ==========  ==========  ==========

The sign-off reads 9 to 52 ps more in the functional modes, and up to 84 ps
more in the test modes (``tdo`` setup at SS), where ``tck`` reaches the
reference by a longer path. The flat run's reading without credit plus the
reference's full spread gives the sign-off's figure within 3.5 ps on
``pwr_vdds_en``, which has the same launching path at both; the rest is the
two references' own arrivals (at SS the sign-off's reference arrives 4.9 ps
later early and 6.3 ps later late) and the sign-off's fresh extraction.

Not run or not checked: the typical corner; the sign-off, whose figures come
from its reports of the release run and from the openroad session above on
``pwr_vdds_en`` in the shaped mode at SS only; the input budgets, which the
flat run still reads with the credit alone; each endpoint's other paths,
since both the flat groups and the sign-off's ``sta.tsv`` keep the worst path
of each output.

Final layouts
-------------

``make -j4 flat-timing`` on the final netlists and SPEF of both levels, as
the flow wrote them at commit 8e71ad6 (the lane signed off, the top after its
routed repair). ``TOP_SDC`` named a copy of ``constraints/ess_top.sdc`` as
committed at dd1111c, the file that the top's final stage read. The run was
held to four cores (``taskset -c 0-3``) and took 35 s, 10 to 24 s a session.
Every loaded driver was annotated in every session.

.. code-block:: text

                                   setup              hold                   worst setup slack                    worst hold slack
    mode         rc       slack      TNS    slack      TNS      top top-lane lane-top     lane      top top-lane lane-top     lane    time  status
    shaped   ss  spef       1.9      0.0     42.5      0.0      2.4     69.3     14.3      8.9     42.5    108.5     67.3     47.0    23 s  PASS
    shaped   ff  spef     176.5      0.0      1.7      0.0    176.5    331.6    317.3    202.1      1.7     40.7     33.6     20.6    24 s  PASS
    bypass   ss  spef       2.4      0.0     42.5      0.0      2.4        -        -        -     42.5        -        -        -    15 s  PASS
    bypass   ff  spef     176.5      0.0      9.2      0.0    176.5        -        -        -      9.2        -        -        -    15 s  PASS
    shift    ss  spef    1632.6      0.0     31.8      0.0   1859.1   4127.9   1632.6   4774.0     31.8    169.7   5421.4     38.5    13 s  PASS
    shift    ff  spef    2033.0      0.0    -13.3    -13.3   2154.6   4543.3   2033.0   4872.4    -13.3     61.2   5217.3     12.9    14 s  PASS
    capture  ss  spef    1632.4      0.0     12.1      0.0   1859.1   4144.4   1632.4   4774.0     12.1    108.5     67.3     47.0    11 s  PASS
    capture  ff  spef    2032.9      0.0    -22.4   -609.5   2154.6   4543.3   2032.9   4872.4    -22.4     40.7     33.6     20.6    10 s  PASS

The worst setup path at SS (+1.9 ps, the same before the change) runs from
``pwr_vdds_good`` to a gate inside ``u_lane3`` under the input's bound of
one period. Its end is neither a register nor a clock gate, so it counts
under none of the four kinds and shows only in the first column.

Port paths
~~~~~~~~~~

The worst slack of each group of ports, in the flat run before the change
(the same inputs, timed by the script of dd1111c), after it, and at the top's
sign-off of the same build (``build/signoff/ess_top/timing/MODE/CORNER``,
where ``sta.tsv`` gives each endpoint's worst path). The flat figures were
read in the same sessions with ``find_timing_paths`` from or to each group.

================  ==================  ==========  ==========  ==========
Ports             Check               Before      After       Sign-off
================  ==================  ==========  ==========  ==========
west inputs       shaped SS setup     -79.1 ps    +2.4 ps     +2.0 ps
west inputs       shaped SS hold      +127.7 ps   +58.9 ps    +61.8 ps
west inputs       shaped FF setup     +127.1 ps   +183.2 ps   +178.1 ps
west inputs       shaped FF hold      +56.2 ps    +9.2 ps     +8.4 ps
west inputs       shift SS hold       +102.6 ps   +32.9 ps    +35.1 ps
west inputs       shift FF hold       +36.5 ps    -13.3 ps    -14.4 ps
west inputs       capture SS hold     +87.6 ps    +17.9 ps    +19.3 ps
west inputs       capture FF hold     +27.3 ps    -22.4 ps    -24.7 ps
scan inputs       shift SS setup      +6805.7 ps  +6885.4 ps  +6885.7 ps
register inputs   shaped SS setup     +1735.9 ps  +1735.9 ps  +1741.2 ps
east outputs      shaped SS setup     +26.4 ps    +26.4 ps    +29.3 ps
``pwr_vdds_en``   shaped SS setup     +153.8 ps   +110.4 ps   +132.6 ps
``pwr_vdds_en``   shaped SS hold      +68.3 ps    +175.2 ps   +194.2 ps
register outputs  shift SS setup      +6858.1 ps  +6788.4 ps  +6901.7 ps
scan outputs      shift SS setup      +1705.5 ps  +1632.6 ps  +1712.8 ps
================  ==================  ==========  ==========  ==========

The west inputs now agree with the top's sign-off within 3 ps in every mode
and at both corners, apart from shaped FF setup (5.1 ps), where the two runs
name different endpoints. Their hold misses at FF in the test modes, which
the old reference hid, now show as they do at the top's sign-off. Other
inputs differ by up to 16 ps (``tms`` into the TAP at FF in the test modes)
and 17.5 ps (hold of the register bus inputs in the test modes, whose
capturing registers are clocked through the configuration tree's delay
chain). The west inputs share the reference in the same sessions and agree,
so these differences lie on the capture side. The east outputs are timed
from the clock at the port, so they did not move.

Outputs timed against a reference register still read more slack at the
top's sign-off, on setup and hold alike, which a different reference cannot
explain. The two timers place the external capture edge differently. The
flat run's timer takes the reference register's early clock arrival plus the
common path's pessimism credit for setup, and its late arrival less that
credit for hold. The sign-off's report of ``scan_out[7]`` (shift, SS) takes
the late arrival for setup with no credit. For ``pwr_vdds_en`` at shaped SS
the reference register's clock arrives 433.5 ps early and 502.4 ps late with
47.2 ps of credit, so the two readings part by 21.7 ps on each check, close
to the 22.2 ps and 19.0 ps measured. In the test modes tck takes a longer
path to the reference, and the register bus outputs part by up to 113 ps.

Every path across a lane's boundary and every path inside a lane meets setup
and hold at both corners. The lane's own figures agree with its sign-off run
(+8.9 ps setup at SS inside the lanes, +17.1 ps at its sign-off; +20.6 ps of
hold at FF against +20.6 ps in its routed run).

The bypass mode has no lane paths, since the lanes are off. No path
inside or across the lanes changed with the reference, apart from the scan
outputs, which leave a lane's lockup latch and are judged against tck's
reference (1632.6 ps at SS, 1705.5 ps before).

Trial on global-route inputs
----------------------------

The final files did not exist yet, so the script was developed on netlists
written from ``build/tcts/ess_lane/groute.odb`` and
``build/tcts/ess_top/groute.odb``, with SPEF from the router's estimate on the
global routes (``estimate_parasitics -global_routing -spef_file``). The same
SPEF served both corners. The top of that build was repaired against the
lane's SS view at both corners.

The estimate leaves 827 drivers of each lane without parasitics. All are the
carry outputs of full adders that only use the sum, whose nets have no load,
so the check counts only drivers with loads.

With the constraints as they stand in the work tree, where the east outputs
are timed from the clock at the port:

.. code-block:: text

                                   setup              hold                   worst setup slack                    worst hold slack
    mode         rc       slack      TNS    slack      TNS      top top-lane lane-top     lane      top top-lane lane-top     lane    time  status
    shaped   ss  spef    -481.7 -245636.1      4.6      0.0   -481.7     25.3     16.9     10.6      4.6     17.3     17.4     38.2    28 s  PASS
    shaped   ff  spef    -103.2 -33850.1    -39.7  -2772.0   -103.2    316.2    261.4    204.3    -19.0    -39.7    -24.8     17.7    27 s  PASS
    bypass   ss  spef      5 s  FAIL could not read the constraints: Error: ess_top.sdc, 74 STA-0430
    bypass   ff  spef      5 s  FAIL could not read the constraints: Error: ess_top.sdc, 74 STA-0430
    shift    ss  spef    1676.2      0.0   -333.4  -7299.2   1857.9   3913.5   1676.2   4743.8   -333.4    400.0   5264.4     30.6    18 s  PASS
    shift    ff  spef    2077.6      0.0   -188.3  -6196.6   2160.1   4402.5   2077.6   4861.4   -188.3    181.5   5132.5      7.6    19 s  PASS
    capture  ss  spef    1675.7      0.0   -360.5 -64021.1   1857.9   3913.5   1675.7   4743.8   -360.5     16.4     18.4     38.2    20 s  PASS
    capture  ff  spef    2077.4      0.0   -199.9 -41061.0   2160.1   4402.5   2077.4   4861.4   -199.9    -40.1    -24.2     17.7    18 s  PASS

The east outputs cause the setup figure of the top (-481.7 ps), since the
tree of that build did not have the early east branch yet. With the
committed constraints, which still time them from the mean arrival, the same
inputs give -15.3 ps at SS (``pwr_vdds_en``), against -24.7 ps in the top's
own global-route run with the lane's view. The test modes' hold misses lie in
the top, whose test modes that build did not repair.

The figures inside the lane agree with the lane's own global-route run of the
same build:

====================  ===============  ==============
Figure                Lane alone       Flat, inside
====================  ===============  ==============
shaped, SS setup      +9.9 ps          +10.6 ps
shaped, FF hold       +17.7 ps         +17.7 ps
shift, FF hold        +7.5 ps          +7.6 ps
capture, FF hold      -0.2 ps          +17.7 ps
====================  ===============  ==============

The lane's capture miss is a port path (``idx_data[364]``), which the flat
run times from the top's trunk register as a top-to-lane path, at -40.1 ps.
The worst hold path across the boundary in the shaped mode is the same kind,
from ``u_datapath.u_trunk_stage.data_q[337]`` to ``u_lane2/index[145]``
(-39.7 ps at FF). The lane's flops were clocked 120 ps after the trunk
register there (422 ps against 302 ps), which the top's repair did not see
from the SS view.

A session takes 18 to 28 s on one thread and about 1.3 GB. All eight ran
in 43 s with ``-j4``. With ``FLAT_PARASITICS=none`` the trial ran in the same
time, with ideal wires.

The lane's routed netlist and its extracted SPEF (``final.v``,
``final_ss.spef`` and ``final_ff.spef``, 40,595 nets) were also read in
place of the lane's trial files, beside the same top. Every loaded driver
was annotated, and a session then took 30 to 50 s. The crossing figures of
that pairing mean nothing, since the top was built against an older lane,
but inside the lane they matched the lane's own routed run (shaped, SS setup
+13.9 ps flat against +13.2 ps alone).

Bypass mode
-----------

The bypass sessions above pass since the constraints cut the lanes' cells
in a flat run. Before that, the constraints switched the lanes off in the bypass mode with
``set_disable_timing`` on the lane instances. In the flat run those are
modules, which have no arcs of their own, so the command stops the reading:

.. code-block:: text

  [ERROR STA-0430] set_disable_timing: u_lane0 is a module, with no arcs of its own.

Cutting the lanes' cells instead, where they exist, reads in both runs. In a
copy of the constraints this gave no path in or out of a lane, and the
top's own figures stayed as in the shaped mode (-481.7 ps setup at SS, -19.0
ps hold at FF):

.. code-block:: tcl

  set lane_cells [get_cells -quiet {u_lane0/* u_lane1/* u_lane2/* u_lane3/*}]
  if {[llength $lane_cells]} {
      set_disable_timing $lane_cells
  } else {
      set_disable_timing [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
  }

Open items
----------

* Outputs timed against a reference register read up to 24 ps (functional
  modes) and 113 ps (test modes) more slack at the top's sign-off than in
  the flat run, as described under Port paths. Reading the output budgets
  settles this for the layouts of commit 2b551a0: the sign-off counts from
  the opposite arrivals, and the flat run's edge is the conservative one.
* The flat port figures were compared with the sign-off's for SS and FF
  only, and the sign-off's ``sta.tsv`` holds only the worst path of each
  endpoint, so a port path behind a worse one there went uncompared.
* One set of extraction rules serves both corners, so each level's SPEF is
  the same file at SS and FF.
* No typical-corner session is run.
