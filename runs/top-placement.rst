===============================
pcf_top placement, runs 1 to 3
===============================

The top was placed with the partitions as hard macros bound to their placed views
(``build/pcf_group/views``), at 8 threads with SS and FF loaded, ideal clocks and the flow SDC. The
die is 570.67 by 158.49 um: 1.08 um margin, a 48.6 um south strip, the 104.76 um partition row and
an 11-row north band of 2.97 um for the 520 port buffers, with 3.6 times that height as the width.
The row of four partitions is 524.88 um wide with 10.8 um channels.

Run 1: no anchors
=================

WNS -2.1 ps, on ``u_coh.square_rows1[93]``. The registers that face the partitions' south pins were
placed by the placer alone, and several landed tens of microns from their pins.

Run 2: partition-side registers anchored
========================================

``flow/pcf_top/anchors.tcl`` fixes the 520 registers that sit within three cells of a partition's
south pin under that pin for global placement, and releases them after. WNS went to -16.7 ps, TNS
-19.3 ps, on ``out_valid``::

    u_rst_sync.rst_out_n at x = 141 um, about 400 um and 9 buffers to out_valid on the east edge

The synchroniser's output gates both ``cfg_ack`` at the west end and ``out_valid`` at the east end,
and the placer had pulled it west to the register port.

Run 3: scheduler and synchroniser placed by the data flow
=========================================================

The anchors now also put the scheduler at a quarter of the die width, in the west half beside the
register port, and the synchroniser at the die middle, so both gated ports are about 280 um away.
WNS +1.3 ps, TNS 0. The worst paths are the first stage of ``u_coh`` (the squares), then
``u_group3/scan_en`` (+11.4 ps) and ``cfg_ack`` (+16.6 ps). Hold at FF before the tree is -10.6 ps
on the line-buffer SRAM inputs.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS at SS (ps)
     - TNS at SS (ps)
     - worst endpoint
   * - 1
     - no anchors
     - -2.1
     - -2.1
     - ``u_coh.square_rows1[93]``
   * - 2
     - partition-side registers anchored
     - -16.7
     - -19.3
     - ``out_valid``
   * - 3
     - scheduler west, synchroniser at the middle
     - +1.3
     - 0
     - ``u_tree.sum_c[18]`` to ``u_coh.square_rows1[20]``

The adder-tree's pairwise adds sit at about x = 313 and 365 um rather than at the quarter points of
the strip, and timing still closes. Runs 1 and 2 used a scratch copy of the flow SDC that gave
``rst_n`` a clocked arrival, which the committed flow SDC now has too. The partition views were
those of the placed partition before the north input registers; the top is placed again when the
routed views land. Not checked at this stage: the clock tree, routing, IR drop, flat timing and the
budgets in the four contexts.
