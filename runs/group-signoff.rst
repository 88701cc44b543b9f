=======================
pcf_group, sign-off run 1
=======================

The first full ``signoff run signoff/pcf_group.toml`` on the routed partition of run group-route-1
(commit 3a09af8), at 8 cores. Every check passed except two::

    ir      drop/VDD  0.87743 % (at most 0.5), 6.14 mV at macro_clkbuf_3_0 (102.654, 101.25)
            drop/VSS  0.71657 % (at most 0.5), 5.02 mV at gen_lane[3].u_lane.u_serializer.u_gate.u_icg
            static, with ideal supplies: VDD over its 19 pin shapes on M6; VSS over its 19 pin shapes on M6
    record  runs/signoff.csv has no row for pcf_group: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func (SS / TT / FF)
     - +4.8 / +52.2 / +71.9 ps
   * - hold slack, func (SS / TT / FF)
     - +18.8 / +11.5 / +7.5 ps
   * - clock latency, mean at SS
     - 206 ps
   * - clock skew (sign-off's figure)
     - 36 ps
   * - clock-pin slew at TT
     - 25.1 ps (limit 60)
   * - power on test=workload at TT
     - 43.1 mW, of which the four SRAMs 22.0 mW (an estimate from the 2.5 mW a macro)
   * - placed cells, cell area
     - 32,148, 4,419 um²
   * - utilisation
     - 60.0%

The passing checks include gatesim on the synthesised and the final netlist from three random starts
and all ones, equiv (3,358 of 3,358 registers proved), rtl, structure, crossings, drc on 36 of the
die's 143 windows, lvs (metal traced to every pin, no device extraction on ASAP7), electrical and
the clock checks.

The drop peaks at the north-east corner, at the SRAM clock buffers and the lane 3 serializer, the
points farthest from the M6 pin shapes. The partition grid needs more M5/M6 strap area or more M6
pins before it meets its share. Both misses are listed in ``signoff/pending``. Not run here: the
top level, flat timing and the project's own clock report.


=========================
pcf_group, sign-off runs 2 and 3
=========================

Full ``signoff run signoff/pcf_group.toml --record`` on the partition of route run 2 (commit
78a2cef, M5 straps every 2.7 um), at 4 and then 3 cores. Run 2 passed every check, ir included,
but failed on the two rows of ``signoff/pending`` that no longer had a miss under them::

    FAIL  ir      fail pending/*: nothing fails under the pending row pcf_group:ir: remove the row
    FAIL  record  fail pending/*: nothing fails under the pending row pcf_group:record: remove the row

Both rows were removed, and run 3 gave ``SIGNOFF PASS pcf_group: 27 passed``. It wrote the figures
in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 3
   * - IR drop, VDD / VSS
     - 0.88% / 0.72%
     - 0.28% / 0.25%
   * - setup slack, func (SS / TT / FF)
     - +4.8 / +52.2 / +71.9 ps
     - +13.3 / +51.6 / +71.6 ps
   * - hold slack, func (SS / TT / FF)
     - +18.8 / +11.5 / +7.5 ps
     - +31.7 / +20.1 / +9.9 ps
   * - output hold at FF (worst output)
     - 
     - +41.5 ps
   * - clock latency, mean at SS; skew (sign-off's figure)
     - 206 ps; 36 ps
     - 206 ps; 36 ps
   * - power on test=workload at TT
     - 43.1 mW
     - 43.3 mW
   * - utilisation
     - 60.0%
     - 60.4%

The mutant check passed with three survivors, all functionally silent: a clock gate's reset term
inverted, a clock gate's test enable stuck at 1 (both only clock a stage more often), and a CORDIC
stage's valid reset value. They are listed in the README. drc ran on 36 of the die's 143 windows.


===========================
pcf_group, sign-off run 4
===========================

The same partition database as run 3, signed off again at 8 cores after the ``cfg_rdata`` output
budget became 500 ps (``doc/budgets.rst``; the sign-off SDCs and ``signoff/pcf_group.toml``
changed, the flow SDC and the layout did not). It gave ``SIGNOFF PASS pcf_group: 27 passed`` and
rewrote the partition's rows of ``runs/signoff.csv``.



===============================
pcf_group, sign-off runs 5 and 6
===============================

The partition of route run 3 (``runs/group-route.rst``), signed off at 4 cores with ``--record``.

Run 5 failed routing (2,192 corner-spacing findings on M2 to M5), drc (9,574 ``V1.M2.EN.2``, 584
``M3.S.6``, 99 ``M2.S.6``, 2 ``V1.S.3``) and ir. The router had ended with no markers, but the
routed-repair stage had written its database after extraction, which drops the router's patches:
22,270 nets of ``eco.odb`` differed in wire length from ``route.odb``. The stage now copies the
routed database when it repairs nothing and writes its own database ahead of extraction when it
does. The timing views came out byte for byte as before, since extraction reads the wires without
the patches in either case, so the top did not have to start again.

Run 6, on the database with its patches, gave::

    SIGNOFF FAIL pcf_group (not signed off): 27 passed; failed: ir
    fail drop/VSS: 0.53614 % (at most 0.5), 3.75 mV at clkbuf_1_1__f_clk (64.26, 71.28)
    pass drop/VDD: 0.26429 % (at most 0.5), 1.85 mV at macro_clkbuf_3_0 (102.654, 101.25)

The worst VSS point is a ``BUFx16f`` of the tree above the clock gates, legalised at the west end of
a row that stops at an SRAM's keep-out. In the current file of the drop analysis, the VSS M5 straps
near it carry current at x = 60.78 and 66.18 um and none at 63.48 um, where the 2.7 um pitch would
put one, so the cell draws over about 2.5 um of M2 rail (read from the current file, not from the
grid itself). The same row ends at x = 64 um carry the next
worst points (2.8 mV). Run 4 had no large clock buffer at those row ends and read 0.25%. The grid or
the placement at those row ends needs a fix, which means rebuilding the partition; it is open.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 4
     - run 6
   * - setup slack, worst corner and mode
     - +13.3 ps
     - +18.3 ps
   * - hold slack, worst corner and mode
     - +9.9 ps
     - +8.8 ps
   * - IR drop VDD / VSS
     - 0.28% / 0.25%
     - 0.26% / 0.54% (missed)
   * - power on test=workload at TT
     - 43.3 mW
     - 41.0 mW
   * - cell area
     - 
     - 4,364.5 um²


========================================================
pcf_group, sign-off run 7 (closure run, first partition)
========================================================

The full sign-off command on the partition of the closure run (commit 3a23a36, built from an empty
build folder; the rows east of the SRAMs start under a VSS strap), at 4 jobs beside the top's
build, with ``--record``. Verdict::

    SIGNOFF FAIL pcf_group (not signed off): 25 passed; failed: ir, drc

The drop is met with room: 0.225% on VDD and 0.238% on VSS (1.67 mV at ``hold5187``, the north
edge of lane 3), against 0.536% on VSS in run 6. ir still failed, because the pending row of run
6's miss was still listed (``nothing fails under the pending row pcf_group:ir: remove the row``);
the row is gone. drc failed on one marker of V1.S.2, the corner spacing of two V1 cuts with M2
end-caps, at (94.88, 23.93) in the 36 windows of 143 that the deck ran on. The cuts are the pin
access of ``clknet_leaf_11_clk`` and a neighbour, ``net3435``. The router does not model the rule.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 6
     - run 7
   * - setup slack, worst corner and mode
     - +18.3 ps
     - +16.7 ps
   * - hold slack, worst corner and mode
     - +8.8 ps
     - +10.2 ps
   * - IR drop VDD / VSS
     - 0.26% / 0.54% (missed)
     - 0.225% / 0.238%
   * - power on test=workload at TT
     - 41.0 mW
     - 41.0 mW
   * - cell area
     - 4,364.5 um²
     - 4,367.5 um²
   * - drc
     - pass
     - 1 marker of V1.S.2

The flow now has a DRC repair stage between the routed repair and fill (``flow/lib/run_drc_eco.tcl``).
It routes again every net within 0.1 um of a marker listed in ``flow/pcf_group/drc_markers.txt``,
which ``scripts/drc_markers.py`` writes from a sign-off run's report (here run 7: one marker, two
nets). The layout is the same at a fixed thread count from the same inputs, so the committed list
applies to every rebuild of this partition; a changed layout needs a new list from its own run.


=================================================================
pcf_group, sign-off run 8 (closure run, after the DRC repair)
=================================================================

The same command on the partition after the DRC repair stage had routed the two marked nets again
(commit 47bfaae), at 4 jobs beside the top's build. Verdict::

    SIGNOFF FAIL pcf_group (not signed off): 26 passed; failed: drc

Every check but drc passes: setup +16.6 ps, hold +10.2 ps, IR drop 0.225% and 0.238%, power 41.0 mW
at TT, clock slew 27.9 ps at TT against 60 ps. drc failed on the same V1.S.2 marker at
(94.88, 23.93): routed again, the two nets took the same pin access, and the cuts came back where
they were. The cuts sit at the shared row edge of two stacked ``ICGx6p67DC`` gates. The DRC repair
stage now also moves the first cell with a pin at a marker by one or two sites into free space of
its row and routes all of that cell's nets again; that version is on trial, and the row
``pcf_group:drc`` stays in ``signoff/pending`` until a sign-off run shows the marker gone.

A trial of the repair stage that moves a cell, on the closure run's partition at 4 threads
(``gen_lane[2]...gen_stage[6].u_stage.u_gate.u_icg`` moved by 0.054 um, five nets routed again,
0 router markers), with ``signoff run --only drc`` on a configuration of its own pointed at the
trial's files, read::

    FAIL  drc  fail rule/V1.S.2: 1 of '...' at (92.88, 23.93) in pcf_group; stock blocks have none

The marker moved with the gate, from its east part to its west end: both markers lie on pins of
that ``ICGx6p67DC`` at its north edge, next to the cells of the row above. Moving the cell does not
remove the cause, so the row ``pcf_group:drc`` stays open. Candidates for the next round are to keep
the large gates' north-edge pins apart from the row above at placement, or to give the router pin
access that keeps V1 off those pin ends.


=======================================================
pcf_group, DRC repair with a cut keep-out (drc trial 3)
=======================================================

A closer look at the marker put it elsewhere than the rows above say. The ``ICGx6p67DC`` cell
carries V1 cuts and an M2 strap in its own ``CLK`` pin, with a short M1 finger beside each end cut.
The marker box (94.878 to 94.888, 23.919 to 23.943) runs from the corner of the pin's east cut, at
mid-height of the cell, to a cut that the router dropped on that finger for the same net. The two
cuts belong to one net, and the router keeps no corner spacing between a cut of its own and a cut
inside a cell. Moving the cell by a site changed which finger lined up with the routing grid, so
the router took the west finger instead.

The DRC repair stage now leaves the cell in place. For each listed marker it finds the one pin cut
that the marker touches and puts a V1 obstruction over the marker, widened by 50 nm, on the side
away from that cut; it routes the marked nets again and removes the obstructions before it writes
the database. On the closure run's partition at 4 threads (``build/drcfix3``, commit 7f1db7f)::

    [INFO FLW-0805] V1 keep-out 94.828 23.869 94.887 23.993 at marker 94.878 23.91925 94.888 23.94275.
    [INFO FLW-0803] 2 nets at DRC markers routed again: clknet_leaf_11_clk, net3435
    [INFO DRT-0199]   Number of violations = 0.

The router's count fell from 26 to 14 and then to 0 over three passes, and the stage took 50
minutes at 4 threads. ``signoff run --only drc`` on a configuration pointed at the trial's files
gave::

    PASS  drc          3 of 3 items passed, 1415 s

on the same 36 windows as run 8, whose unjudged markers in the stock rules are unchanged (15,577)
less the V1.S.2 marker. The full sign-off of this layout comes from the second closure run.


===========================================================
pcf_group, sign-off run 9 (second closure run): SIGNOFF PASS
===========================================================

``make signoff NUM_THREADS=10`` in a fresh clone with an empty build folder, started at commit
1220ad2 (``runs/closure-run-2.rst``). The partition's stages through the routed repair gave a
database identical to the first closure run's (the same ``route.odb``, byte for byte), and the DRC
repair stage placed the same keep-out as its trial and routed the two nets again with 0 router
markers in 16 minutes. Sign-off ran at 4 jobs beside the top's build::

    SIGNOFF PASS pcf_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - setup at SS
     - +16.6 ps
     - +16.6 ps (``scan_in[1]`` to a CORDIC stage's scan input)
   * - hold
     - +10.2 ps
     - +10.2 ps
   * - IR drop, VDD / VSS
     - 0.225% / 0.238%
     - 0.225% / 0.238%
   * - judged DRC markers
     - 1 (V1.S.2)
     - 0, on the same 36 of 143 windows
   * - power at TT, ``test=workload``
     - 41.0 mW
     - 41.0 mW
   * - clock slew at TT / port skew at SS
     - 27.9 ps / 18.3 ps
     - 27.9 ps / 18.3 ps
   * - mutants, all / control
     - 90% / 80%
     - 100% / 100%, with the gate monitor's reset check

This run's partition database is the frozen base of the mask ECO. The sign-off's own drc draws 36
windows of the die with its default seed, so the other 107 windows were not checked by it.
