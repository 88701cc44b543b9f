========
Releases
========

Each release of Plumbago-PCF is named by a commit, and its figures come from one ``make signoff``
from a fresh clone, as the table below gives. The README holds the targets table of the current
release. We keep here the verdicts and power of each release, what releases 1.1 and 1.2 changed, the open
items in full, the CI timings of earlier commits, the build targets in detail and the layout of the
repository.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - commit
     - figures from
     - record
   * - 1.0
     - f63b67c
     - sixth closure run, ``make signoff`` at commit d588768
     - ``closure-run-6.rst``, ``power-1.0.rst``
   * - 1.1
     - c39dd0a, with its records up to fcd0404
     - eighth closure run, ``make signoff`` at commit c39dd0a
     - ``closure-run-8.rst``, ``power-1.1.rst``
   * - 1.2
     - 1c0e573, with its records after it
     - twelfth closure run, ``make signoff`` at commit 1c0e573 (an earlier build at 6c17ba4, the
       eleventh closure run, missed one line of the project's checks)
     - ``closure-run-12.rst``, ``closure-run-11.rst``, ``closure-run-10.rst``, ``outline-1.2.rst``,
       ``clock-slew.rst``

Release 1.2
===========

Release 1.2 shrinks both outlines to the locked die areas with new power goals (partition at most
10,850 um² and 13.0 mW of logic power, top at most 80,500 um² and 4.8 mW), and adds the clock-path
transition limit, the hold margin at its cause, the mask ECO's clock wire keep-outs, the 500 ps
``cfg_rdata`` budget in the partition's flow SDC and the routed repair's clock gate resize. It is
the build of commit 1c0e573. The twelfth closure run, ``make signoff NUM_THREADS=10`` from a fresh
clone at 1c0e573 with an empty build folder (``closure-run-12.rst``, 2 h 49 min), built both levels
and the mask ECO to GDS, ran all four sign-off configurations, the project's checks on both
assemblies and the hand-off, and ended with exit code 0. ``signoff run --release`` then ran to its
end on all four configurations of the same build, each with its own ``--out`` (release-1.2).

.. list-table:: Verdicts of release 1.2
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run --release``
     - figures
   * - ``pcf_group``
     - ``SIGNOFF PASS pcf_group: 27 passed``
     - ``SIGNOFF PASS pcf_group: 28 passed`` in 1,265 s at 2 jobs
     - die 10,757 um² (12,632 um² in release 1.1, 14.8% less), logic power 12.512 mW against the
       13.0 mW goal (12.329 mW in release 1.1), setup +22.7 ps at SS, hold +16.6 ps at FF
   * - ``pcf_group_eco``
     - ``SIGNOFF PASS pcf_group_eco: 28 passed``
     - ``SIGNOFF PASS pcf_group_eco: 29 passed`` in 1,280 s at 2 jobs
     - the mask ECO on that partition, 867 cells added and 55 removed; logic power 12.621 mW,
       setup +3.0 ps, hold +14.1 ps
   * - ``pcf_top``
     - ``SIGNOFF PASS pcf_top: 28 passed``
     - ``SIGNOFF PASS pcf_top: 29 passed`` in 1,494 s at 7 jobs
     - die 78,540 um² (87,998 um² in release 1.1, 10.7% less), the top's own logic power 4.468 mW
       against the 4.8 mW goal (4.447 mW in release 1.1), the die 153.55 mW, setup +10.3 ps at SS,
       hold +8.6 ps at FF
   * - ``pcf_top_eco``
     - ``SIGNOFF PASS pcf_top_eco: 28 passed``
     - ``SIGNOFF PASS pcf_top_eco: 29 passed`` in 1,514 s at 7 jobs
     - on the GDS streamed with the ECO partition, the die 154.01 mW

The project's checks passed all 45 lines with the frozen partition and all 39 with the ECO
partition: flat timing, flat clock insertion, skew (98.4 ps at SS) and slew (72.2 ps at SS), the
port budgets and the gate-level runs of the top among them. The hand-off holds 42 files in
``build/handoff``, listed with their sha256.

The eleventh closure run, at commit 6c17ba4 (``closure-run-11.rst``), passed sign-off at all four
levels and at a release with the same partition, but the flat clock report of its top read 81.7 ps
at SS at one pin, ``gclkbuf_72/A``, against 80 ps. Commit 1c0e573 adds the routed gate resize
that closes it (``clock-slew.rst``, section The routed gate resize).

The layout pictures in this folder (``pcf_group_routed.png``, ``pcf_group_eco_routed.png`` and
``pcf_top_routed.png``) are those of the twelfth closure run.

Open at release 1.2:

- The ECO moves the partition's latest register at SS by 3.4 ps (213.2 to 216.6 ps), where the
  specification asks for no move.
- Flat skew at SS passes by 1.6 ps (98.4 ps against 100 ps): the top's balance and routed trim
  level arrivals by quantiles, not by the register pairs that paths join, and a trial that changed
  the tree stage's slew target read 115.9 ps.
- The top keeps 1,222 ``BUFx2`` delay buffers, 0.788 mW or 17.6% of its logic power.
- Sign-off's drc runs its deck on 36 of the partition's 120 windows (its default seed). The other
  windows were not checked.
- Mutants survive at a release, where only the design's own testbench counts (top 93.3% and 90%,
  patched top 90% and 90%, partition 90% and 80%, ECO partition 90% and 75%).

