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
``annotation.txt``  drivers without parasitics
``sdc.txt``         what reading the constraints printed
``timing.log``      the session's log
==================  ==========================================================

``$(BUILD)/flat/summary.txt`` collects the rows. A path is of kind *top* when
both its ends lie in the top (ports included), *top to lane* or *lane to
top* when it crosses a lane's boundary, and *inside lane* when both ends lie
in one lane. The *top* column is the top's own figure in the flat run.

A session fails, and ``make flat-timing`` then exits with an error after the
other sessions have run, when:

* an input file is missing,
* a netlist has a cell without a Liberty view (taps, fill and decap cells
  excepted), or a lane instance is not linked to the lane netlist,
* a driver with loads has no parasitics, or parasitics in part only, after
  the SPEF files are read,
* the constraints raise an error while they are read,
* a clock that the constraints take a port reference from reaches no
  register of the top.

``make flat-timing-test`` must see two bad inputs rejected: a lane SPEF that
does not exist, and a copy of the lane SPEF cut after its first net::

  flat: FAIL missing build/flat/flat/test/absent.spef
  flat: FAIL 158518 loaded drivers unannotated, 1998 in part (first: u_lane0/_4053_/Y)
  flat-timing-test: both bad inputs were rejected

The bypass mode of the present constraints failed in the same way, as
described below.

``make flat-reference-test`` must see a top without registers of its own
rejected. It reads ``tests/cases/flat_no_top_register/``, four lanes of one
flop each under a top with only ports, with ideal wires and port budgets
against ``at_mean_arrival``::

  flat: FAIL could not read the constraints: Error: top.sdc, 6 clk_core reaches no register of the top at ss (4 in the lanes)
  flat-reference-test: the top without registers was rejected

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
  the flat run, as described under Port paths.
* The flat port figures were compared with the sign-off's for SS and FF
  only, and the sign-off's ``sta.tsv`` holds only the worst path of each
  endpoint, so a port path behind a worse one there went uncompared.
* One set of extraction rules serves both corners, so each level's SPEF is
  the same file at SS and FF.
* No typical-corner session is run.
