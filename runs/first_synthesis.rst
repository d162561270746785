First synthesis and the engine count
====================================

Both levels were synthesized at full size from their first run, with the
clock at 677.9 ps, the slow (SS) libraries of the LVT, RVT and SLVT cells
and every register kept (``make synth-lane synth-top``). The lane was built
with ``ENGINES`` = 8, the top with the lane as a black box.

=========  ===========  =========  ============  ========  =============
Level      Instances    Registers  Area (um2)    SLVT      Cell ceiling
=========  ===========  =========  ============  ========  =============
ess_lane   31,472       6,457      22,217        5.7%      130,000
ess_top    15,501       4,472      3,036         4.0%      64,000
=========  ===========  =========  ============  ========  =============

The lane's area includes its 16 macros (18,064 um2), so its logic is about
4,150 um2. The lane figures are from the netlist after the narrower fetch
path; the first netlist had 30,868 instances and 6,360 registers. The
integration run of commit d0ed5df, with the lane's reset synchronizer,
synthesized 31,427 lane and 15,492 top instances.

Decision
--------

``ENGINES`` stays at 8, the top of its range. The rule is to come nearest
65,000 placed instances a lane, and lower only above about 110,000
synthesized cells, the most that the sign-off machine runs in one level. A
lane of 8 engines places at about 40,000 instances with its taps, so no
smaller value comes nearer the estimate, and the lane is far below both
the machine's limit and the ceiling of 130,000.

The estimate of 65,000 assumed about 6,500 um2 of logic. The engines came
out smaller because each register stage holds only what the next stage
reads, so the lane's size is set by its macros, not its logic.
