====================
Third closure run
====================

``make signoff NUM_THREADS=10`` in a fresh clone with an empty build folder, started at commit
9d6c4f5 at 17:01 UTC (``build`` a link to a new folder under ``/var/cache``). The clone stayed at
that commit for the whole run. It is the first run of ``make signoff`` that also builds the mask
ECO and signs off all four configurations, then runs the project's checks on both assemblies and
writes the hand-off. Against the second closure run, the only change to the flow is the top's
slew margin of 20% in its routed repair (``runs/top-budget.rst``, trial 6).

Partition
=========

The partition's databases through the routed repair were again byte for byte those of the second
closure run (``grt.odb``, ``route.odb`` and ``eco.odb``). Its flow figures are therefore those of
``runs/closure-run-2.rst``: +20.1 ps of setup at SS and +1.1 ps of hold at FF after the final
stage, 0 router markers.

Its sign-off run, group-signoff-10, gave ``SIGNOFF PASS pcf_group: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record``: setup +16.6 ps at SS, hold +10.2 ps at
FF, IR drop 0.238%, clock skew 29.8 ps and port skew 18.3 ps, no judged DRC marker on 36 of 143
windows, mutants 100% and 100%. ``lock`` is not applicable in a clone with no locked limits beside
it; the project's own lock check in CI compares them.

Mask ECO
========

The ECO stage (eco-layout-7) ran on this run's partition at 4 threads beside the top's build:
650 cells added, 60 removed, none of the frozen cells resized or moved, 3 frozen drivers with
their new loads buffered. Its sign-off, eco-signoff-3, gave ``SIGNOFF PASS pcf_group_eco: 28
passed; not applicable: lock, antenna, rebuilt, levels, faults, record``, with the same figures as
eco-signoff-2: setup +6.7 ps at SS, hold +10.2 ps at FF, IR drop 0.239%, frozen and equivalence
checks passing. It has one check fewer than eco-signoff-2 only because ``lock`` is not
applicable in the clone.

Top
===

The top was built on the partition's routed views, at 10 threads. Its databases through detailed
routing were byte for byte those of the second closure run (``route.odb`` identical), so its tree
and routing figures are those of ``runs/closure-run-2.rst``. The routed repair (top-route-6) then
differed only by the slew margin, and gave exactly the figures of top trial 6:

.. list-table:: Top routed repair (flow extraction; setup at SS, hold at FF)
   :header-rows: 1

   * - step
     - result
   * - clock trim
     - 3 gates lifted by 22.1 ps, 215 delay chains trimmed by one buffer each
   * - slew repair (20% margin)
     - 48 nets found, 14 cells resized, 55 buffers on 35 nets
   * - setup and hold repair
     - 4 setup endpoints, 206 hold buffers; 283 cells added or resized, every net routed again
   * - after the full route (44 minutes for the stage)
     - setup -0.7 ps, hold -2.8 ps; no pin over the slew limit

Its sign-off run, top-signoff-6, gave ``SIGNOFF FAIL pcf_top (not signed off): 27 passed; failed:
slack; not applicable: lock, frozen, antenna, rebuilt, faults, record``. electrical passed (13 of
13), so the slew margin cleared the 8 pins of top-signoff-5. The misses are:

- setup -0.662 ps at SS (func), one endpoint: ``u_tree.sum_c[18]`` to ``u_coh.square_rows1[20]``;
- hold -2.84 ps at FF (func and shift), two endpoints, 4.8 ps in all: ``u_coh.recip9[19]`` to the
  ``SI`` of ``u_regs.gen_bank[1].bank_recip[19]``, a scan join.

Both are the flow's own figures to 0.1 ps. Other figures: IR drop 1.39%, clock latency 406.8 ps,
register skew 62.6 ps and port skew 27.7 ps in sign-off's clock check, clock slew 58.3 ps, no
judged DRC marker, mutants 96.7% and 100%, power 182.4 mW.

