=======================
pcf_top, sign-off run 1
=======================

The first full ``signoff run signoff/pcf_top.toml`` on the routed top of top-route-2, at 12 cores,
with the partition views of group-route-2, and the project's checks of the assembled design
(``make -j3 checks-top``) on sign-off's netlist and extraction. Every check below that missed is
listed in ``signoff/pending``.

Passed: lock, size, design, structure, bench, equiv, coverage, gatesim, placement, rtl, crossings,
parasitics, corners, grid, mutants, power, macros, lvs, exceptions, constrained, sdc, drc,
levels and goals. Setup is
met at every corner and mode.

Missed::

    slack       hold/func/SS: -0.024114 ns, scan_in[67] to u_coh.scaled_carry10[12]$_DFF_P_/SI; 6 of 7903 endpoints miss
    electrical  slew/func/SS: 12 pins over; worst _29660_/B 0.3741 ns (at most 0.32)
    clocks      slew/func/TT: 214.23 ps (at most 60), u_linebuf.bank_addr[0][7]$_SDFF_PN0_/CLK; 26 of 3482 pins over
    ir          drop/VDD: 3.5096 % (at most 1.5), 24.6 mV at u_group2 (348.408, 100.257)
                drop/VSS: 3.4121 % (at most 1.5), 23.9 mV at u_group1 (214.488, 99.873)
    routing     shorts: 4 shorts: VSS to the obstruction of u_group0 on M2 at 80.568 49.684 um, ...

The hold misses are the same scan-input paths that the flow's final report showed. The slew misses
on clock pins are on a few of the top's registers in the line buffer, behind the delay buffers
that balance single registers. The drop peaks over the north half of the partitions, where the
supply comes down from M9 through the top's M7 straps to the partitions' M6 pins, the points
farthest from the bump rows. The four shorts are where a top M2 rail meets each partition's
obstruction under its clock pin buffer.

The project's checks of the assembled design:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 80 chains of 209 to 218 flops
     - pass, no mismatch in 238 shift cycles
   * - four-state run of both final netlists
     - pass, no unknown control output
   * - Vt share of the top / utilisation
     - pass, SLVT 6.9% / 64.6%
   * - clock report (insertion at most 600 ps, skew at most 100 ps)
     - SS: 616.5 ps at 5,160 clock pins, missed; skew 93.5 ps. TT 484.3 / 75.5 ps, FF 412.8 / 65.5 ps pass
   * - flat timing, setup
     - +11.2 ps at SS, +111.5 at TT, +159.9 at FF
   * - flat timing, hold
     - -9.2 ps at SS, -5.3 at TT, -4.1 at FF, all on scan inputs: missed
   * - partition port budgets in the four contexts
     - every port group holds in every instance except ``cfg_rdata`` output max, up to -209.4 ps at SS
       (``u_group3/cfg_rdata[23]``, 409 ps of top path against 200 ps). The clock offsets between each
       instance's registers and the top's are 6 to 12 ps at SS (limit 30).

The ``cfg_rdata`` budget had assumed a capture register beside the pins, which the design never had:
the read data crosses the strip to ``u_regs.west_data``. Its output maximum became 500 ps
(``doc/budgets.rst``), the partition was signed off again with it (group-signoff-4), and the check
was run again.

With ``cfg_rdata`` at 500 ps and the partition's sign-off run 4, every port of the four instances
holds at TT and FF (worst margin +4.2 ps at FF, ``u_group0/ps_data[3]`` output min). At SS one port
misses, ``u_group0/ps_valid``, with 203.2 ps of top path against 200 ps (-3.2 ps); ``cfg_rdata``
keeps at least 91 ps. The run ended ``SIGNOFF FAIL pcf_top (not signed off): 24 passed; failed: routing, ir, slack,
clocks, electrical, record``. drc passed on 183 of the die's 912 windows, and levels passed.
record fails because ``runs/signoff.csv`` has no row for the top yet. The power on the workload
is 190.7 mW at TT, the four partitions included.



==================================================
pcf_top, sign-off run 2 (top-route-3 before repair)
==================================================

A trial of the full sign-off command on the routed top of top-route-3 before its routed-repair
stage: the final stage was run on ``route.odb`` in a scratch folder, with its GDS, and judged by a
copy of ``signoff/pcf_top.toml`` that names those files (5 cores, with the partition of
group-signoff-6). The repaired top was still routing when it started. The project's checks of the
assembled design (``make checks-top``) ran on its outputs.

::

    PASS  clocks      (pending row pcf_top:clocks no longer fails)
    PASS  ir          VDD 1.40% (9.76 mV at u_group2), VSS 1.32% (9.27 mV at u_group0)
    PASS  routing     (pending row pcf_top:routing no longer fails)
    OPEN  electrical  slew/func/SS: 5 pins over; worst _29660_/B 0.3429 ns (at most 0.32)
    OPEN  slack       hold/func/FF: -0.002559 ns, cfg_wdata[7] to u_regs.request_wdata[7]$_DFF_P_/D; 4 of 7903 endpoints miss