Release 1.1
===========

Release 1.1 takes the logic power down at both levels with the same function, clock, outline and
limits as release 1.0. It is the build of commit c39dd0a, and the commits after it up to fcd0404
add only its records. The eighth closure run, ``make signoff NUM_THREADS=10`` from a fresh clone at
commit c39dd0a with an empty build folder (``closure-run-8.rst``, 4 h 13 min, exit code 0), built
both levels and the mask ECO to GDS, ran all four sign-off configurations, the project's checks on
both assemblies and the hand-off. ``signoff run --release`` then ran to its end on all four
configurations of the same build, each with its own ``--out``, the four side by side
(release-1.1).

.. list-table:: Verdicts of release 1.1
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run --release``
     - figures
   * - ``pcf_group``
     - ``SIGNOFF PASS pcf_group: 27 passed`` (group-signoff-14)
     - ``SIGNOFF PASS pcf_group: 28 passed`` in 2,367 s at 2 jobs
     - logic power 12.329 mW against the 16.1 mW goal (18.976 mW in release 1.0, 35.0% less),
       setup +28.6 ps at SS, hold +1.5 ps at FF
   * - ``pcf_group_eco``
     - ``SIGNOFF PASS pcf_group_eco: 28 passed`` (eco-signoff-7)
     - ``SIGNOFF PASS pcf_group_eco: 29 passed`` in 2,429 s at 2 jobs
     - the mask ECO on that partition, 876 cells added and 53 removed; logic power 12.451 mW
       against 16.1 mW (19.14 mW in release 1.0)
   * - ``pcf_top``
     - ``SIGNOFF PASS pcf_top: 28 passed`` (top-signoff-10)
     - ``SIGNOFF PASS pcf_top: 29 passed`` in 3,344 s at 5 jobs
     - the top's own logic power 4.447 mW against the 6.7 mW goal (7.922 mW in release 1.0, 43.9%
       less), the die 152.79 mW (182.93 mW, 16.5% less), setup +11.7 ps at SS, hold +7.4 ps at FF
   * - ``pcf_top_eco``
     - ``SIGNOFF PASS pcf_top_eco: 28 passed`` (top-eco-signoff-5)
     - ``SIGNOFF PASS pcf_top_eco: 29 passed`` in 3,355 s at 5 jobs
     - on the GDS streamed with the ECO partition, the die 153.29 mW

The routed ``pcf_group`` database of group-signoff-14 is the new frozen base of the mask ECO. The
project's checks passed 45 of 45 with the frozen partition and 39 of 39 with the ECO partition,
flat timing, flat skew (84.9 ps at SS), port budgets and the gate-level runs of the top included.
The hand-off holds 42 files in ``build/handoff``, listed with their sha256, with the partition GDS
before and after the ECO.

The layout pictures of the eighth closure run are kept with the prefix ``closure-run-8-``. ``pcf_group_routed.png``
shows one partition after detailed routing, with the four sample SRAMs at the north ends of their
lane columns, their pin edges facing the lane logic, and the partial sums leaving along the south
edge. ``pcf_top_routed.png`` shows the top level, with the four partitions in a row along the
north edge and the strip of top logic below them, the two line-buffer SRAMs at its east end.
``pcf_group_eco_routed.png`` shows the partition after the mask ECO. Release 1.0's pictures are
those of commit f63b67c.

