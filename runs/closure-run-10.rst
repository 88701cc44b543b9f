===================================
Ninth and tenth closure runs
===================================

Both runs were ``make signoff NUM_THREADS=10`` from a fresh clone with an empty build folder, and neither reached the end. They decided the partition's DRC repair list and two fixes to the flow.

Ninth run
=========

Commit 70ec16e, started 2026-12-28 22:08 UTC. The partition's sign-off run passed 26 checks and failed ``routing`` on one M1 spacing marker. The mask ECO stage stopped at its first line, because the clock balance library reads the SDC's clock transition limit through ``scripts/block_sdc.tcl`` and the ECO's make file did not export ``SCRIPTS_DIR`` (fixed in 46f2dda). The session's end stopped the run with the top in its routed repair.

Tenth run
=========

Commit 6a5fe3a (the partition's flow SDC with the 500 ps ``cfg_rdata`` budget), started 2026-12-29 16:46:30 UTC. The partition reached GDS in 46 minutes (CTS 228 s, global route 453 s, detailed route 855 s, routed repair 795 s, final 95 s). The flow's final report, with the test inputs left free as the flow SDC has them, reads setup +22.7 ps at SS on the functional paths and hold +16.6 ps at FF.

Sign-off's routing check failed again on the same marker, at the same place as in the ninth run and in trial H (``routing/violations.txt``):

::

   Metal Spacing/M1: _09780_ and _09790_ at 35.519 20.471 um
   Metal Spacing/M1: _09780_ and inst:_35773_ at 35.494 20.476 um

20 other checks had passed when the run was stopped by hand at 17:40 UTC, with the top in its clock tree stage. The layout is the same at 8 and 10 threads and with or without the SDC change, so the marker comes from the router's patch beside an ``A2O1A1Ixp33_ASAP7_75t_R`` pin, which its own check does not flag (0 violations after detailed routing).

DRC repair trial
================

The two lines went into the partition's DRC repair list as one box (``flow/pcf_group/drc_markers.txt``). On a copy of the tenth run's partition, in a clone of 6a5fe3a with the list, the DRC stage took the wires off the two nets within 0.1 um of the box and routed them again (one router marker in the first passes, 0 at the end, 532 s at 10 threads). Final, views and GDS followed, and ``signoff run --only routing`` then passed (6 of 6 items, 202 s), as did ``--only drc,lvs`` (drc 3 of 3 on 36 of the die's 120 windows, lvs 7 of 7).

The partition's timing views came out slightly different (arcs within 0.2 ps), so the top had to be built again on them. The tenth run was stopped for that. A run from b676b25, which holds the list, was stopped after 45 minutes as well (17:40 to 18:26 UTC, with the partition in its routed repair), because the top's die-area row in the pending file would have failed sign-off's ``goals`` on both top configurations once the die measured under the limit (a row under which nothing fails must be removed). Trial H's top, whose outline the flow derives in the same way, measured 78,540 um² against 80,500 um². The row was removed, and the eleventh run started from the commit that removes it.
