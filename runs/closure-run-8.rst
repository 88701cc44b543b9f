====================
Eighth closure run
====================

``make signoff NUM_THREADS=10`` from a fresh clone of commit c39dd0a, with an empty build folder,
started 2026-12-28 10:36:08 UTC and ended 14:49:02 UTC with exit code 0 after 15,174 s (4 h
13 min). It built the partition, the mask ECO and the top to GDS, ran the four sign-off
configurations, the project's checks on both assemblies and the hand-off. This is the build of
release 1.1's power work with the fixes of the seventh closure run (``closure-run-7.rst``): the
slew limit in the partition's gate branch balance and the setup repair of the mask ECO (commit
c4c2599), and the top's routed clock trim and leaf buffer placement (commit c39dd0a).

Verdicts
========

Sign-off's last lines, from the run's log:

::

   SIGNOFF PASS pcf_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcf_group_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pcf_top_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: every line of build/checks/summary.txt passes
   signoff: every line of build/checks-eco/summary.txt passes
   handoff: 42 files in build/handoff, listed with their sha256 in build/handoff/manifest.sha256

``lock`` is not applicable in the clone because the lock's folder is not beside it; ``signoff lock``
in the working copy at the same content gives ``LOCK PASS`` (7 locked files unchanged, no pending
row off the locked list). The project's own pending file holds one row, ``eco-clock-range``, which
no sign-off check reads.

Figures
=======

From each configuration's ``report.json`` (setup at SS, hold at FF, power at TT on the workload):

.. list-table::
   :header-rows: 1

   * - configuration
     - logic power (goal)
     - power with SRAMs
     - setup
     - hold
     - IR drop
     - clock slew, port skew
     - mutants
   * - ``pcf_group`` (group-signoff-14)
     - 12.329 mW (16.1)
     - 34.341 mW
     - +28.6 ps
     - +1.5 ps
     - 0.244%
     - 46.75 ps, 13.6 ps
     - 100%, 100%
   * - ``pcf_group_eco`` (eco-signoff-7)
     - 12.451 mW (16.1)
     - 34.469 mW
     - +23.9 ps
     - +5.2 ps
     - 0.244%
     - 46.85 ps, 13.0 ps
     - 100%, 100%
   * - ``pcf_top`` (top-signoff-10)
     - 4.447 mW (6.7)
     - 152.785 mW (die)
     - +11.7 ps
     - +7.4 ps
     - 1.167%
     - 34.79 ps, 40.2 ps
     - 96.7%, 100%
   * - ``pcf_top_eco`` (top-eco-signoff-5)
     - 4.447 mW (6.7)
     - 153.295 mW (die)
     - +11.7 ps
     - +7.4 ps
     - 1.171%
     - 34.79 ps, 40.2 ps
     - 93.3%, 100%

Release 1.0 (sixth closure run) gave 18.976 mW of logic power in the partition, 19.14 mW in the ECO
partition and 7.922 mW in the top, and 182.93 mW for the die: the partition's logic power is 35.0%
lower, the ECO partition's 34.9% and the top's 43.9%, the die's 16.5%. The partition's cells take
3,296 um2 (4,367 um2 in release 1.0) in the same 123.12 x 102.60 um outline, 50.8% of the core.
The ECO added 876 cells and removed 53. The mutant figures are those of sign-off's normal run,
with the gate monitor's runs; ``signoff run --release`` counts only the design's own testbench.

Stage times of the partition at 10 threads: CTS 259 s, global route 550 s, detailed route 1,292 s,
routed repair 92 s, final 111 s; of the top: CTS 887 s, global route 425 s, detailed route 2,018 s,
routed repair 3,886 s, final 356 s.

Top clock
=========

The tree stage moved 14 of the tree builder's leaf buffers to their registers' centroid, the
longest reach cut by up to 40.5 um. The routed trim read the top's registers at 369.6 to 457.7 ps
at SS (mean of early and late), lifted 2 clock gates by one ``BUFx2`` each, took out no gate
buffer (24 kept, since none of their registers could come earlier without passing the median),
trimmed one chain by one buffer and lifted 70 leaf nets by 72 buffers; it planned the registers at
386.2 to 457.7 ps. Sign-off's clock checks pass in both top configurations: clock slew 34.79 ps at
TT (71.58 ps in the seventh run) and port skew 40.2 ps (65.9 ps).

Project checks
==============

45 of 45 lines pass with the frozen partition and 39 of 39 with the ECO partition
(``build/checks/summary.txt``, ``build/checks-eco/summary.txt``). Excerpt, frozen partition:

