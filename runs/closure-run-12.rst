=====================
Twelfth closure run
=====================

``make signoff NUM_THREADS=10`` from a fresh clone of commit 1c0e573, with an empty build folder,
started 2026-12-30 00:49:44 UTC and ended 03:38:44 UTC after 10,140 s (2 h 49 min) with exit code 0.
It built the partition, the mask ECO and the top to GDS, ran the four sign-off configurations, the
project's checks on both assemblies and the hand-off (42 files). Against the eleventh closure run
(``closure-run-11.rst``, commit 6c17ba4), the one change to the flow is the routed repair's clock
gate resize (``flow/lib/gate_slew.tcl``, ``clock-slew.rst`` section The routed gate resize); the
commits between them otherwise change records only. This is the build of release 1.2.

Verdicts
========

Sign-off's last lines, and the project's checks, from the run's log:

::

   SIGNOFF PASS pcf_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcf_group_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pcf_top_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   handoff: 42 files in build/handoff, listed with their sha256 in build/handoff/manifest.sha256
   signoff: every line of build/checks/summary.txt passes
   signoff: every line of build/checks-eco/summary.txt passes

The project's checks passed all 45 lines with the frozen partition and all 39 with the ECO
partition. The top's flat clock report, which failed at SS in the eleventh run:

::

   clock-report-top-SS-func     PASS  insertion 497.9 ps, skew 98.4 ps, clock slew 72.2 ps at SS func
   clock-report-top-TT-func     PASS  insertion 377.4 ps, skew 74.6 ps, clock slew 69.4 ps at TT func
   clock-report-top-FF-func     PASS  insertion 310.5 ps, skew 62.6 ps, clock slew 70.4 ps at FF func

``signoff run --release`` then ran on all four configurations of the same build, each with its own
``--out`` (``build/release/NAME``). The two partitions ran at 2 jobs beside the top's build, once
their ``make signoff`` runs had ended, and the two tops at 7 jobs each after the run:

::

   SIGNOFF PASS pcf_group: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults       (1,265 s)
   SIGNOFF PASS pcf_group_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults           (1,280 s)
   SIGNOFF PASS pcf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults                 (1,494 s)
   SIGNOFF PASS pcf_top_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults             (1,514 s)

At a release only the design's own testbench counts for mutants: 90% and 80% (partition), 90% and
75% (ECO partition), 93.3% and 90% (top), 90% and 90% (patched top).

``lock`` is not applicable in the clone because the lock's folder is not beside it. ``signoff
lock`` in the working copy at the same content gives ``LOCK PASS``.

Figures
=======

From each configuration's ``report.json`` (setup at SS, hold at FF, power at TT on the workload):

.. list-table::
   :header-rows: 1

   * - configuration
     - logic power (goal)
     - power with SRAMs
     - die
     - setup
     - hold
     - IR drop
     - clock slew, port skew
     - mutants
   * - ``pcf_group``
     - 12.512 mW (13.0)
     - 34.528 mW
     - 10,757 um² (10,850)
     - +22.7 ps
     - +16.6 ps
     - 0.380%
     - 48.31 ps, 13.0 ps
     - 100%, 100%
   * - ``pcf_group_eco``
     - 12.621 mW (13.0)
     - 34.642 mW
     - 10,757 um²
     - +3.0 ps
     - +14.1 ps
     - 0.382%
     - 48.73 ps, 12.6 ps
     - 100%, 100%
   * - ``pcf_top``
     - 4.468 mW (4.8)
     - 153.550 mW (die)
     - 78,540 um² (80,500)
     - +10.3 ps
     - +8.6 ps
     - 1.263%
     - 31.69 ps, 30.4 ps
     - 96.7%, 100%
   * - ``pcf_top_eco``
     - 4.469 mW (4.8)
     - 154.011 mW (die)
     - 78,540 um²
     - +10.3 ps
     - +8.6 ps
     - 1.267%
     - 31.69 ps, 30.4 ps
     - 93.3%, 100%

The partition and the mask ECO came out as in the eleventh run: every partition stage logged the
same slack and latency lines, the partition's sign-off figures above are the same, and its two
pictures are the same files. The routed repair's new step read the partition's gate nets at
40.2 ps at most against its 76.2 ps target and resized none. The partition's die is 114.48 x
93.96 um, and its cells take 3,377 um² of its 10,311 um² core (60.6% with the SRAMs). The ECO added
867 cells and removed 55.

At the top, the routed repair's first pass (clock trim, repair, full route) matched the eleventh
run; in its second pass the new step resized one gate, ``u_coh.gen_gate[4].u_gate.u_icg``, read at
81.0 ps on its net, to ``ICGx6p67DC``, and the pass routed every net again (259 cells added or
resized, against 216 in the eleventh run's second pass). The top's flow reads -6.9 ps at SS after it (eleventh run -7.1 ps), on test paths that
the flow SDC leaves free; sign-off reads +10.3 ps.

Flat timing passes at every corner in both modes: setup +10.3 / +131.2 / +171.2 ps and hold +16.8 /
+15.1 / +8.6 ps at SS / TT / FF (with the ECO partition setup +10.3 / +130.6 / +171.8 ps and hold
+18.0 / +15.1 / +8.6 ps). The port budgets hold in all four contexts (worst margin +13.7 ps at
``u_group0/ps_valid`` at SS, +12.8 ps with the ECO partition). The flat clock slew is 72.2 ps at
``clock_slew_15/A`` at SS, against 80 ps. Flat skew is 98.4 ps at SS between
``u_regs.gen_bank[1].bank_recip[21]`` and ``u_coh.recip9[20]`` (hold), against 100 ps.

Stage times at 10 threads, partition: CTS 227 s, global route 440 s, detailed route 856 s, routed
repair 1,026 s, DRC repair 476 s, final 75 s; mask ECO 1,184 s at 4 threads; top: CTS 429 s,
global route 238 s, detailed route 937 s, routed repair 2,077 s, final 265 s.

Top clock
=========

The top keeps 1,222 ``BUFx2`` delay buffers in its clock tree, 0.788 mW on the workload or 17.6%
of its logic power (``make power-breakdown-top`` on this run). The tree stage split 35 leaf nets
with 120 buffers and repaired 17 nets over the 69.6 ps target with 21 buffers, to a worst estimate
of 69.1 ps (``FLW-0325``); the balance put 364 delay buffers on 40 leaf nets and 46 clock gates,
and 801 ahead of single registers. The routed trim lifted one gate and 48 leaf nets by one buffer
each.

Weakness: the skew margin
=========================

Flat skew at SS passes by 1.6 ps (98.4 against 100 ps), and passed by 2.8 ps in the eleventh run.
The top's balance and routed trim level the registers' arrivals by quantiles, without the pairs
that timing paths join, and on the routed layout the registers still span 363.7 to 497.9 ps with
the late derate (the flow's final report). A trial that moved the tree stage's slew target (trial
J, ``clock-slew.rst``) moved the binding pair and read 115.9 ps. Any change to the top's tree can
therefore fail this line; it is listed with the open items.

Mask ECO clock range
====================

With the ECO, the partition's latest register at SS is clocked at 216.6 ps against 213.2 ps
without it (``clock-report-group-SS-func`` in both summaries), a move of 3.4 ps, as in the eleventh
run.

Pictures
========

``pcf_group_routed.png``, ``pcf_group_eco_routed.png`` and ``pcf_top_routed.png`` in this folder
are this run's; the two partition pictures are the same files as the eleventh run's.
