=========================
pcf_top, clock tree run 1
=========================

The first clock tree and global route of the top, on the top placement of run 3 with the partitions'
placed (ideal-clock) views, at 6 threads. ``flow/pcf_top/clock.tcl`` takes the partition and SRAM
clock pins off ``clk``, builds the stock tree over the top's own registers, lays a trunk of BUFx16f
every 60 um on a double width and spacing rule from the southwest pin, balances it to the four
partition clock pins (a BUFx24 under each), moves the stock tree's root to the trunk end, and taps
the top's registers up to the partition pin plus the view's clock latency.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - budget
     - result
   * - trunk to the partition pins
     - at most 300 ps
     - 454 ps (362 ps with the routed views)
   * - insertion at the top's registers
     - at most 600 ps
     - 520 to 613 ps
   * - spread of the top's own registers
     - 20 ps
     - 93 ps
   * - spread between partition pins after global route
     - 10 ps
     - 19 ps
   * - setup WNS / TNS after global route
     - 0
     - -79.3 / -359.7 ps
   * - hold at FF after global route
     - 0
     - +9.3 ps

Global route had no overflow (6.8% of the resources used). The worst setup paths after global route
are ``u_group2/scan_en`` (-79 ps, a test path that sign-off holds by case analysis), ``cfg_ack``
(-56 ps) and ``in_valid`` (-26 ps).

The trunk misses its budget by design of its length: each 60 um stage costs about 29 ps at SS over
531 um of route, and with the placed views about 110 ps went into driving the partition's 295 fF
clock pin (the routed view shows 9.8 fF). The top's spread comes mostly from the stock tree's gated
branches. Next: the routed views, a shorter trunk (the partitions' pins are closer to the strip's
middle than to its west end), per-gate balancing, and the SRAMs hung by arrival. Detailed routing,
extraction and flat timing were not run.
