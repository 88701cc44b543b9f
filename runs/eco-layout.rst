=================================================
Mask ECO on the routed partition (eco-layout-3)
=================================================

The ECO stage (``eco/layout.mk``, ``flow/lib/run_mask_eco.tcl``) on a copy of group-route-3's
routed partition, at 4 threads, with the patched RTL synthesised as the frozen one was. It is the
development base, not the frozen base of the closure run, which had not passed sign-off.

::

    make -f eco/layout.mk eco-group ECO_BUILD=build/h_eco2/eco3 FROZEN_DIR=build/h_eco2/frozen NUM_THREADS=4
    signoff run signoff/pcf_group_eco.toml -D eco=build/h_eco2/eco3 -D frozen=build/h_eco2/frozen -j 4
    SIGNOFF FAIL pcf_group_eco (not signed off): 28 passed; failed: ir, record

equiv passes (the patched RTL's netlist against the ECO netlist), and so do frozen, slack, clocks,
electrical, drc, lvs, routing, placement, gatesim, bench, coverage and mutants. ir fails on the
base's own miss, VSS 0.537% at the clock buffer that group-signoff-6 named (the closure run's
floorplan removes it), and record has no row yet for ``pcf_group_eco``.

Earlier runs of the stage found three faults, each fixed at its cause:

- The dead-cell sweep removed the drivers of frozen nets that the new logic reuses, which left 9
  undriven pins and failed equivalence at 64 registers (``cfg_rdata``, ``mask``). It now removes
  60 cells of the old ``cfg_rdata`` select, not 71.
- The frozen SPEF, read for the whole design, gave the ECO's new nets stale parasitics and hid
  slews of about 560 ps on branches across the lanes. The new nets are now estimated from
  placement.
- With a 5 ps hold margin, sign-off read -4.9 ps at FF from ``u_regs.cfg_rdata[16]`` to the scan
  input of ``u_regs.mask[10]``, since the new clock branches came out up to 14 ps later after
  routing than at placement. The ECO's own endpoints are repaired to 20 ps (44 hold buffers), and
  sign-off reads +8.5 ps.

.. list-table:: Frozen base (group-signoff-6) and ECO (eco-layout-3), sign-off figures
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, func SS / TT / FF
     - 18.3 / 57.3 / 75.9 ps
     - 13.1 / 48.8 / 67.8 ps
   * - hold, func SS / TT / FF
     - 28.3 / 18.7 / 8.8 ps
     - 28.2 / 17.9 / 8.5 ps
   * - IR drop VDD / VSS
     - 0.264% / 0.536%
     - 0.265% / 0.537%
   * - insertion at SS (clock report)
     - 148.6 to 205.8 ps
     - 149.2 to 207.8 ps
   * - power at TT
     - 41.0 mW
     - 41.16 mW
   * - placed cells, cell area, utilisation
     - 31,881, 4,364 um², 59.6%
     - 32,425, 4,432 um², 60.1%
   * - wire length
     - 111,858 um
     - 120,570 um

604 cells were added and 60 removed, no frozen cell moved, and three frozen cells were upsized in
place by slew repair (``_32460_``, ``sin_index[6]``, ``read_word[1]``); the frozen check passes
with them. The chains are 213 and 214 flops long, and the scan shift simulation passes. The worst
setup path is now ``rst_n`` to ``in_ready`` at 13.1 ps, since the new cells load a reused reset
buffer net. The latest register moved by 2 ps (205.8 to 207.8 ps), where the specification asks
the ECO to move neither end of the insertion range. Mutants pass, with one silent survivor on a new
lane gate's reset term, which needs a better test. The stage took 49 minutes (detailed route 34)
and sign-off about 30.

Not run: the ECO on the closure run's partition, the assembly with the ECO partition, flat timing
and the port budgets with the ECO partition.


ECO on the closure run's partition (eco-layout-4)
=================================================

