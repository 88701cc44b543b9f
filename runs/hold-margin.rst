=====================
Partition hold margin
=====================

The partition's worst hold at FF in sign-off fell from +10.2 ps in release 1.0 (group-signoff-12,
sixth closure run) to +1.5 ps in release 1.1 (group-signoff-14, eighth closure run), while the flow
repairs hold to a margin of 15 ps. This record traces the eighth run's worst endpoints through its
stage databases, gives the cause and the fix, and the trials of the fix. The sixth run's databases
were not at hand, so the comparison with release 1.0 rests on its records alone.

Every reading below is at FF with the eighth run's databases (commit c39dd0a), copied into a build
folder of their own. "One corner" readings load the FF Liberty alone (sign-off's copies), then the
parasitics, the mode's SDC from ``constraints/`` and the parasitics again, as sign-off does. On
``final.odb`` with sign-off's ``FF.spef`` they give group-signoff-14's hold slacks to the
femtosecond. "Flow" readings are the stage scripts' own sessions, with both corners loaded and the
flow SDC. The reading sessions were short openroad scripts in the build folder and are not kept in
the repository.

Worst paths
===========

Sign-off's own report (``timing/func/FF/hold.rpt`` of group-signoff-14), the worst path in part::

                                -0.0250    0.0715 ^ input external delay
        1    0.5790    0.0059    0.0005    0.0720 ^ cfg_addr[0] (in)
        2    0.9516    0.0056    0.0100    0.0820 ^ input1026/Y (BUFx2_ASAP7_75t_L)
        1    0.6741    0.0086    0.0095    0.1454 v _50150_/Y (O2A1O1Ixp33_ASAP7_75t_R)
                                           0.1454   data arrival time
       21   17.8581    0.0118    0.0223    0.1147 ^ clkbuf_3_1_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
                       0.0428    0.0137    0.1284 ^ u_regs.cfg_rdata[4]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1364   clock uncertainty
                                 0.0076    0.1439   library hold time
                                           0.0015   slack (MET)

The input's budget counts from a register clocked at 96.5 ps, the mean arrival, and
``u_regs`` is clocked at 128.4 ps behind four of the tree builder's delay buffers. The worst 20
endpoints, func mode (shift mode gives the same 20 with the same slacks). Skew is the capture clock
less the launch clock (the reference register for a port) after the common path credit, and it counts
against hold where positive.

.. list-table:: Worst hold at FF, group-signoff-14, ps
   :header-rows: 1

   * - slack
     - kind
     - start
     - end
     - skew
     - data path cells
   * - 1.5
     - port input
     - ``cfg_addr[0]``
     - ``u_regs.cfg_rdata[4]/D``
     - +31.9
     - BUFx2, NOR3xp33, NAND2xp33, BUFx2, BUFx3, O2A1O1Ixp33
   * - 2.5
     - port input
     - ``cfg_addr[0]``
     - ``u_regs.cfg_rdata[6]/D``
     - +31.9
     - the same
   * - 5.4
     - scan link
     - lane 0 CORDIC stage 4 ``out_y[2]``
     - ``u_regs.scratch[9]/SI``
     - +20.0
     - wire only
   * - 8.5
     - scan link
     - lane 1 ``u_rdreg.word[57]``
     - ``u_write.beat[0]/SI``
     - +22.4
     - BUFx2
   * - 11.2
     - scan link
     - ``u_combiner.ps_data[62]``
     - lane 3 ``u_phasor_sum.sum_b[14]/SI``
     - +6.0
     - wire only
   * - 11.9
     - scan link
     - ``u_combiner.ps_data[8]``
     - lane 1 CORDIC stage 7 ``out_x[11]/SI``
     - +9.6
     - wire only
   * - 12.1
     - scan link
     - lane 0 CORDIC stage 2 ``out_first``
     - lane 3 CORDIC stage 3 ``out_valid/SI``
     - +23.0
     - BUFx2
   * - 12.4
     - scan link
     - lane 2 CORDIC stage 6 ``out_x[15]``
     - lane 2 CORDIC stage 5 ``out_y[13]/SI``
     - +12.4
     - wire only
   * - 12.6
     - scan link
     - lane 0 CORDIC stage 4 ``out_directions[4]``
     - lane 0 CORDIC stage 5 ``out_directions[4]/SI``
     - +14.6
     - BUFx2
   * - 12.8
     - lane logic
     - lane 2 CORDIC stage 4 ``out_directions[5]``
     - lane 2 CORDIC stage 5 ``out_directions[5]/D``
     - +13.8
     - INVx1
   * - 13.0
     - SRAM input
     - ``u_write`` lane 1 ``word[3]``
     - lane 1 ``u_macro/wd_in[3]``
     - +4.2
     - BUFx2, BUFx2, INVx1, BUFx2 (the macro asks 50 ps of hold)
   * - 13.0
     - lane logic
     - lane 1 ``u_phasor.fold_cos_negative``
     - lane 1 ``u_phasor.out_cos_negative/D``
     - +13.4
     - INVx1
   * - 13.1
     - scan link
     - lane 0 CORDIC stage 4 ``out_directions[2]``
     - lane 0 CORDIC stage 5 ``out_directions[3]/SI``
     - +14.5
     - BUFx2
   * - 13.1
     - scan link
     - ``u_combiner.ps_data[26]``
     - lane 1 ``u_phasor_sum.sum_b[1]/SI``
     - +6.1
     - wire only
   * - 13.2
     - scan link
     - lane 0 CORDIC stage 4 ``out_first``
     - lane 0 CORDIC stage 5 ``out_directions[0]/SI``
     - +14.1
     - BUFx2
   * - 13.3
     - scan link
     - ``u_write.beat_data[27]``
     - ``u_write.beat_data[0]/SI``
     - +4.1
     - wire only
   * - 13.4
     - port input
     - ``fp_start``
     - ``u_readseq.start_request/D``
     - +30.4
     - six BUFx2, AND2x2
   * - 13.4
     - scan link
     - ``u_combiner.ps_data[48]``
     - lane 3 ``u_phasor_sum.sum_a[9]/SI``
     - +3.5
     - wire only
   * - 13.4
     - scan link
     - lane 1 CORDIC stage 0 ``out_y[11]``
     - lane 3 ``u_serializer.out_first/SI``
     - +24.6
     - BUFx2
   * - 13.4
     - scan link
     - lane 2 CORDIC stage 0 ``out_x[9]``
     - lane 2 CORDIC stage 0 ``out_x[7]/SI``
     - +7.4
     - wire only

Fourteen of the 20 are scan links and three are port inputs. None of the 20 paths holds a delay
cell (HB*). 191 endpoints were under 15 ps in sign-off, 4 under 10 ps.

Stage by stage
==============

The global-route stage was run again from the eighth run's ``cts.odb`` with its own scripts at 3
threads, with readings added between its steps (hold-grt-1). It repeated the eighth run's figures
(setup +2.9 ps at SS, hold +15.0 ps at FF, 1,506 cells resized by power recovery, 15 hold
buffers). The routed stages were read on the eighth run's own databases: ``route.odb`` with the
routed repair's extraction (``eco_before.spef``), ``eco.odb`` (a copy of ``route.odb``, since the
routed repair changed nothing, ``FLW-0602``), and ``final.odb`` with the final stage's and with
sign-off's extraction.

