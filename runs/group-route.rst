=====================
pcf_group, route run 1
=====================

The partition was taken from its placement (run 4 of the placement record) through the clock tree,
global and detailed routing to the final database, GDS and views, with ``make gds-group`` at
8 threads. Figures are from the flow's own reports, timed with the router's parasitics; sign-off
extracts afresh.

Clock tree
==========

The SRAM clock pins are taken off the stock macro tree and hung on the register tree
(``flow/lib/macro_clock.tcl``), and clock wires are estimated on M5. After the tree the SDC is read
again, so the port budgets follow the tree through ``at_mean_arrival``, and setup and hold are
repaired at both corners.

::

    cts slow  wns  -0.6 (2.6) tns  -0.6 hold 21.7 latency 185.88 to 263.60 skew 77.73 mean 226.0
    grt slow  wns   0.1 (0.1) tns   0.0 hold 23.9 latency 192.09 to 273.80 skew 81.71 mean 233.9
    final slow  wns 4.8 (4.8) tns   0.0 hold 18.8 latency 168.37 to 243.24 skew 74.87 mean 205.9
    final fast  wns 71.9 (71.9) tns 0.0 hold  4.2 latency 102.42 to 149.09 skew 46.67 mean 125.3

Routing
=======

Global routing finished with no overflow on any layer (M2 40%, M3 30%, M4 10% used). Detailed
routing started with 8,588 markers and closed in six optimisation passes (870, 454, 16, 4, 4, 0),
in 42 minutes. A first attempt stopped after detailed routing at the filler step
(``DPL-0050 No fillers found for RVTN``): the rows hold cells of three threshold flavours, and each
row needs fillers of its own flavour. The fill moved to its own final stage with fillers of every
flavour (``FILL_CELLS``), and the run was repeated from the clock tree.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS at SS (ps)
     - hold at FF (ps)
     - insertion at SS (ps)
     - skew at SS (ps)
   * - clock tree
     - -0.6
     - -0.6
     - +9.2
     - 186 to 264
     - 78
   * - global route
     - +0.1
     - 0
     - +9.7
     - 192 to 274
     - 82
   * - final
     - +4.8
     - 0
     - +4.2
     - 168 to 243
     - 75

Open
====

- The internal skew of 75 ps is well over the 30 ps that the clock plan gives a partition. The
  insertion (at most 243 ps at SS) is over the plan's 220 ps share. Both are to be brought down by
  the tree's balance of gated against free branches, then measured flat with the top.
- The sign-off run on this database was started at the end of the session and its result is not
  in this record.
