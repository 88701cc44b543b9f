==========================
Release 1.2: the outlines
==========================

Release 1.1 kept the partition outline of release 1.0 (123.12 x 102.60 um, 12,632 um²) and mapped
its logic for area, so its cells started at 45.9% of the core where the specification places them at
54%. The top's die (562.90 x 156.33 um, 87,998 um²) follows the partition's height. Release 1.2
derives both outlines again from release 1.1's netlist. This record gives what was read on release
1.1's layout, the new outlines, and trial H, which builds the partition and the top on them from the
committed flow in the working build folder (8 threads for the partition, 4 for the top).

Why release 1.1 left space empty
================================

Release 1.1's routed picture shows a strip along the whole west edge, widening to the south-west,
and a wedge below the fourth SRAM without logic. Its placed database (eighth closure run) was read
for the cause.

- The floorplan has no placement blockage, region or group. The keep-outs are the 2 um rows cut at
  each SRAM, as in the plan.
- The cells took 3,094 um² of 8,599 um² of rows, 36%. The global placer packs cells up to its
  density target (``PLACE_DENSITY`` 0.60) as near their pins as it can, so it used about 60% of the
  rows. The rows farthest from the SRAM pins and from the south pins stayed empty.
- Cell area over row area in each eighth of the core's width, below the SRAMs: 0.01, 0.23, 0.42,
  0.46, 0.54, 0.54, 0.51 and 0.31 from west to east.

The empty space is therefore the outline's slack, and the placer put it where the data flow pulls
least. In the new outline the same cells take 46% of the rows, and the same eighths read 0.26, 0.48,
0.55, 0.56, 0.54, 0.54, 0.54 and 0.42 after placement (trial H).

New outlines
============

The floorplan database of release 1.1's netlist gives 2,763 um² of cells before the scan flops and
tie cells go in, which is the start area that the floorplan check reads. The flow now tries the
outlines on the column and row grid near the ideal one and takes the one whose start is nearest 54%
within 0.05 of 1.2:1 (specification, Floorplan).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2 (trial H)
   * - partition core
     - 120.96 x 100.44 um
     - 112.32 x 91.80 um (1.22:1)
   * - starting utilisation
     - 45.9%
     - 54.0%
   * - placed utilisation
     - 48.6%
     - 57.2%
   * - partition die
     - 123.12 x 102.60 um, 12,632 um²
     - 114.48 x 93.96 um, 10,757 um² (limit 10,850)
   * - lane column, strip beside the SRAM
     - 30.24 um, 11.52 um
     - 28.08 um, 9.36 um
   * - top die
     - 562.90 x 156.33 um, 87,998 um²
     - 531.79 x 147.69 um, 78,540 um² (limit 80,500)
   * - partition row
     - 524.88 um, 19.0 um free at each end
     - 490.32 um, 19.66 um free at each end

The floorplan check was run once on release 1.1's placed partition with the frozen-outline mode
gone::

    FAIL  starting utilisation         45.9% (target 54%)

and passes on trial H's (54.0%). The top's M7 straps over each partition now follow the
partition's middle, from its width, where they stood at a fixed 61.56 um.

Trial H
=======

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 (eighth closure run)
     - trial H
   * - partition after the tree, SS setup / FF hold
     - +0.7 / +14.9 ps
     - -1.5 / +14.8 ps
   * - partition at global route, SS setup / FF hold
     - +2.9 / +15.0 ps
     - +2.1 / +15.0 ps
   * - global-route overflow
     - 0
     - 0 (M2 39.2%, M3 28.9%)
   * - logic power at global route, workload, TT
     - 12.969 mW
     - 12.904 mW
   * - partition routed (flow's extraction), SS setup / FF hold
     - +28.6 / +1.5 ps (sign-off)
     - +29.1 / +5.9 ps
   * - detailed route, time at the thread count
     - 1,292 s at 10 threads
     - 1,625 s at 8 threads, 0 violations

The routed repair of trial H found one slew miss (2 buffers) and, as the stage does for any
change, routed every net again (1,445 s).

The partition's own sign-off run on trial H (``signoff run signoff/pcf_group.toml -j 3``, its own
``--out``) gave 26 passed::

    FAIL  routing      5 of 6 items passed, 909 s
        fail rules/Metal_Spacing/M1: 2 in .../routing/violations.txt: _09780_ and _09790_ at 35.519 20.471 um, _09780_ and inst:_35773_ at 35.494 20.476 um
    FAIL  goals        2 of 3 items passed, 0 s
        fail pending/die_area_um2: nothing fails under the pending row pcf_group*:goals:die_area_um2: remove the row
    FAIL  record       16 of 18 items passed, 0 s
        fail core_area_um2: 10311, recorded as 12149 (within 243)
        fail die_area_um2: 10757, recorded as 12632 (within 253)
    figures: ... die_area_um2=10757 ... power_mw=34.3 ... setup_slack_ns=0.029097 hold_slack_ns=0.007248 ... logic_power_mw=12.285