The same stage on a copy of the closure run's routed partition (group-route-4, the partition of
group-signoff-8), at 4 threads. The cell list matched the patched synthesis as before (69
registers, 465 gates, 5 inverters, 288 frozen inputs rewired, 60 frozen cells removed), the five
new gates were sized to their neighbours' arrival, and the stage then stopped at its legality
check::

    [WARNING DPL-0005] Overlap check failed (1).
     u_readseq.read_word\[0\]$_SDFF_PN0_ (SDFHx2_ASAP7_75t_L) overlaps _32457_ (AND3x1_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

Slew repair had upsized a frozen flop in place (``read_word[0]`` drives the new keep selects), and
on this placement the larger cell reaches into its neighbour. On group-route-3 the three frozen
cells that it upsized had room. A frozen cell may be resized only where the larger master fits in
its own sites and the free sites beside it, or the slew must be repaired with a buffer on the new
branch instead; neither is written yet, and the ECO on this base is open.

A second try held every frozen cell dont_touch during slew repair, so that the new loads of a
frozen driver would be buffered instead. Repair then stopped on a new net::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_net_984

That change was taken back. The stage as committed is the one of eco-layout-3.


ECO stage with frozen drivers held (eco-layout-5)
=================================================

Two faults in the stage were found on the closure run's partition (a copy in ``build/frozen4``):

- Nets with a frozen driver were open to slew repair, which upsized three frozen drivers of the
  new mask selects in place (``read_word[0]`` drives 25 new loads). Holding the frozen instances
  instead fails at a new flop whose net also feeds a frozen scan-out buffer, because the resizer
  will not put a buffer ahead of a held load pin (RSZ-3006).
- ``read_spef`` of the kept frozen parasitics drops the placement estimate of every net that the
  file leaves out, so the stage's timing saw the 988 new nets with pin loads only. It read 203 ps
  of slew on ``read_word[0]``, against 474 ps after routing. A first run with only the hold fix
  failed sign-off on slew (55 pins, up to 480 ps against 320 ps) and setup (-44.0 ps).

The stage now holds every net with a frozen driver during slew repair, and where one of them still
misses its slew or capacitance limit, it moves the net's new loads behind a ``BUFx4f`` that a second
repair sizes (FLW-617). The placement estimate of the new nets is written to SPEF and read with the
kept frozen parasitics, after the edit and again after the gates are sized. The legality check
also stops the run when a frozen cell is resized. On the copy of the closure run's partition, at
4 threads, the stage added 650 cells, removed 60, resized and moved no frozen cell and routed
1,120 nets again (53 minutes). Its sign-off passed 27 checks with setup +6.2 ps, equiv and frozen,
and failed only on the base's own DRC marker, on a pending row whose miss had gone (ir) and on the
missing record row.


ECO on the second closure run's partition (eco-layout-6, eco-signoff-2): SIGNOFF PASS
=====================================================================================

The same stage on the partition of group-signoff-9, the frozen base named in the README, at
commit 3c86d0f and 4 threads, beside the top's build (``make -f eco/layout.mk eco-group``, 51
minutes, 46 of them in the stage)::

    [INFO FLW-0617] 3 frozen drivers had their new loads buffered.
    [INFO RSZ-0032] Inserted 66 hold buffers.
    [INFO FLW-0611] 650 cells added, 60 removed, 0 frozen cells resized, 0 moved, 1120 nets rerouted.

``signoff run signoff/pcf_group_eco.toml -D frozen=<base> -j 4 --record`` then gave (25 minutes)::

    SIGNOFF PASS pcf_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - frozen base (group-signoff-9)
     - ECO partition
   * - setup at SS
     - +16.6 ps
     - +6.7 ps (``rst_n`` to ``u_regs.cfg_rdata[16]``)
   * - hold
     - +10.2 ps
     - +10.2 ps
   * - IR drop, VDD / VSS
     - 0.225% / 0.238%
     - 0.226% / 0.239%
   * - port skew at SS, latest port register
     - 18.3 ps, 196.5 ps
     - 17.4 ps, 196.9 ps
   * - clock slew at TT
     - 27.9 ps
     - 29.6 ps
   * - registers, cell area, wire length
     - 3,358, 4,367 um², 112,397 um
     - 3,422, 4,439 um², 121,401 um
   * - power at TT, ``test=workload``
     - 41.0 mW
     - 41.2 mW
   * - equivalence, frozen table, DRC
     - 
     - 3,422 of 3,422 registers and 111 of 111 outputs proved; 0 changes; 0 judged markers

The new cells load the reused reset buffer net, which takes 10 ps from the worst setup path. The
latest register of the partition is a frozen one (``u_combiner.ps_data[40]``), and it now comes
0.4 ps later at SS, from the load that the new branches add to the shared tree. The specification
asks the ECO to move neither end of the insertion range, so this is listed as a miss of 0.4 ps.
The ECO partition's register arrivals stay inside the frozen range otherwise (flow report 150.3 to
215.5 ps, against 149.9 to 215.1 ps). The assembly of the top with this partition, its flat timing
and the port budgets in the four contexts had not run when this was written.
