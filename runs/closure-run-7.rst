=====================
Seventh closure run
=====================

``make signoff NUM_THREADS=10`` in a fresh clone with an empty build folder, started at commit
70f4233 at 03:43 UTC and ended at 09:07 UTC (19,395 s, exit code 2). It is release 1.1's first full run: the partition mapped for area with the
fractional-drive cells, its gate branches sized by load, the CORDIC with direction bits, and the
top with ``BUFx2`` delay chains. It did not pass, and its failures are fixed at commit c4c2599,
which no full run has built yet.

Two earlier starts of the same command were stopped by hand in the partition flow, before any
result: the first at commit fbf52dc, when the mask ECO on trial D's partition (the same flow)
missed setup by 174 ps at SS, and the second at commit 803ff99, whose ECO setup repair stopped
with an error in the same trial (``RSZ-3006`` on a scan enable net).

Verdicts
========

::

   SIGNOFF FAIL pcf_group (not signed off): 25 passed; failed: clocks, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL pcf_group_eco (not signed off): 24 passed; failed: slack, clocks, electrical, goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL pcf_top (not signed off): 25 passed; failed: clocks, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL pcf_top_eco (not signed off): 25 passed; failed: clocks, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

``levels`` fails at the top because the partition's own verdict is FAIL; ``goals`` fails at every
level only on its pending row, which has nothing left to cover: the goals themselves pass.

Partition
=========

The partition's flow gave the figures of trial D at every stage (setup +2.8 ps at global route,
+23.9 ps and hold +4.4 ps on the extracted route before the routed repair), and its sign-off
(group-signoff-13) gave:

- logic power 12.332 mW on the workload at TT, against the 16.1 mW goal and 18.976 mW in release
  1.0 (group-signoff-12); 34.345 mW with the SRAMs' 22.013 mW;
- setup +23.9 ps at SS, hold +6.3 ps at FF, IR drop 0.243%, register skew 24.4 ps, port skew
  13.3 ps, 50.8% utilisation in the frozen outline, 0 router violations, drc pass;
- coverage 99.8% of lines and 99.7% of branches, mutants 100% and 100%.

Its two failed checks:

- ``clocks``: ``slew/func/TT: 60.056 ps (at most 60), gen_lane[2].u_lane.u_cordic.gen_stage[3].u_stage.out_y[6]$_DFF_P_/CLK; 5 of 3198 pins over``
  (and the same in shift mode). All five registers hang on ``gclkbuf_67``, a ``BUFx2`` behind an
  ``ICGx2`` with 22 registers, which the gate branch balance had chosen for its arrival alone. On
  the routed database the slew at a clock pin reads up to 1.47 times more at SS than at TT; this
  branch read 87.3 ps at SS, and the next worst, ``gclkbuf_68`` (also ``BUFx2``), 83.6 ps at SS and
  57.6 ps at TT.
- ``goals``: ``pending/logic_power_mw: nothing fails under the pending row
  pcf_group*:goals:logic_power_mw: remove the row``. The goal passes, at both partitions, and the
  row is taken out of ``signoff/pending`` after this run.

The mask ECO
============

The ECO stage (eco-layout-10) found 69 registers, 451 gates and 271 inverters to add, 288 frozen
inputs to rewire and 52 frozen cells to remove, as on trial D. Its sign-off (eco-signoff-6) gave
logic power 12.457 mW, against 16.1 mW, and failed:

- ``slack``: ``setup/func/SS: -0.058701 ns (at least 0), cfg_addr[7] to u_regs.cfg_rdata[27]$_SDFF_PN0_/D; 33 of 6897 endpoints miss``;
- ``electrical``: ``slew/func/SS: 3 pins over; worst eco_loadbuf4989/A 0.5542 ns (at most 0.32)``;
- ``clocks``: 60.491 ps of clock slew at TT behind the same ``gclkbuf_67``, 22 pins over;
- ``goals``: the same pending row.

Causes. The release 1.0 ECO had no setup repair: its base was mapped for speed, and the new logic
met timing as synthesised. The area-mapped base reaches the register read-back through
fractional-drive cells, and the ECO hangs its new read-data select on them in place of the removed
one: a frozen ``INVxp33`` that drove three frozen gates now drove ten new ones, and a frozen
``NOR4xp25`` drove a new load buffer that the stage had placed among the new cells, 35 um away
(554 ps of slew). The ECO's own cells, synthesised as the frozen partition was, are
fractional-drive cells too.

Fixes at c4c2599
================

In the ECO stage (``flow/lib/run_mask_eco.tcl``, ``eco/layout.mk``):

