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


=====================
pcf_group, route run 2
=====================

The same placement flow from the floorplan on, with one M5 strap of each net every 2.7 um
(``runs/group-ir.rst``) and repair margins of 5 ps for setup and 15 ps for hold, at 8 threads
(commit 78a2cef). The clock tree script is unchanged, and the tree came out as in run 1.

::

    cts slow    wns  -1.1 (2.6) tns -1.5 hold 33.7 latency 185.88 to 263.60 skew 77.73 mean 226.0
    grt slow    wns   1.7 (4.2) tns  0.0 hold 37.6 latency 192.24 to 273.80 skew 81.56 mean 233.9
    final slow  wns  13.6 (13.6) tns 0.0 hold 31.7 latency 168.04 to 242.51 skew 74.47 mean 205.9
    final fast  wns  71.6 (71.6) tns 0.0 hold  4.0 latency 101.83 to 148.07 skew 46.23 mean 125.1

Global routing had no overflow (M2 41%, M3 31%, M4 11%, M5 4% and M6 1% of the resources used),
so the denser straps cost nothing that the router noticed. Detailed routing went from 9,031 markers
to 0 in four passes (1,056, 656, 33, 0) in 47 minutes.

.. list-table::
   :header-rows: 1

   * - figure (flow reports)
     - run 1
     - run 2
   * - WNS at SS, final
     - +4.8 ps
     - +13.6 ps
   * - hold at FF, final
     - +4.2 ps
     - +4.0 ps
   * - insertion at SS, final
     - 168 to 243 ps
     - 168 to 243 ps
   * - detailed-route time
     - 42 min
     - 47 min

The insertion still exceeds the plan's 220 ps at its latest register, and the skew figure of the
flow's report (which includes the clock gates' own pins) stays at 74 ps. The project's clock
report, which pairs only registers that share a path, reads 59 ps at SS on run 1. Both are open.


pcf_group, route run 3
=====================

The partition rebuilt from the floorplan on the folded block flow (commits 9746b08 and 3349381),
with one buffer level behind each clock gate, gates sized by their load, and the tree builder
limited to the tree above the gates. Floorplan, placement, tree, global and detailed routing ran
at 8 threads, the routed-repair stage and final at 10.

::

    cts slow    wns   3.4 (3.4)  tns 0.0 hold 32.7 latency 167.17 to 230.80 skew 63.63 mean 196.6
    cts clock slow  registers 184.8 to 211.2 mean 196.6 (3358) spread 26.4
    grt slow    wns   4.4 (4.4)  tns 0.0 hold 35.3 latency 171.98 to 238.23 skew 66.26 mean 203.8
    final slow  wns  18.3 (18.3) tns 0.0 hold 28.3 latency 148.58 to 205.76 skew 57.18 mean 175.8
    final fast  wns  75.9 (75.9) tns 0.0 hold  3.9 latency  89.05 to 128.66 skew 39.60 mean 108.2

Detailed routing ended with no markers in 25 minutes. The first pass of the new routed-repair stage
found 3 slew and 7 hold misses on the extracted layout (the flow's constraints leave the test
inputs free), added 16 cells and then stopped with a segmentation fault while the detailed router
read its guides on a database that kept its old wires (``Command terminated by signal 11`` after
769 s). The stage now destroys every wire after the incremental global route and routes again from
the guides. Run again on the same routed database at 10 threads instead of 8, the stage found no miss and wrote
the database unchanged (``FLW-0602``). The two passes differ only in the thread count and in the
stage script's ending, which comes after the repair, so the extraction or the repair is taken to
depend on the thread count. It was not looked into further, and builds are now run at one stated
thread count.

.. list-table::
   :header-rows: 1

   * - figure (flow reports)
     - run 2
     - run 3
   * - WNS at SS, final
     - +13.6 ps
     - +18.3 ps
   * - hold at FF, final
     - +4.0 ps
     - +3.9 ps
   * - clock latency at SS, final (derated, gates included)
     - 168 to 243 ps
     - 149 to 206 ps
   * - register arrival spread at SS, global route estimate
     - 
     - 28.4 ps
   * - detailed-route time
     - 47 min
     - 25 min


Hold repair after the new floorplan (closure run, first start)
==============================================================

The first start of the closure run (commit 600330c) placed the partition on the floorplan whose
rows start under the VSS straps. Its tree stage ended with hold at -44.8 ps at SS and -56.7 ps at
FF after repair, where group-route-3 had +32.7 and +14.6 ps::

    [INFO RSZ-0046] Found 1293 endpoints with hold violations.
        final |       3 |       0 |            0 |    +1.7% | -56.318 | -5846.928 | u_combiner.ps_data[57]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst endpoints were the heads of the scan chains, fed from ``scan_in`` with its -40 ps input
minimum. The same stage at 4 threads gave the same result, so the thread count is not the cause.
Hold repair alone, in a new session on the stage's own output, met its 15 ps margin. The
difference is that setup repair leaves its new cells unlegalised and setup at -0.3 ps on the scan
enable tree, and the hold repair that follows kept none of its buffers. Two trials on the placed
partition of that start, at 4 threads:

.. list-table::
   :header-rows: 1

   * - tree stage
     - WNS at SS
     - hold at SS / FF
     - hold buffers
   * - as before (setup repair, then hold repair)
     - -0.3 ps
     - -44.8 / -56.7 ps
     - none kept
   * - hold repair with ``-allow_setup_violations``
     - -36.9 ps
     - +30.6 / +14.0 ps
     - 2,882
   * - legalised between setup and hold repair
     - -0.3 ps
     - +36.8 / +14.9 ps
     - 1,831

The tree stage and the global-route stage now legalise the setup repair's cells before hold
repair (commit 3a23a36). The global-route stage on the third trial's output ended at +2.1 ps of
setup and +37.7 / +3.7 ps of hold. The run was stopped and started again from an empty build
folder on that commit.
