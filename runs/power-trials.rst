======================================
Release 1.1, power trials of the flow
======================================

Each power fix of release 1.1 was judged at global route, with ``make stage-power-group STAGE=grt``
on the trial's ``grt.odb``: a Verilator run of the testbench's workload on the stage netlist, read by
OpenSTA at the typical corner with global-route parasitics. On release 1.0's own databases that
report gives 19.755 mW at global route and 18.928 mW on the routed database with its SPEF, against
sign-off's 18.976 mW. Global-route figures therefore read about 4% above sign-off. The trials ran at
4 threads beside each other from commit ca1c8e1 onwards, with the working tree's flow of the time.

Partition
=========

Every trial starts from the same RTL as release 1.0 unless it says otherwise. Slack is the flow's
own at SS (setup) and FF (hold), and spread is the range of register clock arrivals at SS.

.. list-table:: ``pcf_group`` at global route
   :header-rows: 1

   * - trial
     - change against the row above
     - logic power (mW)
     - setup (ps)
     - hold (ps)
     - spread (ps)
   * - release 1.0
     - 
     - 19.755
     - +2.1
     - +3.7
     - 36.2
   * - speed
     - gate buffers sized by count (``BUFx4f``, ``BUFx6f``), ``ICGx5`` gates
     - 18.789
     - +2.8
     - +13.8
     - 48.0
   * - area
     - logic mapped with abc's area script
     - 16.961
     - +5.4
     - +15.0
     - 48.3
   * - p2
     - delay cells in hold repair, slew buffers up to ``BUFx6f``, power recovery
     - 16.302
     - -3.3
     - +10.7
     - 43.6
   * - cts3
     - gate and buffer pairs balanced after the tree
     - 16.367
     - +1.8
     - +15.0
     - 28.2
   * - xp
     - fractional-drive cells in synthesis
     - 13.784
     - -16.6
     - +11.7
     - 25.8
   * - A
     - cts3 with the direction-bit CORDIC, LVT delay cells only
     - 16.237
     - +2.3
     - +15.0
     - 38.1
   * - B
     - A with fractional-drive cells in synthesis
     - 13.681
     - +3.4
     - +15.0
     - 33.1
   * - C
     - B, built from an empty folder at commit 516bba0
     - 13.499
     - +3.3
     - +15.0
     - 24.7
   * - D
     - C with SLVT left out of synthesis
     - 12.973
     - +2.8
     - +15.0
     - 31.3

Trial C is trial B's flow and RTL as committed (commit 516bba0), built at 8 threads from an empty
folder. At global route it gave 13.499 mW, setup +3.3 ps, hold +15.0 ps and a spread of 24.7 ps.
Routed with the pin cut keep-outs (0 router violations) and extracted by the routed repair stage,
its database gave, before that stage's edits:

::

    eco_unrepaired slow  wns    27.5 (31.4) tns       0.0 hold    28.6 latency 155.36 to 208.58 skew 53.22 mean 181.2
    eco_unrepaired fast  wns    89.2 (89.2) tns       0.0 hold     6.9 latency 91.87 to 127.89 skew 36.01 mean 107.1
    SUMMARY pcf_group route.odb: logic power 12.777 mW, total 24.755 mW, 266 s (222 s to build)

The power report there reads the stage's extracted SPEF, as it did for release 1.0's final database
(18.928 mW against sign-off's 18.976 mW).

.. list-table:: ``pcf_group`` logic power by unit, release 1.0 (sign-off) and trial C (routed, extracted), mW
   :header-rows: 1

   * - unit
     - release 1.0
     - trial C
   * - ``u_cordic`` (four lanes)
     - 10.435
     - 6.713
   * - ``u_phasor``
     - 2.102
     - 1.142
   * - ``u_write``
     - 1.853
     - 1.696
   * - ``u_iq_sum`` and ``u_phasor_sum``
     - 2.266
     - 1.324
   * - ``u_serializer``
     - 0.977
     - 0.787
   * - ``u_combiner``
     - 0.503
     - 0.388
   * - ``u_rdreg``
     - 0.446
     - 0.350
   * - ``u_readseq``, ``u_regs``, SRAM clock and lane flags
     - 0.392
     - 0.376
   * - total
     - 18.976
     - 12.777

By kind, trial C has 5.458 mW of flops (3,198), 1.918 mW of clock network (165 gate buffers, 76
gates, 19 leaf and 13 trunk buffers), 4.342 mW of logic, 0.724 mW of hold cells (0.551 mW of it on
the sample inputs of ``u_write``) and 0.221 mW of slew buffers.

Trial C went on through the routed repair (10 cells resized or added, every net routed again with
the keep-outs, 0 router violations), fill and GDS. ``signoff run`` on a configuration of its own
pointed at its files, ``--only power,slack,clocks,electrical,goals,drc``, gave::

    PASS  electrical   13 of 13 items passed, 145 s
    PASS  slack        36 of 36 items passed, 145 s
    PASS  clocks       10 of 10 items passed, 312 s
    PASS  power        3 of 3 items passed, 373 s
    PASS  drc          3 of 3 items passed, 534 s
    ERROR goals        1 of 2 items passed, 0 s
    figures: power_mw=34.829 period_ns=0.943 setup_slack_ns=0.030476 hold_slack_ns=0.008711 logic_power_mw=12.816

The goal item ``logic_power_mw`` passed at 12.816 mW against 16.1 mW. The other goal, the die area,
had no figure because ``--only`` left out the placement check that measures it. Setup was +30.5 ps
and hold +8.7 ps.

The project's Vt share check failed on trial C's final database: 37.8% of its cells were SLVT,
against the specification's 28%. Given all three flavours, abc had mapped 47% of the cells to SLVT,
and repair and recovery cannot swap the fractional-drive cells, which they may not use. Trial D is
trial C with SLVT left out of synthesis, so that repair swaps to it only where a path needs it. At
global route it gave setup +2.8 ps, hold +15.0 ps, a register spread of 31.3 ps and 0.3% SLVT (108
cells); its power is in the table above. Routed with the keep-outs (0 router violations) and
extracted by the routed repair stage, it gave, before that stage's edits::

    eco_unrepaired slow  wns    23.9 (23.9) tns       0.0 hold    24.0 latency 149.56 to 208.46 skew 58.90 mean 179.1
    eco_unrepaired fast  wns    75.4 (75.4) tns       0.0 hold     4.4 latency 87.85 to 128.85 skew 41.00 mean 106.2
    SUMMARY pcf_group route.odb: logic power 12.284 mW, total 24.262 mW, 291 s (238 s to build)

The committed flow is trial D's. Its routed repair, fill and sign-off did not run in this record.

The top's trial, on release 1.0's routed partition views, gave 4.648 mW at global route against
8.057 mW for release 1.0's own top (setup -12.2 ps against -12.4 ps, the top's register spread 78.1 ps
against 132.0 ps).