- The new loads of a frozen driver go behind a buffer of their own where the driver misses a limit,
  as before, and also where its slack is under the setup margin and the new loads are at least as
  many as its frozen ones. The buffer stands at the driver, so that the frozen cell keeps a short
  wire.
- Setup is repaired at placement on the ECO's own cells and nets, with every frozen cell and every
  net with a frozen driver held, pin swaps off, the frozen endpoints left out (their slack, the
  frozen partition's own, stopped the repair at its first pass with them in) and ``scan_en`` and
  ``test_mode`` held at 0 as in the functional mode, which sign-off times with them constant. The
  margin is 100 ps, of which hold repair may take half: with 60 ps, the mask's clock gate enable
  went from +64.6 ps after setup repair to about +30 ps after hold repair and to -1.9 ps on
  sign-off's extraction.

In the partition's clock stage (``flow/lib/clock_gates.tcl``, ``GATE_SLEW_LIMIT``): a pair of gate
and buffer cells is only tried on a group where the slew at each of its registers stays within
65 ps at SS on the placement estimate.

Trials of the fixes
===================

- The ECO on trial D's partition (the same database as this run's, whose figures it gave at every
  stage): ``signoff run signoff/pcf_group_eco.toml --only slack,electrical`` with that build's
  folders passes both: setup +23.7 ps at SS, which is the frozen partition's own worst path, and
  hold +8.2 ps. The ECO's own endpoints reached +103.8 ps in the setup repair at placement.
- Trial E, this run's placed partition with the clock stage of c4c2599, built on through GDS at 4
  threads: the gate branch balance reports the slew at most 64.4 ps at SS on the estimate, with the
  same target (198.2 ps) and group means (186.0 to 207.0 ps) as before; at global route the
  register spread is 31.4 ps at SS; before and after the routed repair setup +16.2 ps at SS and
  hold +5.4 ps at FF. ``signoff run signoff/pcf_group.toml --only
  clocks,slack,electrical,power,goals`` on it passes clocks (clock slew 46.75 ps at TT, against 60
  ps), slack (setup +28.6 ps at SS, hold +1.5 ps at FF, on ``cfg_addr[0]`` to
  ``u_regs.cfg_rdata[4]``), electrical and power, with logic power 12.328 mW. Its goals check
  reports an error only for the die area, which ``--only`` left unmeasured. The release flow runs
  at 10 threads, and the routed stages have given other results at other thread counts, so this
  trial stands for the method, not for the release database.
- The mask ECO of c4c2599 on trial E's partition (eco-layout trial, 4 threads): 876 cells added and
  53 removed, no frozen cell moved or resized; the ECO's own endpoints reached +126.4 ps in the
  setup repair at placement. ``signoff run signoff/pcf_group_eco.toml --only
  slack,electrical,clocks,power`` with that build's folders passes all four: setup +23.9 ps at
  SS, hold +5.2 ps at FF, clock slew 46.85 ps at TT.

Top
===

The top was built on this run's partition views (top-route-9). Its flow, setup at SS and hold at
FF in ps, the flow's own reports:

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - register arrivals at SS
   * - tree
     - -26.4
     - +9.4
     - 418.0 to 554.9
   * - global route
     - -31.4
     - +9.6
     - 424.9 to 562.7
   * - routed repair, before
     - -10.2
     - +0.8
     - 367.5 to 505.6
   * - after the clock edits and the first pass
     - -5.4
     - -11.5
     - 339.0 to 507.6
   * - after the second pass
     - -5.6
     - +2.7
     - 338.8 to 507.6

The routed clock trim lifted 2 clock gates and 209 leaf nets, trimmed 20 chains and took out 22
gate buffers above split leaves; it expected the registers at 397.2 to 471.1 ps at SS, and they
came at 338.8 to 507.6 ps. Sign-off (top-signoff-9): logic power 4.610 mW of the top's own on the workload at TT, against the
6.7 mW goal and 7.922 mW in release 1.0 (42% less); 152.96 mW for the whole die, each partition at
its own run's power (182.93 mW in release 1.0); setup +7.6 ps at SS, hold +2.7 ps at FF, IR drop
1.17% (1.39%), clock latency 432.5 ps, mutants 96.7% and 100%. With the ECO partition
(top-eco-signoff-4): 4.610 mW, 153.48 mW, IR drop 1.17%, mutants 93.3% and 100%, the same
timing. Both top sign-off runs fail ``clocks`` on two items:

- ``port_skew/func/SS/clk: 0.065858 ns (at most 0.04715), u_regs.request_wdata[8]$_DFF_P_/CLK at 0.3666, mean 0.4325; 6 of 190 port registers over``.
  The register hangs on ``clock_leaf_60``, a ``BUFx4f`` split leaf that the trim moved straight
  onto the gate ``u_regs.u_request_gate`` when it took out the gate's buffer. The trim's estimate
  does not count the buffer taken out.
