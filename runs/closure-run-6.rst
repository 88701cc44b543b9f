===================
Sixth closure run
===================

``make signoff NUM_THREADS=10`` in a fresh clone with an empty build folder, started at commit
d588768 at 09:09 UTC and ended at 13:53 UTC (17,070 s, 4 h 45 min, exit code 0). The clone stayed at
that commit for the whole run. Against the fourth closure run (``closure-run-4.rst``) the changes
are the top's routed clock trim and second repair pass (``top-clock-trim.rst``), the ICGx5 model
of the gate-level checks, and the partition clock entry in the flat clock report.

The fifth closure run, the same command at commit 57d7ed1, was stopped by the end of its session
in the top's routed repair stage, after ``SIGNOFF PASS pcf_group: 27 passed`` and before any top
result. It is not counted.

Verdicts
========

::

   SIGNOFF PASS pcf_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcf_group_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pcf_top_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   checks: 45 passed, 0 failed, listed in build/checks/summary.txt
   checks: 39 passed, 0 failed, listed in build/checks-eco/summary.txt
   handoff: 42 files in build/handoff, listed with their sha256 in build/handoff/manifest.sha256
   signoff: every line of build/checks/summary.txt passes
   signoff: every line of build/checks-eco/summary.txt passes

``lock`` is not applicable in a clone with no locked limits beside it; CI's lock check compares
them. ``record`` wrote the run's figures to ``runs/signoff.csv`` (committed from the clone).

Partition and mask ECO
======================

The partition's ``route.odb`` and ``eco.odb`` and the top's ``route.odb`` are byte for byte those
of the fourth closure run. The partition's sign-off (group-signoff-12) and the mask ECO's
(eco-layout-9, eco-signoff-5) gave the figures of group-signoff-11 and eco-signoff-4: setup
+16.6 ps at SS and hold +10.2 ps at FF in the partition, +6.7 ps and +10.2 ps in the ECO
partition. The partition database of this run is the frozen base of the mask ECO.

Top
===

Top-route-8. Up to routing the top is that of top-route-7. The routed repair stage (3,867 s)
read 13,232 clock arrivals and slacks before its first edit, lifted 112 leaf nets by one buffer,
trimmed 210 delay chains by one buffer each, took out 20 gate buffers above split leaves, repaired
slew (46 buffers) and hold (691 buffers) and routed every net again. Its second pass on the
extracted layout added 451 hold buffers and routed again.

.. list-table:: Top flow, setup at SS and hold at FF, ps
   :header-rows: 1

   * - stage
     - setup
     - hold
     - register arrivals at SS
   * - tree
     - -13.8
     - +9.6
     - 423.6 to 552.5
   * - global route
     - -12.4
     - +10.0
     - 430.1 to 562.1
   * - routed repair, before
     - -9.8
     - -9.9
     - 373.7 to 495.1
   * - after the clock edits and the first pass
     - -9.9
     - -6.9
     - 359.7 to 493.7
   * - after the second pass
     - -9.6
     - +8.0
     - 359.8 to 494.6

The flow's setup figure is the budget-view timing of ``u_group0/ps_valid``; sign-off reads the
same endpoint with the partition's real views.

Sign-off (top-signoff-8): setup +8.9 ps at SS, hold +8.0 ps at FF, IR drop 1.39%, clock latency
428.0 ps, register skew 66.9 ps, port skew 20.8 ps, clock slew 53.7 ps, no judged DRC marker,
mutants 96.7% and 100%, power 182.9 mW, 3,936.1 um² of cells. With the ECO partition
(top-eco-signoff-3) the figures are the same but for IR drop 1.40%, power 183.6 mW and mutants
93.3% and 100%.

Project checks
==============

Every line of both summaries passes. The figures that failed or were not judged before:

.. list-table:: Fourth and sixth closure runs, frozen partition
   :header-rows: 1

   * - check
     - fourth run (1e1e545)
     - sixth run (d588768)
   * - flat skew at SS, func and shift
     - 107.7 ps (fail)
     - 89.1 ps
   * - flat skew at TT and FF
     - 89.5 and 79.9 ps
     - 67.0 and 57.4 ps
   * - flat insertion at SS
     - 502.6 ps
     - 494.6 ps
   * - flat setup at SS, hold at FF
     - +6.8 ps, +2.1 ps
     - +8.9 ps, +8.0 ps
   * - scan shift of the top's netlist
     - no ICGx5 model (fail)
     - 80 chains of 209 to 218 flops, 0 mismatches
   * - four-state run of the top's netlist
     - no ICGx5 model (fail)
     - 0 unknown controls
   * - random start
     - no ICGx5 model (fail)
     - 8 seeds, 256 records, 0 failing
   * - port budgets, worst margin
     - +11.9 ps
     - +12.0 ps (+10.8 ps with the ECO partition)
   * - top SLVT share
     - 5.8%
     - 5.6%