What release 1.1 changed
------------------------

Flow. The partition is mapped for area with the kit's fractional-drive cells, inside its frozen
outline. Its gate buffers and gates are sized by load, within a clock slew limit, and balanced to a
common arrival after the tree. Hold repair uses the kit's LVT delay cells first, slew repair stops
at ``BUFx6f``, and power recovery runs at global route. The top's delay chains are made of
``BUFx2``, the tree builder's leaf buffers move to their registers' centroid, and the top's routed
clock trim counts the moves of its own edits (``top-clock-trim.rst``). Every detailed route keeps
V1 off a cell's own pin cuts, in place of the DRC marker list of one old layout
(``drc-prevention.rst``). The DRC repair stage now finds no list and leaves the layout as routed.
The mask ECO repairs setup on its own cells and buffers the new loads of weak frozen drivers at the
driver.

RTL. The CORDIC carries direction bits in place of the angle (160 flops fewer a partition, the
same phase for every input, review row P-2), and ``pcf_group`` refuses any ``LANES`` but 4 (row
P-1). The latency stays 43 cycles and the design bit-exact with the model.

Documents. The power of release 1.0 by unit and kind is in the specification's section Logic
power, and the integration notes are at release 1.1's figures, each with its run.

Power, release 1.0 against release 1.1
--------------------------------------

Logic power on the workload at TT, by kind, from sign-off's power tables broken down by
``make power-breakdown-group`` and ``make power-breakdown-top`` (sixth closure run against eighth).
``power-1.0.rst`` and ``power-1.1.rst`` give the same figures and those by unit.

.. list-table:: Logic power by kind, mW
   :header-rows: 1

   * - kind
     - ``pcf_group`` 1.0
     - ``pcf_group`` 1.1
     - ``pcf_top`` 1.0
     - ``pcf_top`` 1.1
   * - sequential
     - 6.687
     - 5.495
     - 1.157
     - 1.164
   * - clock network
     - 3.193
     - 1.975
     - 5.473
     - 2.039
   * - combinational logic
     - 7.304
     - 3.777
     - 0.533
     - 0.532
   * - hold buffers
     - 0.626
     - 0.734
     - 0.260
     - 0.217
   * - slew buffers
     - 0.943
     - 0.193
     - 0.044
     - 0.038
   * - port and wire buffers
     - 0.208
     - 0.152
     - 0.451
     - 0.452
   * - scan enable and repair buffers
     - 0.015
     - 0.002
     - 0.004
     - 0.006
   * - total
     - 18.976
     - 12.328
     - 7.922
     - 4.447

.. list-table:: Logic power by unit, mW
   :header-rows: 1

   * - unit
     - 1.0
     - 1.1
   * - ``pcf_group`` CORDIC (four lanes)
     - 10.435
     - 6.328
   * - ``pcf_group`` phasor
     - 2.102
     - 1.094
   * - ``pcf_group`` accumulators
     - 2.266
     - 1.258
   * - ``pcf_group`` serializer
     - 0.977
     - 0.765
   * - ``pcf_group`` write path
     - 1.853
     - 1.724
   * - ``pcf_top`` delay chains (896 ``BUFx12f`` in 1.0, 1,064 ``BUFx2`` in 1.1)
     - 3.667
     - 0.642
   * - ``pcf_top`` ``u_regs``
     - 1.094
     - 0.566
   * - ``pcf_top`` ``u_coh``
     - 2.777
     - 1.748
   * - ``pcf_top`` ``u_linebuf``
     - 0.807
     - 0.414

Closed at release 1.1
---------------------

- Specification, interface, integration notes, port budgets and design review (``doc/``), with the
  review rows of both releases.
- Bit-exact model with floating-point reference and error budget, and testbench cases generated
  from it, the mask included. The locked testbench and workload of release 1.0 run unchanged.
