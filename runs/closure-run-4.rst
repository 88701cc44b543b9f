=====================
Fourth closure run
=====================

``make signoff NUM_THREADS=10`` in a fresh clone with an empty build folder, started at commit
1e1e545 at 22:27 UTC and ended at 02:33 UTC (14,727 s, 4 h 5 min, exit code 2). The clone stayed
at that commit for the whole run. Against the third closure run (``closure-run-3.rst``) the
changes are all in the top's flow: setup and hold repaired to 5 ps and 10 ps in the routed repair,
budget views for setup (``scripts/budget_view.py``), ICGx5 clock gates in place of ICGx6p67DC
(``runs/top-budget.rst``), ``make gds-top-eco`` for the assembly with the ECO partition, and a top
buffer at each partition output whose net spans more than 20 um (``flow/pcf_top/ports.tcl``).

Verdicts
========

::

   SIGNOFF PASS pcf_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcf_group_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pcf_top_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   checks: 40 passed, 5 failed, listed in build/checks/summary.txt
   checks: 34 passed, 5 failed, listed in build/checks-eco/summary.txt
   handoff: 42 files in build/handoff, listed with their sha256 in build/handoff/manifest.sha256

``lock`` is not applicable in a clone with no locked limits beside it; CI's lock check compares
them. ``record`` wrote the run's figures to ``runs/signoff.csv`` (committed from the clone).

Partition and mask ECO
======================

The partition's databases through detailed routing were byte for byte those of the third closure
run (``route.odb`` compared), and its sign-off (group-signoff-11) gave the same figures as
group-signoff-10: setup +16.6 ps at SS, hold +10.2 ps at FF, IR drop 0.238%, register skew 29.8 ps,
port skew 18.3 ps, mutants 100% and 100%. It stays the frozen base of the mask ECO.

The mask ECO (eco-layout-8, 4 threads beside the top) and its sign-off (eco-signoff-4) gave the
figures of eco-signoff-3: setup +6.7 ps, hold +10.2 ps, IR drop 0.239%, with the equivalence and
frozen checks passing.

Top
===

Top-route-7. Placement buffered 160 partition output nets at their pins (``cfg_rdata`` and
``scan_out``). The flow's figures (budget views for setup, so that the near-sum gate enables
read the partition's budget rather than its real output):

.. list-table:: Top flow, setup at SS and hold at FF, ps
   :header-rows: 1

   * - stage
     - setup
     - hold
     - partition clock pins at SS
   * - tree
     - -13.8
     - +9.6
     - 313.6 to 315.4
   * - global route
     - -12.4
     - +10.0
     - 319.8 to 321.0
   * - routed repair (before)
     - -9.8
     - -9.9
     -
   * - routed repair (after the full route)
     - -9.8
     - +2.1
     -

The routed repair buffered 27 nets for slew (46 buffers), resized 4 cells for setup and added
492 hold buffers. Its one setup endpoint left is the enable of ``u_tree.gen_near[0].u_near_gate``,
timed against ``u_group0/ps_valid`` at its budget; repair could not move it. With the partition's
real views, an OpenSTA run on the flow's extraction read +6.8 ps at SS.

Sign-off (top-signoff-7): setup +6.8 ps at SS, hold +2.05 ps at FF, IR drop 1.39%, clock latency
422.4 ps, register skew 62.3 ps, port skew 22.8 ps, clock slew 52.9 ps, no judged DRC marker,
mutants 96.7% and 100%, power 182.6 mW. With the ECO partition (top-eco-signoff-2) the figures
are the same but for IR drop 1.40%, power 183.3 mW and mutants 93.3% and 100%; drc and lvs passed
on the GDS streamed with the ECO partition.

Project checks
==============

Passing on both assemblies: flat setup and hold at SS, TT and FF in both modes (setup +6.8 ps
at SS, hold +2.1 ps at FF, no slew or capacitance violation), the port budgets in all four
contexts (worst +11.9 ps at ``u_group0/ps_valid`` at SS, +10.7 ps with the ECO partition), the
clock report at TT and FF, the partition's checks, latency (43 cycles), Vt share (top 5.8%) and
utilisation.

Failing:

- ``clock-report-top-SS-func`` and ``-shift``: skew 107.7 ps against 100 ps, between
  ``u_tree.sum_s[0]`` (clocked at 381.6 ps early) and ``u_coh.square_rows1[97]`` (502.6 ps
  late). Both registers sit behind ICGx5 gates. ``u_coh.gen_gate[1]``'s ICGx5 drives 41.5 fF with a
  slew of 115 ps, so the buffer behind it takes 73.5 ps, and a second buffer follows. The third
  closure run's ICGx6p67DC gates gave 87.0 ps. Insertion is 502.6 ps against 600 ps.
- ``scan-sim-top``, ``x-sim-gates`` and ``random-init-sim``: the gate-level runs had no model of
  ICGx5_ASAP7_75t_L (46 instances) and stopped. The model was added after the run (commit
  1420d10). The three checks were then run again on this run's databases, for both assemblies,
  and passed: 80 chains of 209 to 218 flops (213 to 218 with the ECO partition) shifted with 0
  mismatches; 0 unknown controls in the four-state run; 8 seeds and 256 records with 0 failing
  in the random-start run. This is a second run of those checks, not part of the clean run.

What stays open, and its cause, is in ``signoff/pending``.
