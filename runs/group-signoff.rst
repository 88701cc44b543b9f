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

