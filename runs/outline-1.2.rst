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