- ``slew/func/TT: 71.583 ps (at most 60), u_linebuf.capture_bank$_DFF_P_/CLK; 9 of 3482 pins over``.
  The register hangs on the leaf ``clkbuf_3_5_0_clock_tap_east_net_regs``, a ``BUFx12f`` with 18
  registers. Sign-off's own timing report at TT gives 11.5 ps of slew at that buffer's input (the
  last of the ``BUFx2`` chain ``clock_delay_17`` to ``clock_delay_21``) and 17.6 ps at its output
  with 20.9 fF, so neither the chain nor the buffer is the cause. In sign-off's copy of the layout
  the buffer stands at x = 484.1 um and its registers at 498.7 to 536.5 um, ``capture_bank`` at
  534.7 um: the slew grows along a wire of some 50 um from a buffer placed at the west end of its
  registers. It stands there from the tree stage on (``cts.odb``, the same place in every later
  database), as the same leaf did in release 1.0 (x = 484.6 um, registers at 503.5 to 535.1 um),
  where the top's clock slew passed at 53.7 ps. Why the tree stage places it there has not been
  read.

A third cause is read from the trim's log: a gate that the trim lifts (``u_regs.u_forward_gate``,
one buffer) also has its leaves lifted (``clock_leaf_56``, two buffers) from the arrivals read
before either edit, which puts ``u_regs.forward_wdata[16]`` at 507.6 ps, the latest of the top.

Project checks
==============

The project's checks ran on both assemblies after the four sign-off runs; the lines read here are
from ``build/checks/results`` (frozen partition) at 09:05 UTC, while the run was still in its
checks and before its hand-off:

::

   clock-report-top-SS-func     FAIL  insertion 507.6 ps, skew 125.8 ps, clock slew 135.8 ps at SS func; skew 125.8 ps over 100 ps
   clock-report-top-TT-func     PASS  insertion 391.6 ps, skew 88.6 ps, clock slew 115.4 ps at TT func
   clock-report-top-FF-func     PASS  insertion 325.5 ps, skew 73.0 ps, clock slew 107.0 ps at FF func
   flat-timing-top-SS-func      PASS  setup 7.6 ps, hold 16.1 ps at SS func
   flat-timing-top-TT-func      PASS  setup 116.7 ps, hold 5.9 ps at TT func
   flat-timing-top-FF-func      PASS  setup 165.9 ps, hold 2.7 ps at FF func
   budget-check-top-SS-func     PASS  worst margin 12.5 ps at u_group0/ps_valid (output max), 0 port checks over budget at SS func
   clock-report-group-SS-func   PASS  insertion 208.5 ps, skew 43.0 ps, clock slew 87.3 ps at SS func
   vt-share-group: PASS  SLVT 0.3% of 31887 cells
   vt-share-top: PASS  SLVT 5.6% of 27073 cells
   latency: PASS  43 cycles from the last SRAM read to the line-buffer write over 2541 points
   scan-sim-top: PASS  80 chains of 199 to 218 flops, 0 mismatches in 238 shift cycles

The flat skew at SS, 125.8 ps against 100 ps, comes from the same routed trim as the port skew:
the top's registers spread from 338.8 to 507.6 ps at SS after it, against the 397.2 to 471.1 ps
that it expected. The flat clock slew at SS, reported and not judged, is 135.8 ps (179.6 ps in
release 1.0). The signoff-verdict lines fail on the four verdicts above.

The run ended at 09:07 UTC (19,395 s, 5 h 23 min) with exit code 2. Its last lines::

   handoff: 42 files in build/handoff, listed with their sha256 in build/handoff/manifest.sha256
   signoff: build/checks/summary.txt has a failed line or is missing
   signoff: build/checks-eco/summary.txt has a failed line or is missing

``build/checks/summary.txt`` has 41 lines passing and 4 failing (the two verdict lines and the
flat skew at SS in both modes). ``build/checks-eco/summary.txt`` has 27 passing and 12 failing:
the two verdicts, the flat skew, and the flat timing of the ECO partition and of the top with it,
which report the ECO's setup miss (-58.7 ps at SS) and the slew violations of its frozen
``NOR4xp25`` and its load buffer as "violations of other checks"; flat setup and hold with the ECO
partition are otherwise +7.6 ps and +2.7 ps as with the frozen one.

Pictures
========

``closure-run-7-pcf_group_routed.png`` and ``closure-run-7-pcf_top_routed.png`` are the pictures
that this run's flow drew of the routed partition and top (``make`` writes them to
``build/pcf_group/pcf_group_routed.png`` and ``build/pcf_top/pcf_top_routed.png``), copied here
from the run's build folder.
