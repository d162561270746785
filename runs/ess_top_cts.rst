Top clock tree
==============

``make cts-top`` reads the placed top with the slow (SS) and fast (FF)
libraries and the lane's own view at each corner (``ess_lane_ss.lib`` and
``ess_lane_ff.lib`` from the routed lane), so the lane's 10% derate is
dropped (``LANE_VIEWS=corners``). It builds the trees of ``clk_core``,
``cfg_clk`` and ``tck``, balances the branches, repairs setup at SS and hold
at SS and FF in the shaped mode, pads test-mode hold, and writes ``cts.odb``.

Clock structure
---------------

``clk_core`` enters on the east edge in the middle of the east ports, and
the clock mux stands beside the port. The east port registers hang on the mux
output itself, and one SLVT trunk runs west along the spine to the die's
centre, where the other branches start.

================================  ======  =================================================
Branch                            Sinks   Built as
================================  ======  =================================================
East port registers               578     tree builder on the mux output, SLVT, a size up
Spine registers                   2,599   own tree at the centre, behind seven LVT buffers
Other port registers              581     own tree, on the delay chain where they meet the mean
Registers feeding the east ones   578     own tree, on the chain halfway between spine and east
Lane clock gates                  4       SLVT trunk, gate beside each lane's clock pin
Sign tables                       6       own BUFx4 under the nearest spine leaf's parent net
``cfg_clk`` registers             94      tree builder, behind 23 LVT buffers
``tck`` registers                 65      tree builder on the port net
================================  ======  =================================================

The lane's registers sit 242 ps (SS) and 151 ps (FF) behind its clock pin,
so the spine is delayed until it no longer leads them. LVT clock buffers do
that, since they scale with the corner as the lane's tree does, and the
spine lands within 13 ps of the lane registers at SS and 11 ps at FF.

The other port registers (west inputs, scan ports, the reset synchronizers
and the ``pwr_vdds_en`` launchers) must stay within 5% of the period of the
mean register arrival. The early east branch pulls that mean about 100 ps
ahead of the spine at SS, so their tree joins the chain at the net that puts
them nearest the mean. The registers that feed the east port registers join
it halfway, which shares the 420 ps between spine and east branch between the
paths into and out of them.

``tck`` is buffered up the south channel to both muxes. The ``cfg_clk`` tree
is delayed until it matches the spine in the shift mode, because scan and
capture paths cross between the two trees there. Delay cells balanced at SS
left the ``cfg_clk`` registers 100 ps early at FF, so LVT buffers do it.

Test-mode hold is padded on the data path only, on the pin nearest the end
that the shaped mode's case analysis cuts. A first version also walked the
clock path and put six HB4 cells on the ``tck`` input of the ``clk_core``
mux.

East outputs
------------

Each east port register and each buffer or inverter on its way to the port
stands within 20 um of the east edge (746 cells moved beside their
registers). A register that also drives logic further in, the scan
multiplexer of the next register in its chain, drives it through a buffer of
its own where that load lies more than 30 um away (22 buffers). The east
outputs then keep 38.9 ps of setup slack at SS from the clock at the port,
where a first version left ``east_valid`` 76 ps short. The core reset
synchronizer and the cells between its last stage and its test multiplexer
stand beside the east port registers, since their recovery paths have the
least time of all the reset's paths (-8.9 ps at global route before).

Results
-------

Run of the flow at commit 8e71ad6, with every port buffered at placement.
Arrivals are means at the clock pins, early and late averaged, after repair.

==================================  ==========  ==========
Figure                              SS          FF
==================================  ==========  ==========
East port registers                 150.1 ps    97.5 ps
Registers feeding the east ones     348.8 ps    225.1 ps
Other port registers                458.1 ps    293.0 ps
Spine registers                     568.6 ps    355.1 ps
Lane clock pins                     319.9 ps    215.9 ps
Lane registers (pin + view)         574.1 ps    377.7 ps
==================================  ==========  ==========

The east branch takes 150.1 ps at SS (30 buffers) against its limit of
200 ps (specification, Clock tree), and the east outputs keep 12.5 ps of
setup slack at SS from the clock at the port (26.4 ps after the routed
repair). The stage adds 4,964 hold cells and 772 test-mode hold pads.

=============  ========================  ========================
Mode           SS setup / hold WNS       FF setup / hold WNS
=============  ========================  ========================
shaped         -4.2 / +42.7 ps           +154.4 / +8.7 ps
bypass         -4.2 / +42.7 ps           +154.4 / +8.7 ps
shift          +2832.6 / +12.8 ps        +2777.7 / -23.5 ps
capture        +2832.6 / +2.8 ps         +2777.7 / -37.7 ps
=============  ========================  ========================

The test-mode misses at this stage are the west data inputs. Their budget
counts from the mean register, and no reconvergence credit applies between a
reference pin and the capturing register, so the 5% derates act on the whole
test-mode insertion, which includes ``tck``'s way from the south channel to
the clock mux on the east edge. The routed repair pads most of them
(runs/ess_top_route.rst).

Trials not kept
---------------

* ``tck`` on the east edge beside ``clk_core``, to shorten the test modes'
  insertion: the capture mode's hold at FF after the tree went from -37.7 to
  +4.7 ps, but the routed top then missed setup by 49.3 ps at SS and shift
  hold by 123 ps at FF before repair.
* A delay of 13 LVT buffers ahead of the TAP's tree, to bring the TAP's
  port registers within 500 ps of the test modes' mean: it moved the
  functional modes' ``tck`` mean too, and the scan inputs' crossing bound into
  the west port registers then missed by 141 ps at SS.
