===========
Closure run
===========

``make signoff NUM_THREADS=10`` in a fresh clone with an empty build folder, at commit 3a23a36,
started at 04:07 UTC. The partition was built to GDS in 52 minutes (group-route-4) and signed off
beside the top's build (group-signoff-7). Two faults stopped it:

- The partition failed sign-off on one DRC marker (V1.S.2) and on a pending row whose miss was
  gone (``runs/group-signoff.rst``, run 7).
- The top stopped in the tree stage after 41 s of clock work::

      Error: run_cts.tcl, 13 invalid command name "NULL"
          invoked from within "$net getITerms" (procedure "walk_clock_tree" line 9)
          invoked from within "split_long_leaves [list $tap(west) $tap(east)] $clock_buffer 40.0"

  The tree builder had put dummy loads on the top's register trees, buffers with no net on their
  output, and the walk that finds long leaves follows every buffer's output. The trial of the tree
  stage on top-route-3's placement had had none on the nets that it walked. The top now builds its
  register trees with ``-dont_use_dummy_load``; a trial of the stage on this run's placement came
  through the tree with the partition pins at 297.2 to 299.2 ps at SS.

Commit 47bfaae holds both fixes. The run was resumed at 05:48 in the same build folder: the
partition's stages through routing kept their results, because their inputs' content had not
changed, and the routed repair (no change, 94 s), the new DRC repair stage (two nets routed
again, 0 router markers, 17 minutes), fill, views and GDS were run again. The partition's views
changed with it, so the top was built again from synthesis.

.. list-table:: Partition of the closure run (flow figures at SS, hold at FF)
   :header-rows: 1

   * - stage
     - WNS
     - hold
     - register clock at SS
   * - tree (cts)
     - +3.5 ps (reg to reg), -0.3 ps on the scan enable
     - +14.9 ps
     - 186.4 to 216.4 ps, spread 30.0 ps
   * - global route (grt)
     - +2.1 ps
     - +3.7 ps
     - 191.0 to 227.2 ps, spread 36.2 ps
   * - detailed route
     - 
     - 
     - 0 router markers, 28 minutes
   * - final, after the DRC repair
     - +20.4 ps
     - +1.1 ps
     - latency 149.9 to 215.1 ps (derated)

The top of the run, built on those views (flow figures at SS, hold at FF, with the partition
outputs held to their budget for min delays):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - hold
     - clock at SS
   * - tree (cts), 16.6 minutes
     - -5.5 ps
     - +9.5 ps
     - partition pins 296.8 to 299.0 ps (view 158.8 ps), registers 428.5 to 483.5 ps, spread 55.0 ps
   * - global route (grt), 12.3 minutes
     - -31.4 ps
     - +9.9 ps
     - partition pins 303.0 to 304.8 ps, registers 436.6 to 493.5 ps, spread 56.8 ps
   * - detailed route, 61.6 minutes
     - 
     - 
     - 0 router markers
   * - routed repair (eco), before repair, extracted
     - +11.4 ps
     - -4.2 ps
     - registers 345.2 to 480.2 ps (derated latency)

The routed repair added 3 buffers for slew and 46 for hold, resized one cell, and routed every net
again in 53 minutes with no router markers. Fill and extraction took 9 minutes. The top's flow then
read setup +4.9 ps at SS and hold +3.9 ps at FF on its final extraction (hold at the partition
outputs held to their budget), with register clock latency 345.4 to 480.3 ps at SS (derated).
The top's sign-off run had started when this was written. The routed top is pictured in
``runs/pcf_top_routed.png`` (top-route-4).

Project checks (``make signoff-report``, as far as they had run)
=================================================================

Passed on the closure run: the floorplan checks of both levels, utilisation (59.6% and 64.9%),
SLVT share (13.1% and 5.8%), scan shift through all 80 chains (209 to 218 flops, 0 mismatches),
the four-state runs (RTL and gates), the random-start run (8 seeds, 256 records), latency (43
cycles), and the partition's clock report and flat timing at SS, TT and FF in both modes
(insertion 215.1 ps at SS, setup +16.6 ps, hold +10.2 ps at FF).

Failed: the two sign-off verdicts (above), and the assembled clock report at SS::

    clock-report-top-SS-func     FAIL  insertion 480.3 ps, skew 101.6 ps, clock slew 135.8 ps at SS func; skew 101.6 ps over 100 ps

Insertion fell from 520.9 to 480.3 ps, and skew rose from 93.9 to 101.6 ps: the top's own register
spread widened with its buffered clock gates (55 ps at the tree stage against a 20 ps share).

Not reached when this was written: the assembled clock report at TT and FF, flat timing of the
assembled design, and the partition budgets in the four contexts.
