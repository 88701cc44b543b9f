=============================
Top clock skew: routed trim
=============================

The fourth closure run (``closure-run-4.rst``, commit 1e1e545) missed the flat skew limit at SS
only: 107.7 ps against 100 ps, from ``u_tree.sum_s[0]`` (clock 381.6 ps early) to
``u_coh.square_rows1[97]`` (502.6 ps late), both modes, both assemblies. This record gives what was
read on that run's layout, and two trials of the routed repair stage of the top on its
``route.odb`` (10 threads, the clean run's thread count). Figures at SS with the late derate
unless named otherwise.

Reading the cause
=================

- Clock paths of the pair (flat design, sign-off extraction): ``square_rows1[97]`` sits behind
  ``u_coh.gen_gate[1]`` (ICGx5), its buffer ``gclkbuf_50`` and below that a second buffer,
  ``clock_leaf_68``, which the tree stage's long-leaf split put there. ``sum_s[0]`` sits behind
  ``u_tree.u_output_gate`` and ``gclkbuf_167``; the routed trim had removed the 21 delay buffers
  on ``gclkbuf_167``'s net, whose inputs were 35.5 to 47.4 fF of its 45.8 to 57.8 fF load, so the
  whole net came about 30 ps earlier than the trim had counted.
- The top's register arrivals by leaf net (the flow's extraction of the same layout, which gives
  the same flat clock report, 107.7 ps): mean of early and late 404 to 467 ps, tenth percentile
  410 ps, median 420 ps, 90th percentile 438 ps. The registers over 440 ps are 295 on 88 leaf
  nets; the latest eleven groups all hang below a gate buffer on a split leaf
  (``clock_leaf_68``, ``_69``, ``_111``, ``_106``, ``_114``, ...), 25 to 50 ps after the rest of
  their gate.
- Swapping the top's ICGx5 gates, other than the four near-sum gates, to ICGx6p67DC in the same
  flat timing (``replace_cell``, same parasitics) gave 105.0 ps for the same pair: the gate kind
  is not the main cause, since both ends of the pair move.
- The partition clock pins come at 287.3 to 292.2 ps on this routed layout (flow extraction), within
  the 300 ps share; the 319.8 to 321.0 ps in the closure record are the global-route estimate.

Changes (``flow/lib/clock_trim.tcl``, ``flow/pcf_top/eco.tcl``, ``flow/lib/run_eco.tcl``)
=========================================================================================

- Every clock arrival and register slack of the trees is read once before the first edit, since
  an edited net has no parasitics until it is routed and timing then reads it as if it had no
  wire.
- Leaf nets that clock only registers get delay buffers at their driver's input while their mean
  lies over half a buffer before the upper quartile, no register passing the 90th percentile and
  the launched paths keeping 10 ps of setup slack.
- A gate buffer that drives only split buffers is taken out, and its split buffers hang on the
  gate's output.
- After clock edits, the routed repair runs a second time on the routed and extracted layout.

Trials
======

.. list-table::
   :header-rows: 1

   * - run
     - clock edits
     - flow's figures after routing (SS setup, FF hold, range of top register arrivals)
     - flat design, SS
     - flat design, FF
   * - clock-trim-1
     - 112 leaf nets lifted by one buffer, 210 delay chains trimmed, 20 gate buffers taken out;
       one repair pass (691 hold buffers)
     - -9.9 ps, -9.7 ps, 359.7 to 493.7 ps
     - skew 88.8 ps (from ``u_coh.gen_sums[9].sum_i[2]`` to ``u_coh.gen_sums[10].sum_i[2]``)
     - hold -6.9 ps, 12 endpoints, scan inputs to the first flops of chains under lifted nets
   * - clock-trim-2
     - the same, then a second repair pass on the extracted layout (511 hold buffers) and a
       second routing
     - -9.3 ps, +7.1 ps, 359.8 to 494.3 ps
     - skew 89.5 ps; setup +9.6 ps, hold +15.2 ps
     - setup +160.5 ps, hold +7.1 ps (func); hold +7.1 ps (shift)