Causes and fixes
================

- The gate buffers. A ``BUFx12f`` behind every clock gate served 12 to 23 registers, about a tenth of
  its rated load, at 4 fJ a cycle, and the gates driving several of them were ``ICGx6p67DC`` cells with
  a 6.2 fF clock input. Sized by count alone, the groups spread over 48 ps at global route, because
  small cells are sensitive to their wire. The tree stage now tries pairs of gate and buffer cells on
  every gate once the tree stands and keeps, for each gate, the cheapest pair near a common target
  (cts3 onwards). Clock power at global route fell from 3.43 to 2.31 mW.
- Synthesis. abc's speed script mapped every cone for delay. The area script, with abc's delay target
  at the period, gave 13% less cell area and 1.8 mW less at global route, and setup repair closed the
  same paths. The outline stays as frozen at RTL freeze, so the partition now starts at 51% (46% with
  the fractional-drive cells and without SLVT in synthesis, in the floorplan check of CI at a9ba48a).
- Fractional-drive cells. The platform keeps them out of every step to ease congestion. Freed for
  synthesis alone, they took the combinational power from 8.29 to 5.85 mW (A to B), and the global
  route used 30% of M2 with no overflow against 164,439 um of wire in release 1.0's 131,126.
- Hold cells. Most hold buffers sat on scan links, sample inputs and SRAM inputs, which toggle in
  functional mode. The kit's delay cells give about three times the delay of a ``BUFx2`` for the same
  energy. Trial xp showed the hazard of the RVT ones: three RVT ``HB4xp67`` on a sample input took
  353 ps at SS and left the path 16.6 ps short. Only the LVT delay cells are freed, and hold repair
  keeps the setup margin.
- Slew buffers. Repair put a ``BUFx16f`` on most register outputs with 15 to 35 loads. With the
  larger buffers kept out of slew repair, ``BUFx6f`` and smaller cells meet the limit.
- Power recovery at global route resized about 2,200 cells for 0.17 mW on trial area's database. In
  p2 setup ended at -3.3 ps after legalisation and hold under its margin. With hold repair held to the
  setup margin (A and B), both closed at global route with the recovery in place.
- The top's delay chains. The 896 ``BUFx12f`` delay buffers that hold the top's registers level with
  the partitions took 3.7 mW. Each drives only the next buffer or one pin, and ``BUFx2`` cells now do
  the same delay for a fifth of the energy.

Examined and left as they are
==============================

- Registers that load more often than their data change. Every register group of both levels is
  already behind a clock gate on its valid: on the workload the read-data gates open on 46.6% of the
  edges (one read in two cycles), the write-word gates on alternate beats, and the top's stage gates
  once for each focal point (11.8%). The lanes' gates open on 92.8%, because the lanes carry a
  sample in nearly every cycle of the workload.
- The top's register tree. The delay that holds the top's registers level with the partitions is
  needed wherever it sits. Built of ``BUFx2`` cells, the existing balance and routed trim keep their
  structure and their checks, and the delay costs a fifth of the energy.
- The top's adder tree. Its ripple-carry path is the top's worst (+8.9 ps at SS in release 1.0), and
  a faster adder would buy slack for downsizing. The top meets its goal without downsizing, so the
  adder is unchanged.

Not checked here
================

The global-route figures are estimates. The routed figures and sign-off's own power and timing
come from the trials' routed databases and the release run.
