Top sign-off classes after the first pass
=========================================

The first pass left the top's whole sign-off open on four classes (sdc,
slack, clocks, ir) and its global route 24 tracks over. Each class is closed
at its cause below, or listed with its best figure. The figures are from the
whole runs in ``signoff_runs.rst``: the first pass at commit 8e71ad6, the
diagnostic runs at commits 378e064 and 62d6153, and ``make signoff`` from a
clean clone of commit 2b551a0.

Port budgets and the clock reference (sdc)
------------------------------------------

Every port budget counts from the level's mean register arrival, which is
where the DSP's tree, balanced at the leaves to the block's published
insertion delay, clocks its own registers. The east port registers came off
their early branch and joined the port registers' tree, and the east outputs
are timed with ``at_mean_arrival`` like every other port. The clock root
moved to the die centre: ``clk_core`` enters at the north end of the channel
and ``tck`` at the south end, and both reach the clock mux beside the tree
heads. The port registers lie at both ends of the spine, so each half has a
tree of its own, hung on the spine's delay chain and delayed where it still
led the mean; one tree over both halves left 25 west registers 35.2 ps ahead
of the mean, outside the 33.9 ps window.

Test-mode timing (slack and clocks)
-----------------------------------

The shorter way from ``tck`` to the trees cut the test modes' insertion, and
with it the derates that the west inputs' capture hold had to cover. The
routed repair pads test-mode hold with a 15 ps margin, on pins that the
functional modes cut where it can, because sign-off read one scan path 10.4
ps worse than the flow's extraction. The TAP's registers take ``tck`` through
a head of their own and seven delay cells, so they lead the spine by 230 ps
at SS and 139 ps at FF in the test modes, inside the 500 ps window. The scan
inputs are held at 0 by case analysis in the functional modes: the
equivalence proof (``scan_independence.rst``) shows that no register or
output depends on them there. A full false path failed the constrained
check, which wants every crossing bounded.

Power grid (ir)
---------------

The spine's bump row holds VDD alone, the rows over the lanes next to it VSS,
and the bumps are 25 um. The sign buffer's macros, which draw about 8.2 mW each
through thin M4 pins, have M5 straps 2.5 times denser over them, and the
spine from x = 400 to 500 um has a second set of M7 straps. VDD passes. VSS
stays over 1.9% after three attempts (table in ``signoff_runs.rst``) and is
listed.

Routing
-------

The spine is placed at a target density of 0.35, and the sign buffer stands
3.6 um below the north lanes. The global route ends 2 tracks over, beside the
first macro (listed); the detailed route ends with no marker.

Before and after
----------------

==========================  ==============================  ==============================
Sign-off item               First pass (8e71ad6)            make signoff (2b551a0)
==========================  ==============================  ==============================
sdc                         578 east outputs off the        pass
                            budget's reference
slack, hold shift FF        -16.3 ps (14 ends)              +9.1 ps
slack, hold capture FF      -24.7 ps (117 ends)             +8.2 ps
clocks, TAP port skew SS    649 ps (limit 500)              pass
clocks, clk_core port skew  pass                            pass
ir, VDD                     3.81% (whole run)               1.72% (window)
ir, VSS                     3.04% (whole run)               2.79% (window, listed)
setup SS                    +2.0 ps                         +10.1 ps
global route                24 tracks over                  2 tracks over
==========================  ==============================  ==============================
