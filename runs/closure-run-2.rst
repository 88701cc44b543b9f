====================
Second closure run
====================

``make signoff NUM_THREADS=10`` in a fresh clone with an empty build folder, started at commit
1220ad2 at 12:29 UTC (``build`` a link to a new folder under ``/var/cache``). At 13:38, while the
partition's DRC repair stage ran and before either sign-off run began, the clone was moved forward
to commit 06f2edb. The commits between change the mask ECO stage script, which ``make signoff``
does not run, a run record, and ``signoff/pending``, from which the rows of the partition's DRC
marker, the ECO's IR drop and the top's levels were taken out once the DRC trial had passed. No
stage of the flow reads those files, and none was run again. Without the change, sign-off would
have failed the partition's drc on a pending row with no miss under it.

Partition
=========

The partition's stages through the routed repair gave the same database as the first closure run
(``route.odb`` identical byte for byte). The DRC repair stage put its V1 keep-out beside the known
marker and routed two nets again in 16 minutes with 0 router markers.

.. list-table:: Partition (flow figures at SS, hold at FF)
   :header-rows: 1

   * - stage
     - WNS
     - hold
     - register clock at SS
   * - tree (cts), 4.3 minutes
     - +3.5 ps (reg to reg), -0.3 ps on the scan enable
     - +14.9 ps
     - 186.4 to 216.4 ps, spread 30.0 ps
   * - global route (grt), 9.3 minutes
     - +2.1 ps
     - +3.7 ps
     - 191.0 to 227.2 ps, spread 36.2 ps
   * - detailed route, 30.7 minutes
     - 
     - 
     - 0 router markers
   * - routed repair, DRC repair (15.7 minutes), final
     - +20.1 ps
     - +1.1 ps
     - latency 149.9 to 215.1 ps (derated)

Its sign-off run, group-signoff-9, gave ``SIGNOFF PASS pcf_group: 27 passed`` (``runs/group-signoff.rst``).
That database is the frozen base of the mask ECO, whose own run on it (eco-layout-6) gave
``SIGNOFF PASS pcf_group_eco: 29 passed`` (``runs/eco-layout.rst``).

Top
===

The top was built on the partition's routed views. The tree stage's balance put two buffers ahead
of the partition pins this time (partition registers from 426.1 to 457.0 ps against a target of
453.4 ps), 849 buffers ahead of single registers and 327 on 42 leaf nets and 46 gates.

.. list-table:: Top (flow figures at SS, hold at FF)
   :header-rows: 1

   * - stage
     - WNS
     - hold
     - clock at SS
   * - tree (cts), 13.7 minutes
     - -2.4 ps
     - +9.5 ps
     - partition pins 297.7 to 299.6 ps (view 158.8 ps), registers 435.6 to 498.3 ps, spread 62.6 ps
   * - global route (grt), 10.8 minutes
     - -25.9 ps
     - +10.0 ps
     - partition pins 303.1 to 305.2 ps, registers 441.6 to 506.1 ps, spread 64.5 ps
   * - detailed route, 42.9 minutes
     - 
     - 
     - 0 router markers

The routed repair first read the extracted layout (setup +9.4 ps at SS, hold -1.8 ps at FF,
registers 355.0 to 490.3 ps derated) and then trimmed the tree::

    [INFO FLW-0315] Lifted 3 clock gates by 3 buffers of 22.1 ps, from under 393.6 ps toward 404.6 ps.
    [INFO FLW-0314] Trimmed 215 chains by 215 buffers, from over 429.5 ps to no less than 405.1 ps; registers 384.7 to 451.9 ps before, 384.7 to 448.8 ps expected.
    [INFO FLW-0601] 218 cells added or resized, 218 clock buffers removed, every net routed again.

In this run the trim's message still had the leaf split's number (FLW-0314), and the last line
counted the three added buffers as removed. Both are corrected after the run.

After the trim, repair added 215 cells, and every net was routed again with 0 router markers. The
stage's own extraction then read setup +1.1 ps at SS and hold +3.4 ps at FF, with registers from
355.7 to 482.5 ps (derated, against 355.0 to 490.3 ps before). The project's clock report on that
database's netlist and extraction (OpenROAD's, not sign-off's), with this run's partition from
group-signoff-9, gave at SS in mode func::

    skew, register pairs               86.9    100  u_coh.gain_sum18[20]$_DFF_P_/CLK to u_coh.gen_sums[9].sum_i[1]$_DFF_P_/CLK (hold, pessimism 32.3 removed)
    SUMMARY insertion 482.5 ps, skew 86.9 ps, clock slew 142.2 ps at SS func

Fill, the final database and the GDS followed, and the top's sign-off run (top-signoff-5) began
at about 15:57. When the session landed at 16:20 it had passed 22 checks, slack among them (36 of
36 items), and failed electrical::

    FAIL  electrical   11 of 13 items passed, 714 s
            fail slew/func/SS: 8 pins over; worst _29610_/A 0.3436 ns (at most 0.32), _29613_/A 0.3435 ns (at most 0.32)

The eight pins lie on four nets of the adder tree and the coherence sums (``_00320_`` among them).
The routed repair sizes for slew on its estimates before it routes every net again, and nothing
repairs slew after that route; the first closure run's top had no such pin. drc, ir, routing and
the remaining checks, the project's checks on the assembled design and the flat figures on
sign-off's extraction had not finished, and the run stops with the session. Its top is not signed
off.