.. list-table:: Hold at FF through the eighth closure run's stages, ps (flow reading / one corner)
   :header-rows: 1

   * - stage, parasitics
     - worst
     - ``cfg_rdata[4]``
     - ``scratch[9]``
     - ``beat[0]``
   * - tree (``cts.odb``), placement estimate
     - 14.9 / 14.9
     - 27.8 / 27.8
     - 16.4 / 16.4
     - 15.8 / 15.8
   * - global route, before repair
     - 13.9 / 13.7
     - 31.3 / 26.1
     - 15.4 / 15.0
     - 15.4 / 14.9
   * - after slew and setup repair (flow only)
     - 13.9
     - 16.4
     - 15.4
     - 15.4
   * - after power recovery
     - 13.9
     - 16.4
     - 15.4
     - 15.4
   * - after legalisation
     - 13.9 / 11.7
     - 16.4 / 11.7
     - 15.4 / 15.0
     - 15.4 / 14.9
   * - after hold repair (``grt.odb``)
     - 15.0 / 11.7
     - 16.4 / 11.7
     - 15.4 / 15.0
     - 15.4 / 14.9
   * - ``route.odb``, flow extraction
     - 5.4 / 1.5
     - 7.1 / 1.5
     - 5.4 / 5.4
     - 8.5 / 8.5
   * - ``eco.odb``, the same database
     - 5.4 / 1.5
     - 7.1 / 1.5
     - 5.4 / 5.4
     - 8.5 / 8.5
   * - ``final.odb``, flow extraction
     - 5.4 / 1.5
     - not read / 1.5
     - not read / 5.4
     - not read / 8.5
   * - ``final.odb``, sign-off extraction
     - 1.5
     - 1.5
     - 5.4
     - 8.5

