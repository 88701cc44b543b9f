===================
pcf_top, route runs
===================

Run 1
=====

Detailed routing of the top after clock tree run 2 and its global route (no overflow, 6.9% of the
resources used, M7 almost unused), with ``flow/lib/run_route.tcl`` at 8 threads. The markers fell
quickly and then stalled on one kind::

    5756 633 405 72 59 56 54 49 48 48 45 45 30 30 30
    Viol/Layer          M5
    Rect Only           30

After 75 minutes and three passes at 30 RECTONLY markers on M5 the run was stopped. The trunk nets
carry the rule ``clock_double`` (double width and double spacing), and the markers are where their
wide M4 and M5 segments meet default-width stubs at pins and vias, which RECTONLY forbids on those
layers. The stock tree's own rules, which only double the spacing, gave no marker.

Run 2
=====

``flow/lib/top_route.tcl`` keeps the rule's double spacing and sets its width back to the layer's
default before detailed routing, from the same global route. It ran at 6 threads.
The router closed in three passes (5,428, 575, 279, 0 markers) in 68 minutes, with no antenna
violation. The database from that run was installed as the route stage's result; the script
committed as ``flow/lib/top_route.tcl`` is the one that ran, with the build folder's paths. Fill,
extraction and GDS followed with ``make gds-top`` (commit of this record).

::

    final slow  wns  11.2 (723.9) tns 0.0 hold -26.5 latency 475.77 to 610.56 skew 134.79 mean 533.2
    final fast  wns 149.5 (802.8) tns 0.0 hold -13.7 latency 316.47 to 412.81 skew 96.34 mean 351.6

Setup is met at both corners on extracted parasitics, and the worst path is the adder tree's
second pairwise add (``u_tree.gen_pair[1]``, +11.2 ps). Hold misses at 8 endpoints at SS and 10
at FF, nearly all into the scan input of a chain's first flop, from a ``scan_in`` port (worst
``scan_in[67]`` to ``u_coh.scaled_carry10[12]/SI``, -26.5 ps at SS) or from another chain's last
flop. The flow's own constraints leave the test inputs free, so these paths count here and in
sign-off's shift mode. The report's violator list also shows max-slew misses (limit 320 ps, worst 374 ps) on
12 pins, in the adder tree and on clock-gate test enables. They were not repaired after global routing because the estimate there showed +10 ps. The latency
figures of this report include the partitions' clock pins and the SRAMs; the project's clock report
gives the register figures. Cell and macro area is 55,806 um² (65% of the core rows outside the
partitions' and SRAMs' footprints, as the flow counts it).


pcf_top, route run 3
====================

The top rebuilt from synthesis on the views of group-route-3, on the folded block flow at 10
threads (commit 4575a35 and its successors up to 20ac111): the ``BUFx16f`` trunk on M6 and M7,
leaf nets over 40 um split, the new power grid with the partitions' adjacent rows removed, buffers
at the four partition outputs that fan out, and scan inputs padded 50 ps beyond sign-off in the
flow's constraints.

::

    cts clock slow  pins 344.5/343.2/344.5/343.2 view 153.8 registers 483.9 to 529.3 mean 493.2 (3482) spread 45.4
    partitions from 419.3 to 497.4 ps behind 5 buffers, target 492.9 ps.
    cts slow   wns  -9.9 (674.5) tns -23.4 hold 12.3
    grt slow   wns -57.3 (628.0) tns -57.3 hold 19.2
    eco_unrepaired slow  wns   3.9 (713.9) tns 0.0 hold  8.6 latency 394.99 to 520.87
    eco_unrepaired fast  wns 137.1 (796.1) tns 0.0 hold -5.6 latency 254.68 to 337.04

Global routing ended with no overflow (M2 16%, M4 12%, M6 7%, M7 0.5% used) after 19 extra
iterations in its first pass. Detailed routing ended with no markers in 58 minutes. The partition's
view latency fell from 182.3 to 153.8 ps with its new tree, and the top's own registers, about
285 ps behind their taps, then came later than a partition's registers: the balance delayed the
partition pins by 5 buffers, to 344 ps at the tree stage's estimate against the 300 ps share. On
the extracted layout the routed-repair stage found 3 hold misses at FF (-5.6 ps) and 2 slew misses,
added 6 cells and routed every net again.

A trial on the placed top of this run that buffers the top's clock gates as the partition does
(one ``BUFx12f`` level behind each gate, gates sized by load) gave registers at 427.6 to 483.2 ps
and partition pins at 297 to 299 ps at the tree stage's estimate with no delay at the pins, but a
register spread of 55.6 ps against 45.4 ps. It was not routed.