- ``SIGNOFF PASS`` for ``pcf_group``, ``pcf_group_eco``, ``pcf_top`` and ``pcf_top_eco``, the power
  goals included, and every project check passing, from one clean ``make signoff`` (eighth closure
  run, commit c39dd0a), and ``signoff run --release`` passing on all four configurations of that
  build.
- Flat setup and hold at SS, TT and FF in both modes, insertion, skew across the hierarchy, Vt
  share, IR drop and the port budgets in four contexts, on both assemblies, as in release 1.0.

Open at release 1.1
-------------------

- The ECO moves both ends of the partition's insertion range later at SS (latest 210.6 to
  213.3 ps, earliest 150.0 to 150.4 ps), from the load of the new branches on the shared tree,
  where the specification asks it to move neither end (``signoff/pending``).
- The flat clock report reads 114.4 ps of slew at SS at a clock tree pin (179.6 ps in release 1.0).
  The SDC sets no clock transition limit, so the report gives it without judging it. Sign-off's
  clock checks pass (34.8 ps at TT in the top).
- The top's delay chains (1,064 ``BUFx2``, 0.642 mW) stay. A register tree balanced against the
  partitions' clock pins without chains has not been built. The top's datapath RTL is unchanged in
  this release.
- Sign-off's drc runs its deck on 36 of the partition's 143 windows (its default seed). The other
  windows were not checked.
- Mutants survive at a release, where only the design's own testbench counts
  (``closure-run-8.rst``). In the partition these are clock gate reset and test terms and valid
  bits stuck at 1 (90% and 80%, ECO partition 90% and 75%). In the top they are
  ``u_sched.point_index[1]`` in the line-length test and the same partition kinds (93.3% and 90%,
  patched top 90% and 90%, with the reset constant of ``read_word``). Each configuration passes
  its bars. The testbench is locked while power is pushed, so no test was added for them. They are
  listed, not killed.
- Sign-off builds the bench with Verilator without assertions, so the RTL's latency assertion runs
  only in the project's own latency check (``make latency``, 43 cycles over 2,541 points).
- The simulation-only assertion guard is repeated in five top RTL files.
- Planned cell counts were low. ``pcf_group`` synthesises to 28,200 cells (plan 26,000) and the
  top's own logic to 19,369 (plan 15,000).

Release 1.0
===========

Release 1.0 stands at commit f63b67c, from which ``make signoff`` rebuilds it. Its figures are
those of the sixth closure run, ``make signoff`` at commit d588768 (``closure-run-6.rst``). The
four configurations gave SIGNOFF PASS, and the project's checks passed 45 of 45 and 39 of 39.
``signoff run --release`` passed on the frozen and ECO partition and on ``pcf_top``, and was not
run to its end on ``pcf_top_eco``.

CI timings
==========

Each row is ``.ci/run`` from a fresh clone with an empty HOME and only PATH set. CI is held to 20
minutes.

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - time
     - machine load
   * - 7efcb31
     - ``ci: 10 passed, 0 failed``
     - 751 s
     - idle, within the 20 minutes
   * - 7c5e172
     - ``ci: 10 passed, 0 failed``
     - 1,243 s
     - beside a top flow of 10 threads, a mask ECO of 4 and a sign-off run of 3 jobs, over the 20
       minutes under that load
   * - a9ba48a
     - ``ci: 10 passed, 0 failed``
     - 959 s
     - beside two flow runs of 8 threads
   * - de94303
     - ``ci: 10 passed, 0 failed``
     - 1,215 s
     - beside two sign-off runs of four jobs each, over the 20 minutes under that load
   * - 1c0e573
     - ``ci: 10 passed, 0 failed``
     - 632 s
     - at nice 10 beside a flow run of 10 threads and a top trial of 10; PATH, ``FLOW_HOME`` and
       ``PYTHON_EXE`` set

Build targets in detail
=======================

``make ci`` runs the lock check, the model's tests and cases, the design, bench, coverage and mutant
checks at both levels for the frozen design and for the mask's patched copy (``make eco-src``), the
partition flow through placement with its floorplan and scan check and early sign-off, and the
top's early sign-off on its synthesised netlist against the partition's placed views. Its last line
is ``ci: N passed, M failed``.

