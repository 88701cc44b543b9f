====
Runs
====

One row per run that decided something. Slack is at SS for setup and at FF for hold, in ps, from
the flow's own reports (placement parasitics or global-route estimates, not sign-off extraction).
Area is the placed cell and macro area. Records of the runs are beside this table. ``releases.rst``
gives each release with its commit and the runs behind its figures.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um²)
     - record
   * - group placement 1
     - before 76f1efb
     - placement
     - -390
     - -509,222
     - -32.8
     - 
     - 
     - 6,681
     - ``group-placement.rst``
   * - group placement 2
     - 76f1efb
     - placement
     - -0.4
     - -0.4
     - -32.0
     - 
     - 
     - 6,939
     - ``group-placement.rst``
   * - group placement 3
     - before edbf374
     - placement
     - -8.0
     - -98.9
     - 
     - 
     - 
     - 
     - ``group-placement.rst``
   * - group placement 4
     - edbf374
     - placement
     - -0.5
     - -0.5
     - -40.4
     - 
     - 
     - 
     - ``group-placement.rst``
   * - group-route-1
     - 3a09af8
     - detailed route, final database and GDS
     - +4.8
     - 0
     - +4.2
     - 0
     - 0 router markers
     - 7,291
     - ``group-route.rst``
   * - top placement 1
     - before 3a09af8
     - placement
     - -2.1
     - -2.1
     - 
     - 
     - 
     - 
     - ``top-placement.rst``
   * - top placement 2
     - before 3a09af8
     - placement
     - -16.7
     - -19.3
     - 
     - 
     - 
     - 56,393
     - ``top-placement.rst``
   * - top placement 3
     - 3a09af8
     - placement
     - +1.3
     - 0
     - -10.6
     - 
     - 
     - 56,397
     - ``top-placement.rst``
   * - group-signoff-1
     - 3a09af8
     - full sign-off run of the routed partition
     - +4.8
     - 0
     - +7.5
     - 0
     - drc pass
     - 7,228 (cells and SRAMs)
     - ``group-signoff.rst``
   * - top-clock-1
     - 1d8da6e
     - clock tree, global route
     - -79.3
     - -359.7
     - +9.3
     - 0
     - 
     - 
     - ``top-clock.rst``
   * - group-route-2
     - 78a2cef
     - detailed route, final database and GDS
     - +13.6
     - 0
     - +4.0
     - 0
     - 0 router markers
     - 7,272
     - ``group-route.rst``
   * - group-signoff-2
     - 78a2cef
     - full sign-off run: fails only on two stale pending rows
     - +13.3
     - 0
     - +9.9
     - 0
     - drc pass
     - 7,272 (cells and SRAMs)
     - ``group-signoff.rst``
   * - group-signoff-3
     - 78a2cef
     - full sign-off run: SIGNOFF PASS
     - +13.3
     - 0
     - +9.9
     - 0
     - drc pass
     - 7,272 (cells and SRAMs)
     - ``group-signoff.rst``
   * - top-clock-2
     - 3a1943a
     - clock tree, global route
     - 0.0
     - 0
     - +10.0
     - 0
     - 
     - 
     - ``top-clock.rst``
   * - top-route-1
     - 3a1943a
     - detailed route, stopped at 30 markers
     - 
     - 
     - 
     - 0
     - 30 router markers (M5 RECTONLY)
     - 
     - ``top-route.rst``
   * - top-route-2
     - 73b7f1f
     - detailed route, final database and GDS
     - +11.2
     - 0
     - -13.7
     - 0
     - 0 router markers
     - 55,806
     - ``top-route.rst``
   * - top-signoff-1
     - 73b7f1f
     - full sign-off run of the routed top, and the checks of the assembled design
     - +11.2
     - 0
     - -24.1 (SS)
     - 0
     - drc pass, 4 shorts
     - 55,806
     - ``top-signoff.rst``
   * - group-signoff-4
     - 78a2cef layout, budgets of this commit
     - full sign-off run: SIGNOFF PASS with cfg_rdata at 500 ps
     - +13.3
     - 0
     - +9.9
     - 0
     - drc pass
     - 7,272 (cells and SRAMs)
     - ``group-signoff.rst``
   * - group-route-3
     - 3349381 (flow of 8571db9)
     - detailed route, routed repair, final database, views and GDS
     - +18.3
     - 0
     - +3.9
     - 0
     - 0 router markers
     - 4,365 (cells)
     - ``group-route.rst``
   * - group-signoff-5
     - 8571db9 layout before the fix
     - full sign-off run: routing, drc and ir failed (router patches lost)
     - +18.3
     - 0
     - +8.8
     - 0
     - 10,259 drc findings
     - 4,365 (cells)
     - ``group-signoff.rst``
   * - group-signoff-6
     - 20ac111
     - full sign-off run: 27 passed, ir failed (VSS 0.536%)
     - +18.3
     - 0
     - +8.8
     - 0
     - drc pass
     - 4,365 (cells)
     - ``group-signoff.rst``
   * - top-route-3
     - 20ac111
     - detailed route and routed repair (full re-route after 6 cells)
     - +3.9
     - 0
     - -5.6
     - 0
     - 0 router markers
     - 
     - ``top-route.rst``
   * - top-signoff-2
     - 20ac111
     - trial sign-off before the routed repair, and the checks of the assembled design
     - +3.9
     - 0
     - -2.6 (FF)
     - 0
     - routing pass
     - 
     - ``top-signoff.rst``
   * - top-signoff-3
     - ee89256 layout of top-route-3 after repair
     - full sign-off run, stopped during drc: hold -2.1 ps at 1 endpoint, the rest passed so far
     - +4.7 (flow)
     - 0
     - -2.1 (FF)
     - 0
     - routing pass
     - 
     - ``top-signoff.rst``
   * - group-route-4
     - 3a23a36, DRC repair at 47bfaae
     - closure run's partition to GDS, DRC repair of two nets
     - +20.4
     - 0
     - +1.1
     - 0
     - 0 router markers
     - 
     - ``closure-run.rst``
   * - group-signoff-7
     - 3a23a36
     - full sign-off run: 25 passed, ir failed on a stale pending row (0.238% met), drc 1 marker
     - +16.7
     - 0
     - +10.2
     - 0
     - V1.S.2 x1
     - 4,367 (cells)
     - ``group-signoff.rst``
   * - group-signoff-8
     - 47bfaae
     - full sign-off run: 26 passed, drc 1 marker (V1.S.2 at the same place after the repair)
     - +16.6
     - 0
     - +10.2
     - 0
     - V1.S.2 x1
     - 4,367 (cells)
     - ``group-signoff.rst``
   * - eco-layout-3
     - db4fe66 (stage), base group-route-3
     - mask ECO on the routed partition, sign-off: 28 passed, ir (base) and record failed
     - +13.1
     - 0
     - +8.5
     - 0
     - drc pass
     - 4,432 (cells)
     - ``eco-layout.rst``
   * - top-route-4
     - 47bfaae
     - closure run's top to GDS: routed repair of 49 cells, every net routed again
     - +4.9
     - 0
     - +3.9
     - 0
     - 0 router markers
     - 
     - ``closure-run.rst``
   * - top-signoff-4
     - 47bfaae
     - full sign-off run: 26 passed; slack failed only on a stale pending row, levels on the partition's drc
     - +4.9
     - 0
     - +2.3
     - 0
     - drc pass
     - 3,944 (cells)
     - ``top-signoff.rst``
   * - drc trial 3
     - 7f1db7f
     - DRC repair with a V1 keep-out on group-route-4's partition, ``signoff --only drc``: pass
     - 
     - 
     - 
     - 
     - 0 judged markers
     - 
     - ``group-signoff.rst``
   * - top trial 5
     - 96bb883 (trim without the slack limit)
     - routed clock trim on top-route-4: flat skew 96.6 ps at SS (OpenROAD extraction)
     - -1.8
     - -1.8
     - +2.4
     - 0
     - 0 router markers
     - 
     - ``top-clock.rst``
   * - eco-layout-5
     - 3c86d0f (stage), base group-route-4
     - mask ECO with frozen drivers held, sign-off: 27 passed; drc (base marker), ir (stale row), record failed
     - +6.2
     - 0
     - +10.2
     - 0
     - V1.S.2 x1 (base)
     - 4,439 (cells)
     - ``eco-layout.rst``
   * - group-route-5
     - 1220ad2
     - second closure run's partition to GDS, DRC repair with a keep-out
     - +20.1
     - 0
     - +1.1
     - 0
     - 0 router markers
     - 
     - ``closure-run-2.rst``
   * - group-signoff-9
     - 1220ad2, pending list at 06f2edb
     - full sign-off run: SIGNOFF PASS, 27 passed
     - +16.6
     - 0
     - +10.2
     - 0
     - drc pass
     - 4,367 (cells)
     - ``group-signoff.rst``
   * - eco-layout-6, eco-signoff-2
     - 3c86d0f, base group-route-5
     - mask ECO on the frozen base, sign-off: SIGNOFF PASS, 29 passed
     - +6.7
     - 0
     - +10.2
     - 0
     - drc pass
     - 4,439 (cells)
     - ``eco-layout.rst``
   * - top-route-5
     - 1220ad2
     - second closure run's top to GDS with the routed clock trim (3 gates lifted, 215 chains trimmed); its sign-off (top-signoff-5) had failed electrical on 8 slew pins at the session's end
     - +1.1
     - 0
     - +3.4
     - 0
     - 0 router markers
     - 
     - ``closure-run-2.rst``
   * - top trial 6
     - 9d6c4f5 flow, base top-route-5
     - routed repair with a 20% slew margin, on a copy of top-route-5's ``route.odb``
     - -0.7
     - -0.7
     - -2.8
     - 0
     - no slew pin over the limit in the flow's report
     - 
     - ``top-budget.rst``
   * - top trial 7
     - 547b0ce flow (gates swapped in the stage), base top-route-5
     - routed repair with the budget views for setup and ICGx5 gates, 4 threads; ``ps_valid`` budget +2.1 ps in the flat check
     - -18.8 (budget view)
     - -24.6
     - -2.4
     - 0
     - 4 ``cfg_rdata`` slew pins in flat timing
     - 
     - ``top-budget.rst``
   * - group-signoff-10
     - 9d6c4f5
     - third closure run's partition, same databases as the second: SIGNOFF PASS, 27 passed
     - +16.6
     - 0
     - +10.2
     - 0
     - drc pass
     - 4,367 (cells)
     - ``closure-run-3.rst``
   * - eco-layout-7, eco-signoff-3
     - 9d6c4f5, base group-route-6
     - mask ECO in ``make signoff``: SIGNOFF PASS, 28 passed
     - +6.7
     - 0
     - +10.2
     - 0
     - drc pass
     - 4,439 (cells)
     - ``closure-run-3.rst``
   * - top-route-6, top-signoff-6, top-eco-signoff-1
     - 9d6c4f5
     - third closure run's top to GDS and both top sign-offs: SIGNOFF FAIL on slack (and, with the ECO partition, on the GDS named)
     - -0.7
     - -0.7
     - -2.8
     - 0
     - 0 router markers, drc pass
     - 3,883 (cells)
     - ``closure-run-3.rst``
   * - top trial 8
     - 575028d, base group-route-6 views
     - top alone with budget views and ICGx5 gates, through global route (routing stopped at the session's end)
     - -12.5
     - -12.6
     - +9.6
     - 
     - 
     - 
     - ``top-budget.rst``
   * - group-signoff-11
     - 1e1e545
     - fourth closure run's partition, same databases as the third: SIGNOFF PASS, 27 passed
     - +16.6
     - 0
     - +10.2
     - 0
     - drc pass
     - 4,367 (cells)
     - ``closure-run-4.rst``
   * - eco-layout-8, eco-signoff-4
     - 1e1e545, base group-route-7
     - mask ECO in ``make signoff``: SIGNOFF PASS, 28 passed
     - +6.7
     - 0
     - +10.2
     - 0
     - drc pass
     - 4,439 (cells)
     - ``closure-run-4.rst``
   * - top-route-7, top-signoff-7, top-eco-signoff-2
     - 1e1e545
     - fourth closure run's top to GDS and both top sign-offs: SIGNOFF PASS; project checks fail on skew 107.7 ps at SS and, for want of an ICGx5 model, on the gate-level runs
     - +6.8 (sign-off)
     - 0
     - +2.1
     - 0
     - 0 router markers, drc pass
     - 3,865 (cells)
     - ``closure-run-4.rst``
   * - clock-trim-1
     - 57d7ed1 without its second repair pass
     - the top's routed repair stage on top-route-7's ``route.odb`` with the new clock trim: flat skew 88.8 ps at SS; flat hold -6.9 ps at FF under lifted nets
     - -9.9
     - -9.9
     - -9.7
     - 0
     - 0 router markers
     - not read
     - ``top-clock-trim.rst``
   * - clock-trim-2
     - 57d7ed1
     - the second repair pass on clock-trim-1's database, to GDS: flat skew 89.5 ps at SS; flat setup +9.6 ps at SS, hold +7.1 ps at FF; the top's sign-off layout checks pass (run with --only, so goals fails for want of the bench)
     - -9.3
     - -9.3
     - +7.1
     - 0
     - 0 router markers
     - not read
     - ``top-clock-trim.rst``
   * - fifth closure run
     - 57d7ed1
     - ``make signoff`` stopped by the end of its session in the top's routed repair stage, after group-signoff-12's verdict (SIGNOFF PASS, 27 passed); no top result
     - 
     - 
     - 
     - 
     - 
     - 
     - ``closure-run-6.rst``
   * - release-preview-1
     - 1e1e545
     - ``signoff run --release`` of ``pcf_group`` and ``pcf_group_eco`` on the fourth closure run's databases (the same as the sixth run's): SIGNOFF PASS, 28 and 29 passed; at a release, mutants 90% and 80% in the partition and 90% and 75% in the ECO partition, the survivors all in clock gate terms and valid reset values
     - +16.6
     - 0
     - +10.2
     - 0
     - drc pass
     - 4,367 (cells)
     - ``closure-run-6.rst``
   * - group-signoff-12, eco-layout-9, eco-signoff-5
     - d588768
     - sixth closure run's partition and mask ECO, same databases as the fourth run: SIGNOFF PASS, 27 and 28 passed
     - +16.6, +6.7
     - 0
     - +10.2
     - 0
     - drc pass
     - 4,367 and 4,439 (cells)
     - ``closure-run-6.rst``
   * - top-route-8, top-signoff-8, top-eco-signoff-3
     - d588768
     - sixth closure run's top to GDS with the routed clock trim and second repair pass, both top sign-offs: SIGNOFF PASS, 28 passed; every project check passes on both assemblies (flat skew 89.1 ps at SS)
     - +8.9 (sign-off)
     - 0
     - +8.0
     - 0
     - 0 router markers, drc pass
     - 3,936 (cells)
     - ``closure-run-6.rst``
   * - power trial C (partition)
     - 516bba0
     - global route of release 1.1's partition flow and RTL (area mapping with fractional-drive cells, balanced gate branches, LVT delay cells for hold, direction-bit CORDIC): 13.50 mW of logic power in the flow's own report (19.76 mW for release 1.0 on the same report), register spread 24.7 ps at SS
     - +3.3
     - 0
     - +15.0
     - 0
     - 
     - 
     - ``power-trials.rst``
   * - power trial of the top
     - 516bba0
     - the top with ``BUFx2`` delay chains on release 1.0's routed partition views, through detailed route: 4.65 mW of the top's logic power at global route (8.06 mW for release 1.0 on the same report)
     - -12.2 (global route)
     - -17.8
     - -7.1
     - 0
     - 0 router markers
     - 
     - ``power-trials.rst``
   * - pin cut keep-outs (trial p2 routed)
     - 516bba0
     - release 1.1's partition at global route (trial p2) routed with V1 keep-outs at every pin cut, through GDS: ``signoff run --only drc`` passes on its 36 windows, no router cut within 23 nm of a pin cut over the whole die
     - 
     - 
     - 
     - 0
     - drc pass
     - 
     - ``drc-prevention.rst``
   * - power trial D (partition)
     - a9ba48a
     - trial C with SLVT left out of synthesis, the committed flow, through detailed route: 12.28 mW of logic power on the extracted route in the stage power report, 0.3% SLVT; sign-off not run
     - +23.9 (extracted)
     - 0
     - +4.4
     - 0
     - 0 router markers
     - 
     - ``power-trials.rst``
   * - power trial C, sign-off (partition)
     - 516bba0
     - trial C to GDS, ``signoff run --only power,slack,clocks,electrical,goals,drc``: logic power 12.816 mW against the 16.1 mW goal; the project's Vt share check failed (37.8% SLVT)
     - +30.5 (sign-off)
     - 0
     - +8.7
     - 0
     - drc pass
     - 
     - ``power-trials.rst``
   * - group-signoff-13, eco-layout-10, eco-signoff-6
     - 70f4233
     - seventh closure run's partition and mask ECO: SIGNOFF FAIL, 25 and 24 passed; logic power 12.332 and 12.457 mW against 16.1 mW; clock slew 60.056 ps at TT behind a ``BUFx2`` gate buffer (limit 60); the ECO missed setup (-58.7 ps) on the area-mapped base and left a 554 ps slew
     - +23.9, -58.7 (sign-off)
     - 0, -713.8
     - +6.3, +8.4
     - 0
     - drc pass
     - 
     - ``closure-run-7.rst``
   * - ECO trial on trial D (eco2)
     - c4c2599
     - the mask ECO with setup repair, load buffers at the frozen driver, on the seventh run's partition database: ``signoff run --only slack,electrical`` passes, setup +23.7 ps (the frozen partition's own path), hold +8.2 ps
     - +23.7 (sign-off)
     - 
     - +8.2
     - 
     - 
     - 
     - ``closure-run-7.rst``
   * - trial E (partition)
     - c4c2599
     - the seventh run's placed partition with the gate branch slew limit, through GDS at 4 threads: ``signoff run --only clocks,slack,electrical,power,goals`` passes all but goals, which lacks the die area under ``--only``; clock slew 46.75 ps at TT, logic power 12.328 mW
     - +28.6 (sign-off)
     - 0
     - +1.5
     - 0
     - 
     - 
     - ``closure-run-7.rst``
   * - top-route-9, top-signoff-9, top-eco-signoff-4
     - 70f4233
     - seventh closure run's top on its partition views: SIGNOFF FAIL, 25 passed each; the top's logic power 4.610 mW against 6.7 mW (die 152.96 mW); clocks fail on port skew (65.9 ps at SS, limit 47.2) after the routed trim took out a gate buffer, and on 71.6 ps of clock slew at TT at the far end of a leaf
     - +7.6 (sign-off)
     - 0
     - +2.7
     - 0
     - drc pass
     - 
     - ``closure-run-7.rst``
   * - trial F (top routed trim)
     - c39dd0a
     - the routed repair stage of the top with the trim that counts its own moves, on the seventh run's ``route.odb`` at 4 threads: no gate buffer taken out (27 kept), 2 gates and 195 leaf nets lifted, 20 chains trimmed; registers planned at 412.2 to 471.1 ps at SS where the seventh run's trim planned 397.2 to 471.1 ps and got 338.8 to 507.6 ps
     - -5.5
     - -5.5
     - +4.1
     - 
     - 
     - 
     - ``top-clock-trim.rst``
   * - trial G (top tree stage)
     - c39dd0a
     - the top's tree stage with the leaf buffers moved to their registers' centroid, on the seventh run's placed top, through global route at 4 threads: 16 buffers moved; worst register clock slew at SS on the placement estimate 45.8 ps against 67.3 ps on the seventh run's ``grt.odb`` by the same script, ``u_linebuf.capture_bank`` 31.8 ps against 67.3 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top-clock-trim.rst``
   * - group-signoff-14, eco-layout-11, eco-signoff-7
     - c39dd0a
     - eighth closure run's partition and mask ECO: SIGNOFF PASS, 27 and 28 passed; logic power 12.329 and 12.451 mW against 16.1 mW; clock slew 46.75 and 46.85 ps at TT; the ECO added 876 cells and removed 53
     - +28.6, +23.9 (sign-off)
     - 0, 0
     - +1.5, +5.2
     - 0
     - drc pass
     - 3,296 and 3,365 (cells)
     - ``closure-run-8.rst``
   * - top-route-10, top-signoff-10, top-eco-signoff-5
     - c39dd0a
     - eighth closure run's top on its partition views: SIGNOFF PASS, 28 passed each; the top's logic power 4.447 mW against 6.7 mW (die 152.79 and 153.29 mW); clock slew 34.79 ps at TT, port skew 40.2 ps; flat skew 84.9 ps at SS; checks 45 of 45 and 39 of 39
     - +11.7 (sign-off)
     - 0
     - +7.4
     - 0
     - drc pass
     - 3,669 (cells)
     - ``closure-run-8.rst``
   * - release-1.1
     - c39dd0a
     - ``signoff run --release`` on the eighth closure run's build, all four configurations: SIGNOFF PASS, 28, 29, 29 and 29 passed; at a release, mutants 90% and 80% (partition), 90% and 75% (ECO partition), 93.3% and 90% (top), 90% and 90% (patched top)
     - +28.6, +11.7 (sign-off)
     - 0
     - +1.5, +7.4
     - 0
     - drc pass
     - 
     - ``closure-run-8.rst``, ``releases.rst``
   * - clock-slew-1 (tree stage)
     - after 220b343
     - the tree stage of both levels with the slew repair and the 80 ps SDC limit, on the eighth run's placed databases at 2 threads, up to the stage's repair: top 42 buffers on 22 nets, no pin below the taps over 80 ps on the estimate at SS (worst 70.0 ps, 129.1 ps on the eighth run's ``cts.odb``); registers 18 ps later (mean 472.8 ps), partition pins at 306.3 to 308.4 ps; partition unchanged above its gates, gate branches at most 67.4 ps
     - -90.9 (top, before repair)
     - -2,792.1
     - -105.2
     - 
     - 
     - 
     - ``clock-slew.rst``
   * - trial H, partition
     - c183549
     - routed, final and GDS at 8 threads on release 1.1's netlist in the derived outline (114.48 x 93.96 um, 54.0% at the start); own sign-off run: 26 passed, routing failed on one M1 spacing marker at a router patch beside an ``A2O1A1Ixp33`` (35.52, 20.47 um), goals and record failed on release 1.1's rows, logic power 12.285 mW, setup +29.1 ps, hold +7.2 ps
     - 29.1
     - 0
     - 5.9
     - 0
     - 1 (sign-off routing)
     - 6,158
     - ``outline-1.2.rst``
   * - eco-layout-12, eco-signoff-8
     - before 8e21576
     - the mask ECO on a copy of the eighth closure run's partition with one track kept out beside each kept clock wire and the new gates beside their taps, at 4 threads; ``signoff run --only clocks,slack,electrical,frozen`` passes; insertion range at SS 150.4 to 211.5 ps against the frozen 150.0 to 210.6 ps
     - +23.3 (sign-off)
     - 
     - +5.7
     - 
     - 
     - 
     - ``eco-clock-range.rst``
   * - eco-layout-13, eco-signoff-9, eco-signoff-10
     - 8e21576
     - the same with two tracks kept out, the first at a root net's own spacing: clocks, slack, electrical, frozen, placement, routing, equiv, lvs, drc and ir pass under ``--only``; insertion range at SS 150.2 to 211.2 ps, at FF 87.9 to 128.2 ps against 88.1 to 129.0 ps
     - +23.9 (sign-off)
     - 
     - +5.5
     - 
     - drc pass
     - 
     - ``eco-clock-range.rst``
   * - eco-layout-14
     - after 8e21576, taken back
     - the same with the kept clock nets held as special nets while the ECO routes: the router crashed in its database write (``dbITerm::setAccessPoint``), no layout; taken back
     - 
     - 
     - 
     - 
     - 
     - 
     - ``eco-clock-range.rst``
   * - hold-grt-1, hold-grt-2
     - 267be80
     - global route of the eighth closure run's partition from its ``cts.odb`` at 3 threads, as committed at c39dd0a and with the constraints read again on the estimate; hold at FF in one corner +11.7 and +14.4 ps, logic power 12.969 mW both
     - +2.9, +3.1
     - 0, 0
     - +15.0, +15.0
     - 
     - 
     - 
     - ``hold-margin.rst``
   * - hold-eco-1, hold-eco-2, hold-signoff-1
     - 267be80
     - routed repair of the eighth run's ``route.odb`` with the constraints read again and hold margins of 15 and 18 ps (126 buffers; 1,161 cells added or resized); hold at FF in one corner +13.7 and +16.1 ps; hold-eco-2 through final and ``signoff run --only slack,electrical,clocks,parasitics,power``: SIGNOFF PARTIAL, 5 passed, hold +16.1 ps at FF, logic power 12.560 mW (12.329 mW in group-signoff-14)
     - +28.4, +19.8; +24.7 (sign-off)
     - 0, 0
     - +13.8, +12.0; +16.1 (sign-off)
     - 
     - 0 router markers
     - 
     - ``hold-margin.rst``
   * - trial H, top
     - c183549
     - the top on trial H's routed partition views, to GDS at 7 threads; ``signoff run --only`` slack, clocks, electrical, placement and power pass: setup +6.4 ps, hold +5.3 ps, the top's logic power 4.409 mW; die 78,540 um²; 1,011 delay buffers
     - -2.4
     - -2.4
     - -0.7
     - 0
     - 
     - 48,243
     - ``outline-1.2.rst``
   * - trial I, partition
     - 84cd0d8
     - trial H's netlist with the clock-path transition limit, the trees built to it and the constraints read again once parasitics are in, routed repair at a 15 ps hold margin, to GDS at 6 threads; ``signoff run --only slack,clocks,electrical,power`` passes: setup +19.3 ps, hold +13.6 ps at FF, logic power 12.307 mW
     - -102.4 (``scan_en`` paths); +19.3 functional
     - -54,650.8
     - +13.6
     - 0
     - 
     - 
     - ``outline-1.2.rst``
   * - ninth closure run
     - 70ec16e
     - ``make signoff NUM_THREADS=10`` from a fresh clone; the partition's sign-off run passed 26 checks and failed ``routing`` on one M1 spacing marker; the mask ECO stopped at its first line (``SCRIPTS_DIR``); stopped by the session's end in the top's routed repair
     - +22.7 (sign-off)
     - 
     - +16.6 (sign-off)
     - 0
     - 1 routing marker
     - 
     - ``closure-run-10.rst``
   * - tenth closure run
     - 6a5fe3a
     - ``make signoff NUM_THREADS=10`` from a fresh clone; the partition's sign-off run failed ``routing`` on the same marker, 20 other checks passed; stopped by hand with the top in its tree stage
     - +22.7
     - 
     - +16.6
     - 0
     - 1 routing marker
     - 
     - ``closure-run-10.rst``
   * - DRC repair trial
     - 6a5fe3a with the repair list
     - the DRC stage on a copy of the tenth run's partition (two nets routed again), final, views and GDS; ``signoff run --only routing`` 6 of 6, ``--only drc,lvs`` pass
     - +22.7
     - 
     - +16.6
     - 0
     - 0
     - 
     - ``closure-run-10.rst``
   * - eleventh closure run
     - 6c17ba4
     - ``make signoff NUM_THREADS=10`` from a fresh clone, 9,774 s, exit code 1: SIGNOFF PASS at all four levels (27, 28, 28, 28 passed); project checks 43 of 45 and 37 of 39, the flat clock report at SS failing on one pin (81.7 ps against 80 ps); partition logic power 12.512 mW, top 4.464 mW, dies 10,757 and 78,540 um²
     - +22.7, +9.9 (sign-off)
     - 0
     - +16.6, +9.5 (sign-off)
     - 0
     - drc pass
     - 
     - ``closure-run-11.rst``
   * - release runs of the eleventh closure run
     - 6c17ba4
     - ``signoff run --release`` on the eleventh closure run's build, all four configurations: SIGNOFF PASS, 28, 29, 29 and 29 passed; at a release, mutants 90% and 80% (partition), 90% and 75% (ECO partition), 93.3% and 90% (top), 90% and 90% (patched top)
     - +22.7, +9.9 (sign-off)
     - 0
     - +16.6, +9.5
     - 0
     - drc pass
     - 
     - ``closure-run-11.rst``, ``releases.rst``
   * - top trial J
     - 6c17ba4 with ``CLOCK_SLEW_MARGIN=25`` on the command line
     - the top from the tree stage to GDS on a copy of the eleventh run's build, 10 threads; sign-off parasitics and the flat clock report at SS: slew 71.1 ps, register-pair skew 115.9 ps (fails the 100 ps limit)
     - -3.8
     - -9.0
     - +8.5
     - 0
     - 
     - 
     - ``clock-slew.rst``
   * - top trial K
     - 1c0e573 (same content)
     - the top from the routed repair to GDS on a copy of the eleventh run's build, 10 threads; one gate resized; sign-off parasitics and ``make clock-report-top flat-timing-top``: all 12 pass, slew 72.2 ps and skew 98.4 ps at SS
     - -6.9
     - -14.9
     - +8.6
     - 0
     - 
     - 
     - ``clock-slew.rst``
   * - twelfth closure run
     - 1c0e573
     - ``make signoff NUM_THREADS=10`` from a fresh clone, 10,140 s, exit code 0: SIGNOFF PASS at all four levels (27, 28, 28, 28 passed); project checks 45 of 45 and 39 of 39; partition logic power 12.512 mW, top 4.468 mW, dies 10,757 and 78,540 um²
     - +22.7, +10.3 (sign-off)
     - 0
     - +16.6, +8.6 (sign-off)
     - 0
     - drc pass
     - 
     - ``closure-run-12.rst``
   * - release-1.2
     - 1c0e573
     - ``signoff run --release`` on the twelfth closure run's build, all four configurations: SIGNOFF PASS, 28, 29, 29 and 29 passed; at a release, mutants 90% and 80% (partition), 90% and 75% (ECO partition), 93.3% and 90% (top), 90% and 90% (patched top)
     - +22.7, +10.3 (sign-off)
     - 0
     - +16.6, +8.6
     - 0
     - drc pass
     - 
     - ``closure-run-12.rst``, ``releases.rst``