What each step did to the 20 endpoints:

- Power recovery at global route (1,506 cells resized after setup repair) moved none of the 20,
  and no endpoint of the stage's worst 20 by more than 0.01 ps. The worst hold at FF was 13.88 ps
  before it and after it. It runs ahead of hold repair in the flow, so it cannot undo hold
  repair's work.
- The LVT delay cells. Hold repair at global route found 14 endpoints under the margin and put in
  15 cells, none on these paths, and none of the 20 paths at sign-off holds a delay cell.
- The clock branch balancing and sizing set the skew that these paths carry: the ``u_regs``
  registers are clocked 32 ps after the mean register at FF, and the scan links between gate
  branches up to 24.6 ps apart. The tree stage and global route saw that skew and held the paths
  at their margin (14.9 ps at the tree), and nothing on the clock changed after global route.
- Extraction. The flow's extraction and sign-off's give the same slack on all 20 endpoints, to
  0.1 ps.
- Global-route estimate against extraction. From ``grt.odb`` to ``route.odb`` the 20 endpoints
  lost 1.6 to 10.2 ps (one-corner readings). The clock came 10 to 16 ps earlier at both ends on the
  routed layout, which moved the skew by -0.8 to +4.3 ps, and the data paths came 0.7 to 7.0 ps
  faster: ``cfg_rdata[4]`` -10.2 ps (skew +3.5, data -7.0), ``scratch[9]`` -9.6 ps (+3.1, -6.5),
  ``beat[0]`` -6.4 ps (+2.0, -4.9).
- Port budgets read on bare wires. The global-route, routed repair and final stages read the flow
  SDC right after loading their database, before any parasitics, and ``at_mean_arrival`` then
  picks the register nearest the mean of both corners on a tree with no wires. At global route the
  port inputs read 4.7 ps better in the flow than in one corner (``cfg_rdata[4]`` 16.4 against
  11.7 ps), 3.2 ps of it from that choice and the rest from the two corners. On the routed layout
  they read 5.6 ps better (7.1 against 1.5 ps), the reference register ``u_regs.scratch[0]`` being
  clocked at 102.1 ps where sign-off's is at 96.5 ps. Read again on the extraction, the flow gives
  1.6 ps. The tree stage reads its constraints after its estimate, and its two readings agree.
- The routed repair, the one stage that sees extracted parasitics, repairs to a hold margin of 0.
  Its own reading was +5.4 ps, so it changed nothing, and the layout went to sign-off at +1.5 ps.

The margin was therefore taken between the global-route estimate and the routed layout, up to
10 ps, and for the port inputs also by budgets read before any parasitics, about 5 ps. Power
recovery, the LVT delay cells and the extraction took none of it. The routed repair's zero margin
let both through. Sign-off's +10.2 ps in release 1.0 is not traced here.

Fix
===

- ``flow/lib/run_grt.tcl``: the constraints are read again once the global routes are estimated,
  and the estimate is made again after them, so that the port budgets count from the register
  nearest the mean arrival on that estimate.
- ``flow/lib/run_eco.tcl``: the same after each extraction of the routed repair, with the SPEF read
  again after the constraints. ``flow/lib/run_final.tcl`` does the same for its report.
- ``flow/pcf_group/config.mk``: the routed repair repairs hold to ``ECO_HOLD_MARGIN := 18`` ps in
  place of 0, the flow's 15 ps and 3 ps for the routes that it redraws (it routes every net
  again). Slew and setup keep a zero margin there.

The power measures stay as they are: area mapping, power recovery at global route, the gate
branches, the LVT delay cells first, slew repair up to ``BUFx6f``. Hold repair at global route still
runs after power recovery.

Trials
======

Each trial ran the stage script on a copy of the eighth run's database at 3 threads. "Flow" is the
stage's own figure (both corners, the flow SDC, which leaves ``scan_en`` free), and "one corner" is the
reading described above, func mode.