Lock, size, structure, equiv, design, bench, coverage, crossings, placement, gatesim, grid, rtl,
macros, parasitics, corners, power, lvs, exceptions, constrained, sdc, mutants and drc (183 of 912
windows) passed as well. levels failed because the partition's own report says FAIL (its ir), and
the verdict was ``SIGNOFF FAIL pcf_top (not signed off): 23 passed; failed: routing, ir, clocks,
levels; open: slack, electrical, record``, where routing, ir and clocks failed only because their
pending rows no longer had a miss under them. Those rows are removed.
The new grid meets the top's 1.5% share on both rails, with the partitions' own drop (0.26% and
0.54%) the total is 1.66% and 1.86% against 2%. The split leaves removed every clock-pin slew miss
(sign-off's limit at the clock pins passes; the project's clock report reads 92.7 ps at TT at the
tree's buffer pins, where no constraint sets a limit), and the rails cut at the partitions removed the four M2 shorts.

.. list-table:: Checks of the assembled design (``make checks-top`` on this trial)
   :header-rows: 1

   * - check
     - top-signoff-1
     - this run
   * - clock insertion at SS
     - 616.5 ps (missed)
     - 520.9 ps
   * - skew at SS / TT / FF
     - 93.5 / 75.5 / 65.5 ps
     - 93.9 / 73.1 / 62.5 ps
   * - flat setup at SS
     - +11.2 ps
     - +3.9 ps, with 5 pins over the slew limit
   * - flat hold at SS / TT / FF
     - -9.2 / -5.3 / -4.1 ps
     - +8.6 / +3.2 / -1.0 ps
   * - port budgets, worst at SS
     - -3.2 ps (u_group0/ps_valid)
     - -54.3 ps (u_group0/ps_valid), and ps_data output minimum up to 14.2 ps short
   * - scan shift, four-state, random start, Vt, utilisation
     - pass
     - pass (SLVT 6.6%, utilisation 64.7%)

Two faults came with the changes of this round. The buffer that the top now puts at
``u_group*/ps_valid`` is a ``BUFx4f`` that repair may not resize, and it is taken to be what
drives the long wire to the adder tree too slowly (not traced). The partitions' outputs to the
registers beneath them miss their hold budget of 0 ps by up to 14.2 ps at SS, because the top
pads hold to the clock-to-output of the partition's view, which is later than the budget's 0 ps.
The top flow must pad the partition outputs to the budget. Both need a top rebuild.


======================================================
pcf_top, sign-off run 3 (top-route-3 after its repair)
======================================================

The full sign-off command on the top of top-route-3 after its routed-repair stage (6 cells added,
every net routed again with no markers), at 10 cores with ``--record``, on the partition of
group-signoff-6. It was started at the end of the session and stopped during drc, to land between runs, so it
wrote no record and no verdict. What is below is what had ended by then.

::

    PASS  clocks, ir (VDD 1.39%, VSS 1.32%), routing, electrical (pending row no longer needed),
          lock, size, structure, design, equiv, bench, coverage, crossings, gatesim, rtl, placement,
          grid, mutants, parasitics, corners, lvs, macros, power, constrained, exceptions, sdc
    OPEN  slack  hold/func/FF: -0.002142 ns, cfg_wdata[6] to u_regs.request_wdata[6]$_DFF_P_/D; 1 of 7903 endpoints miss

The repair cleared the five slew misses and three of the four hold misses. It repaired to a margin
of 0 ps and its own timing read +0.8 ps at FF, so sign-off reads hold about 3 ps worse than the
flow on the extracted top; a margin of 5 ps is the next step. drc did not end, and levels would
fail on the partition's ir miss. The flat checks were not run on this database.


=====================================================
pcf_top, sign-off run 4 (closure run, top-route-4)
=====================================================

The full sign-off command on the closure run's top (commit 47bfaae), at 10 jobs with ``--record``,
after the partition's run 8. Verdict::

    SIGNOFF FAIL pcf_top (not signed off): 26 passed; failed: slack, levels

slack passed all 36 of its timing items (setup +4.9 ps, hold +2.3 ps, the worst of every corner and
mode) and failed only on the pending row of top-signoff-3's hold miss, which no longer had a miss
under it; the row is gone. levels fails because the partition's own run says FAIL, on its one DRC
marker. Every other check passes, drc, routing, clocks and electrical included.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - top-signoff-3
     - top-signoff-4
   * - setup / hold, worst corner and mode
     - met / -2.1 ps at FF
     - +4.9 / +2.3 ps
   * - IR drop VDD / VSS
     - 1.39% / 1.32%
     - 1.39% / 1.32%
   * - clock latency, skew of the top's own registers
     - 
     - 406.8 ps, 68.9 ps
   * - power at TT (four partitions included)
     - 
     - 182.6 mW
   * - drc
     - not ended
     - pass
