==========================================
Mask ECO and the partition insertion range
==========================================

The specification asks the mask ECO to move neither end of the partition's insertion range
(section Dead-element mask). In the eighth closure run the ECO moved both ends later at SS, and
the pending row ``eco-clock-range`` put it down to the load of the new clock branches on the
shared tree. We measured where the delay comes from, changed the ECO stage at that cause and ran
it three times on a copy of the eighth closure run's frozen partition (commit c39dd0a, signed off
as group-signoff-14), at 4 threads.

Every figure below is from the project's clock report (``scripts/clock_report.tcl`` through
``scripts/checks.mk``), which reads the netlist and the parasitics that sign-off extracts. The
frozen partition and eco-signoff-7 were read from the eighth closure run's sign-off folders, and
each attempt from a sign-off run of its own (``--only clocks,slack,electrical,frozen``).

Cause
=====

The report on the frozen partition and on eco-signoff-7 at SS, mode func::

    insertion, latest      210.6  600  u_write.gen_lane[1].word[32]$_DFF_P_/CLK
    insertion, earliest    150.0       gen_lane[1].u_lane.u_cordic.out_phase[4]$_DFF_P_/CLK

    insertion, latest      213.3  600  u_write.gen_lane[1].word[32]$_DFF_P_/CLK
    insertion, earliest    150.4       gen_lane[1].u_lane.u_cordic.out_phase[4]$_DFF_P_/CLK

The same registers stay at both ends. Neither of their clock paths passes a net that the ECO
taps. The path of the latest register, stage by stage (late arrival at SS, ps):

.. list-table::
   :header-rows: 1

   * - pin
     - frozen
     - eco-signoff-7
     - net driven, frozen and ECO
   * - ``clkbuf_0_clk/A``
     - 20.1
     - 20.3
     - ``clk`` 5.38 and 5.49 fF
   * - ``clkbuf_0_clk/Y``
     - 50.4
     - 50.7
     - ``clknet_0_clk`` 3.52 and 3.53 fF, rerouted by the router
   * - ``clkbuf_1_1__f_clk/Y``
     - 86.4
     - 87.5
     - ``clknet_1_1__leaf_clk`` 17.04 and 20.14 fF, same 8 loads, same wires
   * - ``clkbuf_leaf_6_clk/A``
     - 99.0
     - 101.0
     - 
   * - ``clkbuf_leaf_6_clk/Y``
     - 136.0
     - 138.5
     - ``clknet_leaf_6_clk`` unchanged (6.02 fF)
   * - ``u_write.gen_lane[1].word[32]`` clock pin
     - 210.6
     - 213.3
     - 