Both levels run one block flow, ``flow/lib/block.mk`` (``make <stage>-group``,
``make <stage>-top``), with the stages synth, floorplan, place, cts, grt, route, eco, drc, final and
gds. The eco stage repairs on extracted parasitics. The drc stage routes again the nets at the
markers of a sign-off run on the current layout, where a block lists them in
``flow/<block>/drc_markers.txt``, and no block lists any now. Every detailed route keeps V1 cuts off
the cells' own pin cuts while it runs.

- ``make gds-group`` routes the partition and writes its GDS and routed views into
  ``build/pcf_group/views/final``. The placed views of ``make views-group`` go to
  ``views/placed``.
- ``make gds-top-routed`` builds the top on the routed views, ``make views-top-routed`` writes the
  top's own views, and ``make signoff-group`` and ``make signoff-top`` sign each level off.
- ``make handoff`` gathers the hand-off views of the frozen partition, the ECO partition and the
  top into ``build/handoff`` and fails on any missing file.
- ``make checks`` runs the project's own checks (scan shift, four-state runs, the random-start run
  of the routed netlists, Vt share, utilisation, latency, clock report, flat timing and the
  partition port budgets in every context) and lists each result in ``build/checks/summary.txt``.
- ``make checks-eco`` runs the same checks on the ECO partition and the top assembled with it. It
  leaves out the floorplan checks, since the ECO partition has no placed database, and the top's
  own utilisation and Vt share, which are unchanged.
- ``make eco-layout`` runs the mask ECO stage on the frozen partition in ``build/pcf_group`` (at
  ``ECO_THREADS``, 4 by default), ``make signoff-eco`` signs the ECO partition off, and
  ``make signoff-top-eco`` signs off the top with the ECO partition's views.
  ``make -f eco/layout.mk eco-group FROZEN_DIR=<folder>`` runs the stage on another frozen build.
- ``make stage-power-group STAGE=grt`` (or ``placed``, ``cts``, ``route`` with ``SPEF=...``) and
  ``make stage-power-top`` report the logic power of a flow stage on the testbench's workload.
  ``make power-breakdown-group`` and ``make power-breakdown-top`` break sign-off's power tables down
  by unit and kind into ``build/checks/power``.
- ``make eco-src`` writes the mask's patched RTL and testbench to ``build/eco/src``, and
  ``signoff/pcf_group_eco.toml`` and ``signoff/pcf_top_eco.toml`` judge that copy.

``make signoff`` rebuilds both levels from a clean checkout to GDS and runs the mask ECO on the
routed partition. It signs off the frozen partition, then builds the ECO partition and signs it
off, beside the top's build. Then it signs off the top and the top with the ECO partition side by
side. The project's checks run on both assemblies (``build/checks/summary.txt`` with the frozen
partition, ``build/checks-eco/summary.txt`` with the ECO partition), and ``make handoff`` follows.
It fails unless every line of both summaries passes, each holding its sign-off verdicts, and the
hand-off is written. It takes hours and runs outside CI.

Runs are made at 10 threads (``NUM_THREADS=10``). The routed-repair stage gave different results
at 8 and 10 threads on the same database. The project's checks run ``CHECK_JOBS`` at a
time (4 by default). ``build/`` is a local folder, never committed. Every stage is redone when the
content of its inputs changes.

Layout of the repository
========================

.. list-table::
   :header-rows: 1

   * - folder
     - content
   * - ``rtl/``
     - SystemVerilog RTL, one module per file
   * - ``tb/``
     - self-checking top-level testbench
   * - ``model/``
     - bit-exact Python model, floating-point reference, error budget, case generator
   * - ``tests/cases/``
     - testbench cases written by ``model/gen_cases.py``
   * - ``tests/models/``
     - simulation models of the SRAM macro and the clock-gate cell
   * - ``tests/power/``
     - the dump module of the stage power report
   * - ``constraints/``
     - SDC by level and mode (``func``, ``shift``) and the flow variants
   * - ``flow/``
     - Tcl flow library (``flow/lib``) and per-block settings and scripts
   * - ``scripts/``
     - scan swap and stitch, floorplan check, CI driver, the project's own checks, power breakdown
       and stage power report
   * - ``signoff/``
     - sign-off configurations, locked limits and the open-items list (``signoff/pending``)
   * - ``doc/``
     - specification, interface, integration notes, port budgets, design review
   * - ``runs/``
     - table of runs, run records, layout pictures