.. list-table:: Trials, hold at FF and setup at SS in ps, logic power on the workload in mW
   :header-rows: 1

   * - run
     - what ran
     - hold, flow / one corner
     - setup, flow
     - hold cells
     - logic power
   * - hold-grt-1
     - global route as committed at c39dd0a, from ``cts.odb``
     - +15.0 / +11.7
     - +2.9
     - 15
     - 12.969
   * - hold-grt-2
     - global route with the constraints read again, from ``cts.odb``
     - +15.0 / +14.4
     - +3.1
     - 16
     - 12.969
   * - eighth run ``route.odb``
     - none (the routed repair changed nothing)
     - +5.4 / +1.5
     - +16.2
     - 
     - 12.281
   * - hold-eco-1
     - routed repair, constraints read again, hold margin 15 ps, on the eighth run's ``route.odb``
     - +13.8 / +13.7
     - +28.4
     - 126 buffers on 201 endpoints (187 cells added or resized)
     - 12.313
   * - hold-eco-2
     - the same with a hold margin of 18 ps
     - +12.0 / +16.1
     - +19.8
     - 1,239 endpoints, 1,161 cells added or resized (+1.4% cell area)
     - 12.512

At global route the power is read on the global-route estimate, after routing on the stage's own
extraction, both with ``scripts/stage_power.py`` (``make stage-power-group``) at TT. hold-grt-2
repaired 82 setup endpoints where hold-grt-1 repaired 265, since the port budgets at SS also count
from the new reference register. Its one-corner setup at SS on the estimate is +8.6 ps against
+10.3 ps.

hold-eco-1 left 29 endpoints under 15 ps in one corner, the worst ``cfg_rdata[4]`` at 13.7 ps: the
repair met 15.0 ps on its estimate, and routing every net again took up to 1.3 ps. hold-eco-2's
flow figure of +12.0 ps is a path from ``scan_en``, which the flow SDC leaves free and both
sign-off modes hold constant. Its worst endpoint in one corner is ``u_regs.cfg_rdata[10]`` from
``u_regs.scratch[10]`` at +16.1 ps, in func and shift mode alike, with none under 15 ps.

hold-eco-2 then went through the DRC repair stage (no marker list, ``FLW-0802``) and the final
stage, and ``signoff run signoff/pcf_group.toml --only slack,electrical,clocks,parasitics,power``
ran on it (hold-signoff-1, ``SIGNOFF PARTIAL``, all five checks pass):

.. list-table:: Sign-off, eighth run against the fix, ps and mW
   :header-rows: 1

   * - figure
     - group-signoff-14
     - hold-signoff-1
   * - hold at FF, func and shift
     - +1.5
     - +16.1
   * - hold at TT and SS
     - +14.8, +23.7
     - +23.4, +32.8
   * - setup at SS
     - +28.6
     - +24.7
   * - logic power (power less macros)
     - 12.329
     - 12.560
   * - clock power
     - 1.975
     - 1.976

The fix costs 0.231 mW of logic power (1.9%) in sign-off, the same as the stage figures give
(12.512 against 12.281 mW). It comes with the routed repair's 1,161 added or resized cells and the
new routes, and was not broken down further. Reading the constraints again changed no power at
global route. The
partition stays under release 1.1's 16.1 mW and release 1.2's 13.0 mW goals.

A second routed repair at 15 ps on hold-eco-1's ``eco.odb`` (hold-eco-3), tried as a way to the
margin without the extra 3 ps, found 37 endpoints under the margin and put in 27 buffers, then
stopped after 131 s in its incremental global route::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

It was not followed up, so a second pass after routing is not a tested alternative.

Not run
=======

- The whole chain with the fix: global route with the constraints read again (hold-grt-2), then
  detailed route and the routed repair on that. The routed repair was tried on the eighth run's
  ``route.odb`` only, so its cell count and power hold for that layout.
- The sixth closure run's databases were not read, so why release 1.0 came to +10.2 ps with the
  same zero routed margin is not traced.
- Sign-off's other checks (DRC, LVS, IR drop, antennas, equivalence and the rest) and the mask ECO
  on the new base, the top and the flat timing were not run on the fixed partition.
- hold-eco-2's session ended with exit status 1 after it had written ``eco.odb`` and its last
  report, with no error in its log and the same warnings as hold-eco-1, which ended with 0. The
  cause was not found and the trial was not repeated. Under make, such an exit would stop the
  stage and delete its database.
- The top shares ``run_grt.tcl``, ``run_eco.tcl`` and ``run_final.tcl``, so its port budgets are
  also read again on parasitics in the next build. The top was not run with them.