clock-trim-1 ran the repair stage on the fourth closure run's ``route.odb``; clock-trim-2 ran the
second pass on clock-trim-1's database, in a session of its own. The flow's -9.3 ps at SS is the
top's budget-view timing of ``u_group0/ps_valid``, which the closure run's sign-off reads at
+6.8 ps. The flat figures come from the project's ``scripts/clock_report.tcl`` and
``scripts/flat_timing.tcl`` on the trial's netlist and the flow's extraction, with the partitions'
sign-off extraction of the fourth closure run. At TT, the same flat clock report gives 67.2 ps
(89.5 ps in the fourth closure run). The project's clock report, as changed after commit cc120b3 to add the
late arrival at the first cell inside each partition, gives 290.6, 291.2, 292.8 and 288.5 ps at SS
for ``u_group0`` to ``u_group3`` on clock-trim-2's layout (``delaybuf_0_/A`` of each).

``signoff run signoff/pcf_top.toml --only size,equiv,structure,crossings,placement,macros,grid,
routing,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
levels,goals -j 4`` on clock-trim-2's GDS and netlist, with the fourth closure run's partition
views and sign-off report, passed every check that it ran but ``goals``, which failed because the
bench that measures ``bench_cycles_per_point`` was left out of the run::

   SIGNOFF FAIL pcf_top (not signed off): 21 passed; failed: goals; not run: lock, design, bench,
   coverage, mutants, gatesim, rtl, frozen, antenna, rebuilt, faults, record

Its figures: setup +9.6 ps, hold +7.1 ps, IR drop 1.39%, no DRC marker, 3,940.5 um² of cells
(3,864.5 um² in top-signoff-7). Shift at SS, the port
budgets, the gate-level runs and the assembly with the ECO partition were not run on the trials;
the sixth closure run judged them from a clean build, and they passed (``closure-run-6.rst``).

Seventh closure run: the trim's own moves, and a leaf buffer beside its registers
=================================================================================

The seventh closure run (``closure-run-7.rst``, commit 70f4233) failed the top's port skew and
clock slew at sign-off and the flat skew at SS (125.8 ps). Its trim log and layout gave three
causes:

- A gate that the trim lifted (``u_regs.u_forward_gate``, one buffer) also had its leaf lifted
  (``clock_leaf_56``, two buffers), both from the arrivals read before either edit, which put
  ``u_regs.forward_wdata[16]`` at 507.6 ps, the latest of the top.
- The gate buffers that the trim took out above split leaves (22) were not counted in its plan,
  and one of them put ``u_regs.request_wdata[8]`` 66 ps before its port's mean.
- The tree builder's leaf buffer ``clkbuf_3_5_0_clock_tap_east_net_regs`` stood at x = 484.1 um,
  14.6 um west of the westmost of its 18 registers (498.7 to 536.5 um), and gave 71.6 ps of clock
  slew at TT at ``u_linebuf.capture_bank``.

Changes at commit c39dd0a (``flow/lib/clock_trim.tcl``, ``flow/pcf_top/eco.tcl``,
``flow/lib/clock_balance.tcl``, ``flow/pcf_top/clock.tcl``): every trim step reads the arrivals
as the steps before it moved them (a shift kept by pin name), and the launch and capture slack
less those moves; a gate buffer above split leaves comes out only where its registers reach past
the 90th percentile and stay at or after the median less the buffer's delay; the steps run as gate
lifts, gate buffer removal, chain trims, leaf lifts; the step of a delay buffer is read once
before any edit. At the tree stage, a leaf buffer that drives only registers and gates moves to
their centroid where that cuts its longest reach by over 5 um.

Trials, both at 4 threads from a worktree of commit 70f4233 with only these files changed, on the
seventh run's databases and partition views:

- trial F, the routed repair stage on the seventh run's ``route.odb``: the trim read the registers
  at 397.2 to 471.1 ps at SS, lifted 2 gates by one buffer each, took out no gate buffer (27 kept),
  trimmed 20 chains by one buffer each and lifted 195 leaf nets by one buffer each; it planned 412.2
  to 471.1 ps. The flow's report after the stage gives setup -5.5 ps at SS and hold +4.1 ps at
  FF; its worst path was not read. The flat clock report was
  not run on this trial.
- trial G, the tree stage and global route on the seventh run's ``placed.odb``: 16 leaf buffers
  moved, ``clkbuf_3_5_0_clock_tap_east_net_regs`` to x = 512.2 um. On the placement estimate at SS
  (a probe of ``slew_max`` at every register clock pin, on both ``grt.odb``), the worst register
  clock slew reads 45.8 ps against 67.3 ps, and ``capture_bank`` 31.8 ps against 67.3 ps.

The eighth closure run (``closure-run-8.rst``) built commit c39dd0a from a clean clone: sign-off's
clock slew 34.79 ps at TT and port skew 40.2 ps in the top, and the flat skew 84.9 ps at SS.
