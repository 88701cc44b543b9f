=====================
Eleventh closure run
=====================

``make signoff NUM_THREADS=10`` from a fresh clone of commit 6c17ba4, with an empty build folder,
started 2026-12-29 18:22:10 UTC and ended 21:05:04 UTC after 9,774 s (2 h 43 min) with exit code 1.
It built the partition, the mask ECO and the top to GDS, ran the four sign-off configurations, the
project's checks on both assemblies and the hand-off (42 files). This is the build of release 1.2:
the partition outline at 54% starting utilisation and the top derived around it, the 80 ps clock
transition limit in every SDC with both trees built to it, the constraints read again after
parasitics with an 18 ps hold margin in the partition's routed repair, the ECO's clock wire
keep-outs, the 500 ps ``cfg_rdata`` budget in the partition's flow SDC and the partition's DRC
repair list (``closure-run-10.rst``).

Verdicts
========

Sign-off's last lines, and the project's checks, from the run's log:

::

   SIGNOFF PASS pcf_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcf_group_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pcf_top_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   handoff: 42 files in build/handoff, listed with their sha256 in build/handoff/manifest.sha256
   signoff: build/checks/summary.txt has a failed line or is missing
   signoff: build/checks-eco/summary.txt has a failed line or is missing

The project's checks passed 43 of 45 lines with the frozen partition and 37 of 39 with the ECO
partition. The two failed lines in each are the flat clock report of the top at SS, in both modes:

::

   clock-report-top-SS-func     FAIL  insertion 496.4 ps, skew 97.2 ps, clock slew 81.7 ps at SS func; 1 clock tree pins over 80 ps of slew, such as gclkbuf_72/A

``signoff run --release`` then ran on all four configurations of the same build, each with its own
``--out`` (``build/release/NAME``). The two partitions ran at 2 jobs beside the top's build, once
their ``make signoff`` runs had ended, and the two tops at 7 jobs each after the run:

::

   SIGNOFF PASS pcf_group: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults       (1,573 s)
   SIGNOFF PASS pcf_group_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults           (1,426 s)
   SIGNOFF PASS pcf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults                 (1,346 s)
   SIGNOFF PASS pcf_top_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults             (1,371 s)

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
     - 4.464 mW (4.8)
     - 153.546 mW (die)
     - 78,540 um² (80,500)
     - +9.9 ps
     - +9.5 ps
     - 1.263%
     - 31.31 ps, 30.3 ps
     - 96.7%, 100%
   * - ``pcf_top_eco``
     - 4.464 mW (4.8)
     - 154.006 mW (die)
     - 78,540 um²
     - +9.9 ps
     - +9.5 ps
     - 1.267%
     - 31.31 ps, 30.3 ps
     - 93.3%, 100%

Against release 1.1 (eighth closure run), the partition's die is 10,757 um² instead of 12,632 um²
(114.48 x 93.96 um, 14.8% less) and the top's 78,540 um² instead of 87,998 um² (531.79 x 147.69
um, 10.7% less). The partition's logic power rose from 12.329 to 12.512 mW and the top's from
4.447 to 4.464 mW, both within the new goals. The partition's cells take 3,377 um² of its 10,311 um²
core (60.6% with the SRAMs). The ECO added 867 cells and removed 55.

Flat timing passes at every corner in both modes: setup +9.9 ps at SS, hold +18.7 / +14.1 / +9.5
ps at SS / TT / FF (with the ECO partition +16.9 / +14.1 / +9.5 ps). The port budgets hold in all
four contexts (worst margin +13.6 ps at ``u_group0/ps_valid`` at SS). Flat insertion is 496.4 ps
at SS and skew 97.2 ps against 100 ps.

Stage times at 10 threads, partition: CTS 235 s, global route 367 s, detailed route 754 s, routed
repair 812 s, DRC repair 443 s, final 77 s; mask ECO 1,442 s at 4 threads; top: CTS 447 s,
global route 290 s, detailed route 1,131 s, routed repair 2,161 s, final 236 s.

Top clock
=========

The top keeps 1,222 ``BUFx2`` delay buffers in its clock tree, 0.786 mW on the workload or 17.6%
of its logic power (``make power-breakdown-top`` on this run; 1,064 buffers and 0.642 mW in release
1.1). The tree stage split 35 leaf nets with 120 buffers, moved 14 leaf buffers to their registers'
centroid and repaired 17 nets over the 69.6 ps target with 21 buffers, to a worst estimate of 69.1
ps (``FLW-0325``). The balance then put 364 delay buffers on 40 leaf nets and 46 clock gates. The
routed trim lifted one gate and 48 leaf nets by one buffer each.

Clock slew at one pin
=====================

The flat clock report reads 81.7 ps at SS at ``gclkbuf_72/A`` (``BUFx6f``), against the SDC's 80
ps. Its net is the output of ``u_coh.gen_gate[4].u_gate.u_icg`` (``ICGx5``, at 321.1, 33.5 um), with
four loads: ``gclkbuf_72`` 64 um to the west, ``gclkbuf_73`` 35 um to the west, and two ``BUFx2``
delay buffers (``clock_delay_1206`` and ``clock_delay_1207``) up to 28 um to the east. In the tree
stage's database the last two loads are ``gclkbuf_74`` and ``gclkbuf_75`` (``BUFx6f``) at the
same places, so the routed trim put the delay buffers ahead of them, which lowered the net's pin
load.

The tree stage's database (``cts.odb`` of this run), read again after the run with the flow's
constraints and clock wire setting (``set_wire_rc -clock -layer M6``) and the placement estimate at
SS, gives 67.7 ps at ``gclkbuf_72/A`` and no clock net over the 69.6 ps target, with the balance's
buffers in place. The routed extraction gives 81.7 ps, 21% more than that estimate, where the flow
keeps 15% (``CLOCK_SLEW_MARGIN``). The miss therefore comes from the gap between the tree stage's
estimate and the routed wires on this 64 um net, not from the order of the repair and the balance.
At TT and FF the top's worst slew is 69.9 and 71.0 ps, and sign-off's own clock checks pass
(31.31 ps at TT at the register clock pins).

Fixes that follow are a larger margin for the top's gate nets, or a slew repair of the clock nets
in the top's routed stage on the extracted parasitics. Neither was run here.

Mask ECO clock range
====================

With the ECO, the partition's latest register at SS (``u_write.gen_lane[1].word[20]``, a frozen
register) is clocked at 216.6 ps against 213.2 ps without it (``clock-report-group-SS-func`` in
both summaries), a move of 3.4 ps. The earliest at SS is an ECO register at 152.1 ps, and 153.4
ps without the ECO. The earliest frozen register's arrival with the ECO was not read. The trial on release 1.1's base moved the latest by 0.6
ps (eco-signoff-9).

Pictures
========

``pcf_group_routed.png``, ``pcf_group_eco_routed.png`` and ``pcf_top_routed.png`` in this folder
are this run's. The pictures of the eighth closure run are kept as
``closure-run-8-pcf_group_routed.png``, ``closure-run-8-pcf_group_eco_routed.png`` and
``closure-run-8-pcf_top_routed.png``.