::

   latency                      PASS  43 cycles from the last SRAM read to the line-buffer write over 2541 points (idle port latency 61)
   vt-share-group               PASS  SLVT 0.3% of 31847 cells
   vt-share-top                 PASS  SLVT 5.8% of 26028 cells
   clock-report-group-SS-func   PASS  insertion 210.6 ps, skew 43.0 ps, clock slew 68.6 ps at SS func
   clock-report-top-SS-func     PASS  insertion 484.5 ps, skew 84.9 ps, clock slew 114.4 ps at SS func
   clock-report-top-TT-func     PASS  insertion 368.8 ps, skew 62.4 ps, clock slew 97.7 ps at TT func
   clock-report-top-FF-func     PASS  insertion 304.7 ps, skew 52.4 ps, clock slew 90.4 ps at FF func
   flat-timing-top-SS-func      PASS  setup 11.7 ps, hold 22.1 ps at SS func
   flat-timing-top-TT-func      PASS  setup 125.4 ps, hold 14.4 ps at TT func
   flat-timing-top-FF-func      PASS  setup 160.8 ps, hold 5.4 ps at FF func
   budget-check-top-SS-func     PASS  worst margin 13.9 ps at u_group0/ps_valid (output max), 0 port checks over budget at SS func
   budget-check-top-TT-func     PASS  worst margin 25.9 ps at u_group2/clk (clock offset), 0 port checks over budget at TT func
   budget-check-top-FF-func     PASS  worst margin 22.9 ps at u_group2/clk (clock offset), 0 port checks over budget at FF func
   scan-sim-top                 PASS  80 chains of 199 to 218 flops, 0 mismatches in 238 shift cycles
   random-init-sim              PASS  8 seeds, 256 records, 0 failing seeds

With the ECO partition the flat timing gives setup +11.7 ps at SS and hold +5.2 ps at FF, and the
port budgets a worst margin of +11.8 ps at SS.

Against release 1.0 (sixth closure run): flat skew 84.9, 62.4 and 52.4 ps at SS, TT and FF (89.1,
67.0 and 57.3 ps), latest register 484.5 ps at SS (494.6 ps), flat setup +11.7 ps at SS, flat hold
+5.4 ps at FF.

The DRC repair stage found no marker list and left the routed databases as they were (log line
``FLW-0802``); sign-off's ``drc`` check passes on both partitions and both tops.

Pictures
========

``runs/pcf_group_routed.png``, ``runs/pcf_group_eco_routed.png`` and ``runs/pcf_top_routed.png``
are the pictures that this run drew (``build/*/<block>_routed.png``).

Release bars
============

``signoff run signoff/<name>.toml --release`` ran on the same build right after the run, the four
configurations side by side from 14:50:42 UTC, each with its own ``--out`` folder (the ECO
partition with ``-D exceptions=build/pcf_group_eco/frozen.toml``). All four ended with exit code 0:

::

   SIGNOFF PASS pcf_group: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults        (2,367 s, -j 2)
   SIGNOFF PASS pcf_group_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults            (2,429 s, -j 2)
   SIGNOFF PASS pcf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults                  (3,344 s, -j 5)
   SIGNOFF PASS pcf_top_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults              (3,355 s, -j 5)

``record`` passes at the release (18, 18, 19 and 19 figures compared with ``runs/signoff.csv``),
and ``goals`` passes in all four. The mutant figures at a release count only the design's own
testbench:

.. list-table::
   :header-rows: 1

   * - configuration
     - all (at least 85%)
     - control (at least 70%)
     - survivors, as sign-off lists them
   * - ``pcf_group``
     - 27 of 30, 90%
     - 16 of 20, 80%
     - clock gate reset term inverted or stuck (3), clock gate test enable stuck at 1, CORDIC stage
       ``out_valid`` reset value stuck at 1 (2), phasor ``fold_valid`` stuck at 1
   * - ``pcf_group_eco``
     - 27 of 30, 90%
     - 15 of 20, 75%
     - the same kinds, and the reset term of the mask register's clock gate
   * - ``pcf_top``
     - 28 of 30, 93.3%
     - 18 of 20, 90%
     - ``u_sched.point_index[1]`` stuck at 0 in the line-length test, a partition clock gate's test
       enable inverted, a clock gate reset term stuck at 1, a phasor ``fold_valid`` stuck at 1
       (one more proved equivalent, three set aside by sign-off)
   * - ``pcf_top_eco``
     - 27 of 30, 90%
     - 18 of 20, 90%
     - the same, and the reset constant of ``u_readseq.read_word``

The testbench is locked while power is pushed, so no test was added for these survivors in this
release; they are listed.