The trunk ``clknet_1_1__leaf_clk`` kept its wires and its loads, and gained 3.1 fF of coupling.
Three new nets of the ECO run on the M5 tracks right beside its vertical segments for 38.8 um in
all: ``eco_net_940`` (MASK bit 10 to the lane copies, 2.02 fF), ``eco_net_953`` (MASK bit 22,
1.34 fF) and ``eco_net_910`` (lane 0's copy bit 7 into its scan chain, 0.93 fF), less 0.7 fF from
frozen neighbours that were rerouted away. This gives 2.1 ps of the 2.7 ps. The other 0.3 ps come
from the root, where the clock input net ``clk`` gained 0.10 fF from rerouted scan enable and mask
nets that cross it or reach a pin beside it, and the weak port driver turns that into 0.2 ps. The
earliest register moved by 0.4 ps in the same way: 0.3 ps at the root, and the rest from the
rerouted ``clknet_1_0__leaf_clk`` and 0.4 fF of coupling on ``clknet_leaf_15_clk``.

The load of the new gates on the shared tree is real, but it did not reach either end. The five
new gates hang on four leaf nets, as the specification gives. On ``clknet_leaf_5_clk`` the two new
gates added 4.3 fF of pin load, and the rerouted net grew from 1.83 to 7.07 fF of wire, because
lane 0's gate stood at its flops, 25 um from its tap. That made the leaf 5.9 ps later and lane 1's
read-data registers 12 ps later, still 4 ps short of the latest register.

The ECO resized and moved no frozen cell (FLW-611). Besides the four tapped leaf nets, the router
rerouted 14 kept clock nets in the ECO's detailed route, among them the root nets ``clknet_0_clk``,
``clk_regs`` and ``delaynet_0_`` to ``delaynet_3_``, ``clknet_1_0__leaf_clk`` and the register
tree's leaf ``clknet_3_1_0_clk_regs``. 502 frozen nets in all came out with other wires than in
the frozen partition.

Attempts
========

1. Clock wire keep-outs and gates beside their taps (eco-layout-12, eco-signoff-8). While the ECO
   routes, every kept clock wire from M3 to M6 got an obstruction on the track to either side,
   where that track was free before the ECO (``flow/lib/wire_keepouts.tcl``), and each new gate
   was placed at its neighbour gate instead of at its flops. The trunk gained 0.54 fF instead of
   3.1 fF, and ``clknet_leaf_5_clk`` came to 2.24 fF of wire instead of 7.07 fF (the leaf 2.5 ps
   later instead of 5.9 ps). A new net still ran on the second track beside the trunk for 13 um
   (``eco_net_940``, 0.71 fF).
2. Two tracks to either side (eco-layout-13, eco-signoff-9). The keep-outs cover two tracks where
   both were free, the first at the spacing of a root net's non-default rule where it has one. 5,122
   keep-outs, 7.7 mm in all. The trunk gained 0.35 fF. What is left at SS is the root's 0.3 ps
   (``clk`` gained 0.09 fF) at both ends, and 0.3 ps on the trunk and the leaf at the latest end.
   At FF the latest register, ``u_regs.cfg_rdata[26]``, came 0.8 ps earlier: the router rerouted
   the register tree's leaf ``clknet_3_1_0_clk_regs`` again, and its wire to that pin took 13.0 ps
   in place of 14.3 ps.
3. Kept clock nets held as fixed shapes (eco-layout-14). To keep the router from rerouting kept
   clock nets, the 282 of them were handed to the router as special nets with their shapes as
   special wires, their own wires set aside and attached again after the route. The router
   finished its iterations and then crashed while it wrote the access points back::

      Signal 11 received
       2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
       3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

   In a trial with one such net on the frozen partition the router ran through, but that net lost
   its wire, which is why the wires were set aside here. This attempt gave no layout, and it was taken back.

.. list-table:: Insertion range of the partition, earliest to latest register, ps (func and shift alike)
   :header-rows: 1

   * - run
     - SS
     - TT
     - FF
     - register skew at sign-off
   * - frozen (group-signoff-14)
     - 150.0 to 210.6
     - 110.1 to 155.9
     - 88.1 to 129.0
     - 26.0
   * - eco-signoff-7 (eighth closure run)
     - 150.4 to 213.3
     - 110.2 to 157.9
     - 88.0 to 129.7
     - 28.2
   * - attempt 1 (eco-signoff-8)
     - 150.4 to 211.5
     - 110.2 to 156.6
     - 88.0 to 128.7
     - 26.5
   * - attempt 2 (eco-signoff-9)
     - 150.2 to 211.2
     - 110.1 to 156.3
     - 87.9 to 128.2
     - 26.4
   * - attempt 3 (eco-layout-14)
     - no layout
     - 
     - 
     - 

Attempt 2 is kept. It moves the latest register at SS by 0.6 ps instead of 2.7 ps and the
earliest by 0.2 ps instead of 0.4 ps, and at FF it moves the latest register 0.8 ps earlier. The
range still moves, so ``eco-clock-range`` stays open with these figures. What is left comes from
wires that the ECO cannot avoid or does not control: new nets that cross the clock input net and
reach pins beside it, the pin load of the five gates on their leaf nets, and the router's rip-up
of kept clock nets.

The stage of attempt 2 (``make -f eco/layout.mk ECO_STAGE=1 NUM_THREADS=4 mask-eco``) took
40 minutes and reported::

    [INFO FLW-0611] 879 cells added, 53 removed, 0 frozen cells resized, 0 moved, 1318 nets rerouted.
    [INFO FLW-0618] 5122 keep-outs beside the kept clock wires, 7708.3 um long.
    [INFO FLW-0619] 5122 clock wire keep-outs removed.

Its sign-off checks clocks, slack, electrical and frozen pass (setup +23.9 ps, hold +5.5 ps,
clock slew 46.87 ps at TT, port skew 12.3 ps), and so do placement, routing, equiv, lvs, drc and
ir in a second partial run (eco-signoff-10, DRC on 36 of 143 windows). The clock report passes at
SS, TT and FF in both modes (skew 42.8, 33.6 and 31.1 ps).

Not run: the whole sign-off of the ECO configuration (function checks, power, mutants, record),
the assembly of the top with this ECO partition, its flat timing and the port budgets in the four
contexts. The ECO has not yet run on the partition whose outline is being derived again; the
keep-outs and the gate placement find their objects by query and do not depend on coordinates.