Lines of ``build/checks/summary.txt`` for the top::

   scan-sim-top                 PASS  80 chains of 209 to 218 flops, 0 mismatches in 238 shift cycles
   clock-report-top-SS-func     PASS  insertion 494.6 ps, skew 89.1 ps, clock slew 179.6 ps at SS func
   clock-report-top-SS-shift    PASS  insertion 494.6 ps, skew 89.1 ps, clock slew 179.6 ps at SS shift
   flat-timing-top-SS-func      PASS  setup 8.9 ps, hold 14.8 ps at SS func
   flat-timing-top-FF-func      PASS  setup 162.2 ps, hold 8.0 ps at FF func
   flat-timing-top-FF-shift     PASS  setup 796.1 ps, hold 8.0 ps at FF shift
   budget-check-top-SS-func     PASS  worst margin 12.0 ps at u_group0/ps_valid (output max), 0 port checks over budget at SS func

The flat clock report gives the late arrival at the first cell inside each partition as 290.5,
291.0, 292.8 and 288.4 ps at SS (``u_group0`` to ``u_group3``), against the 300 ps share; it is
reported and not judged. The flat clock slew, 179.6 ps at SS, is also reported and not judged;
sign-off's clock checks pass with its own limit.

Release runs
============

release-preview-1: ``signoff run signoff/pcf_group.toml --release -j 2`` and the same for
``pcf_group_eco``, in the fourth closure run's clone. Its partition RTL, testbench, scripts and
configurations are those of commit d588768, and its ``final.odb`` files are byte for byte those of
this run (its GDS files differ in their date fields)::

   SIGNOFF PASS pcf_group: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcf_group_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

At a release the gate monitor runs do not count. The mutants then stand at 90% and 80% in the
partition (survivors 4, 16, 23, 94, 99, 106 and 107) and at 90% and 75% in the ECO partition
(eight survivors of the same kinds, 102 on the mask's new read-data gate among them), within the
bars of 26 of 30 and 14 of 20. Each survivor is in a clock gate's reset or test term or in the
reset value of a valid register. The gate monitor runs catch each of them as a clock gate that
runs while its unit is idle; the main testbench, which sees only the top's ports, does not.
The tops were run with ``--release`` after the clean run, on its databases, and those runs were
stopped before their end. A later run of ``signoff run signoff/pcf_top.toml --release -j 2`` in the
same clone (commit d588768, its build folder unchanged) ended after 9,967 s beside other jobs::

   PASS  mutants      2 of 2 items passed, 9232 s
           note: survivor 7 (all): rtl/pcf_sched.sv:68: u_sched.point_index[1] stuck at 0 in 'point_index == 8'd0', in the logic of u_sched.length_two_back (Yosys's $logic_not, pin A, bit 1 of 8)
           note: survivor 19 (all): rtl/pcf_clock_gate.sv:10: u_group0.gen_lane[0].u_lane.u_cordic.gen_stage[0].u_stage.u_gate.test_mode inverted at pin SE of u_group2.u_write.gen_input[0].u_input_gate.u_icg
           note: survivor 94 (control): rtl/pcf_clock_gate.sv:12: u_group0.gen_lane[0].u_lane.u_cordic.gen_stage[0].u_stage.u_gate.rst_n stuck at 1 in '!rst_n', in the logic of u_group0.gen_lane[0].u_rdreg.u_gate.gclk
           note: survivor 103 (control): rtl/pcf_phasor.sv:35: u_group2.gen_lane[0].u_lane.u_phasor.fold_valid stuck at 1
   PASS  drc          3 of 3 items passed, 9957 s
   SIGNOFF PASS pcf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

At the release bars the top's mutants stand at 28 of 30 and 18 of 20. ``pcf_top_eco`` was not run
with ``--release`` to its end.