The sign-off of the top with the ECO partition, top-eco-signoff-1, gave ``SIGNOFF FAIL pcf_top_eco
(not signed off): 25 passed; failed: drc, lvs, slack``. slack failed as for the frozen top, the
same layout. drc and lvs failed on ``pcf_group is not drawn as in its library``: the
configuration named the frozen top's GDS, which holds the frozen partition's drawing, while its
abstract and views were the ECO partition's. ``levels`` passed on the ECO partition's run. After
the run, ``make gds-top-eco`` streams the top's layout with the ECO partition's GDS and the
configuration reads that GDS (commit a464a1d). ``signoff run --only lvs`` with it on this run's
databases gave 7 of 7 passed; drc was not run again.

Project checks and hand-off
===========================

Both sets of checks ran side by side, three at a time each: ``build/checks/summary.txt`` with the
frozen partition (38 passed, 7 failed) and ``build/checks-eco/summary.txt`` with the ECO partition
(32 passed, 7 failed). The failures, alike in both, are the top's sign-off verdict and:

.. list-table::
   :header-rows: 1

   * - check
     - frozen partition
     - ECO partition
   * - flat timing SS func
     - setup -0.7 ps, hold +10.4 ps
     - setup -0.7 ps, hold +10.4 ps
   * - flat timing SS shift
     - one slew pin, 0.3225 ns at ``_31360_/B`` (``u_group0/cfg_rdata[14]``)
     - the same
   * - flat timing FF (both modes)
     - hold -2.8 ps
     - hold -2.8 ps
   * - partition budgets SS (both modes)
     - ``ps_valid`` output max -56.1 ps (``u_group0``)
     - -57.3 ps (``u_group0``)

Passing: flat timing at TT (setup +115.1 ps, hold +2.9 ps); the clock report at SS, TT and FF
(insertion 482.2 ps, skew 87.0 ps and clock slew 143.0 ps at SS); partition budgets at TT and FF
(worst margin +16.6 and +15.8 ps, the clock offset); scan shift through 80 chains (209 to 218
flops; 213 to 218 with the ECO partition); the four-state runs of RTL, partition and gates; the
random-start run (8 seeds, 256 records); latency (43 cycles over 2,541 points); Vt share (13.1% and
5.9%; 12.9% for the ECO partition); utilisation and floorplan checks; and the partition's own clock
and flat timing checks, for the frozen and the ECO partition.

``make handoff`` wrote 42 files into ``build/handoff`` with their sha256, the assembled top with
the ECO partition among them. ``make signoff`` ended with an error, since neither summary passed.
Wall time: 16,908 s (4 h 42 min), from 17:01 to 21:43 UTC.

Verdict lines:

- ``SIGNOFF PASS pcf_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS pcf_group_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF FAIL pcf_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record``
- ``SIGNOFF FAIL pcf_top_eco (not signed off): 25 passed; failed: drc, lvs, slack; not applicable: lock, frozen, antenna, rebuilt, faults, record``

Before and after
================

.. list-table:: Top, second against third closure run
   :header-rows: 1

   * - figure
     - second (top-route-5, top-signoff-5 unfinished)
     - third (top-route-6, top-signoff-6)
   * - pins over the slew limit at SS (sign-off)
     - 8, worst 0.344 ns
     - 0
   * - setup at SS, hold at FF (sign-off)
     - not reached (flow: +1.1 ps, +3.4 ps)
     - -0.66 ps, -2.84 ps
   * - flat skew at SS (project clock report)
     - 86.9 ps (OpenROAD's extraction)
     - 87.0 ps (sign-off's extraction)
   * - ``ps_valid`` budget at SS
     - -54.3 ps (OpenROAD's extraction)
     - -56.1 ps

The partition and the mask ECO partition are signed off from this run; the top and the top with
the ECO partition are not. The fixes that came after it (routed-repair margins, budget views for
setup, ICGx5 gates, the ECO assembly's GDS) have not been through a full build: a build of the top
alone at commit 575028d on this run's partition views (top trial 8) was started at 20:24 UTC at
low priority and had not finished at the landing.