The die-area goal is met (10,757 against 10,850 um²), so its pending row is gone. ``record`` fails
only on the two areas, which a release run writes anew. IR drop passed on 17 pin shapes of each
rail on M6 (20 in release 1.1's outline). Logic power is 12.285 mW against 12.329 mW in release
1.1 (13.0 mW goal).

The routing marker is an M1 patch that the detailed router put on net ``_09780_`` at the ``C`` pin
of ``_35773_`` (``A2O1A1Ixp33``), whose end comes within the M1 spacing of the same cell's ``Y``
pin (net ``_09790_``). The router's own check gave 0 violations. No earlier sign-off run reported
this kind, and the layout of another thread count or netlist differs, so nothing was changed for
it. It stays a risk for the release run, where the DRC repair stage can route the marked nets again
from a marker list of that layout.

The top on trial H's partition
==============================

The top was built on trial H's routed partition views with the committed flow of commit c183549
(the clock flow before the clock-path transition limit), at 7 threads, to GDS. Its outline follows
the partition by the specification's rules, and its floorplan check passes (channels 10.8 um,
strip 48.6 um, north band 2.97 um).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (eighth closure run)
     - trial H's top
   * - die
     - 562.90 x 156.33 um, 87,998 um²
     - 531.79 x 147.69 um, 78,540 um² (limit 80,500)
   * - cell area, flow report
     - 55,741 um² at global route
     - 48,193 um² at global route, 48,243 um² final
   * - delay buffers after the tree stage
     - 987 (709 ahead of single registers, 278 on leaf nets)
     - 893 (573 and 320)
   * - delay chains in the final netlist
     - 1,064 ``BUFx2``, 0.642 mW
     - 1,011 ``BUFx2``, 0.752 mW (17.1% of the top's logic power)
   * - routed repair
     - 3,886 s at 10 threads
     - 6,206 s at 7 threads, 523 and 176 cells in two rounds, every net routed twice
   * - final, flow's extraction, SS setup / FF hold
     - -3.8 / +7.4 ps
     - -2.4 / -0.7 ps
   * - sign-off timing (``--only slack``)
     - +11.7 / +7.4 ps
     - +6.4 / +5.3 ps
   * - the top's logic power, workload, TT
     - 4.447 mW
     - 4.409 mW (die 152.58 mW)

The figures of trial H's top come from ``signoff run signoff/pcf_top.toml --only
slack,power,ir,goals,clocks,placement,electrical`` and a second ``--only power,ir,goals`` run
with the partition's sign-off folder in place (slack, clocks, electrical and placement pass). The
shorter trunk removed 53 delay buffers, but the chains cost 0.11 mW more on the workload than
release 1.1's. The chain count is set by the spread between the top's registers and the partition
pins, which the tree builder and the balance decide, more than by the trunk's length.

The top's drop analysis first stopped on a VSS feed point at x = 546 um, off the narrower die:
the bump feed points are generated from the top's M9 strap list by ``scripts/bump_sources.py``, and
the list in the sign-off configuration was release 1.1's. It was generated again for the new die.
No full sign-off run of the top, no flat check and no port-budget check has run on release 1.2's
outlines yet.

Trial I: the partition with the clock slew limit and the hold margin
====================================================================

Trial I builds the partition again from trial H's netlist with the flow of commit 84cd0d8 (the 80 ps
clock-path transition limit, the trees built to it, and the constraints read again once parasitics
are in), at 6 threads, with the routed repair's hold margin at 15 ps on make's command line (the
committed flow now keeps 18 ps). The tree stage found no clock net over its 69.6 ps target (worst
68.2 ps on the estimate at SS) and sized the gate branches to at most 67.5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - trial H
     - trial I
   * - global route, SS setup / FF hold
     - +2.1 / +15.0 ps
     - +3.1 / +15.0 ps
   * - routed repair, hold at FF before it
     - +6.7 ps
     - +2.4 ps (constraints read again on the extraction)
   * - routed repair, cells added or resized
     - 2
     - 238, every net routed again
   * - sign-off (``--only slack,clocks,electrical,power``), SS setup / FF hold
     - +29.1 / +7.2 ps (own full run)
     - +19.3 / +13.6 ps, every check passed
   * - logic power, workload, TT
     - 12.285 mW
     - 12.307 mW (goal 13.0 mW)

The flow's final report of trial I reads -102.4 ps of setup at SS on the ``SE`` pins of scan
flops, from the ``scan_en`` input. The flow's constraints leave the test inputs free, so that
shift paths get hold repair, and the hold buffers on the scan enable tree lengthen its paths at
the functional period. Sign-off holds ``scan_en`` by case analysis in func and times it at 100 MHz
in shift, and its slack check passes. The functional figure in the same report is +19.3 ps.

Not run on trial I: the full sign-off run (function, drc, routing, ir, goals), the mask ECO and the
top. No clean ``make signoff`` has run on release 1.2's flow.

Pictures: ``trial-H-pcf_group_routed.png`` (the partition of trial H, routed) and
``trial-H-pcf_top_routed.png`` (the top on it).
