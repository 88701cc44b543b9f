Top: slew after the routed repair, and the partition output budgets
====================================================================

The second closure run's top (top-route-5, commit 1220ad2) left two misses that its sign-off run
(top-signoff-5) did not finish judging: 8 pins over the slew limit, and, as the project's checks
then showed, the output budget of ``ps_valid``. This record gives the checks that were run on
that top, the cause of each miss and the trials of the fixes. All runs here are on copies of
top-route-5's databases, with that run's partition views; none is a sign-off run.

Project checks on top-route-5 (preview)
---------------------------------------

Sign-off's own extraction of top-route-5 was never written (top-signoff-5 was stopped before its
parasitics were kept), so ``make checks-top`` was run with the flow's final extraction
(``final.spef``, OpenROAD's, which gave the same slews as sign-off to 0.1 ps) and sign-off's
netlist of that layout, against group-signoff-9's partition netlist and extraction. Figures:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report, SS / TT / FF
     - pass: insertion 482.5 / 378.1 / 319.8 ps, skew 86.9 / 70.4 / 63.8 ps, clock slew 142.2 ps at SS
   * - flat timing, SS
     - fail: setup +1.1 ps, hold +17.6 ps, but the 8 slew pins and 2 more near the limit
   * - flat timing, TT / FF
     - pass: setup +115.2 / +153.6 ps, hold +10.9 / +3.4 ps
   * - partition budgets, SS (both modes)
     - fail: ``ps_valid`` output max over its 200 ps by 54.3 ps (``u_group0``), 21.0 ps
       (``u_group2``) and 4.7 ps (``u_group3``)
   * - partition budgets, TT / FF
     - pass: worst margin 16.5 / 15.8 ps (clock offset)
   * - scan shift, four-state gates, random start
     - pass: 80 chains, 0 mismatches; 0 unknown controls; 8 seeds, 0 failing
   * - utilisation, Vt share, floorplan
     - pass: 64.8%, SLVT 5.8%, placed utilisation 10.0% of rows

Cause of the budget miss
------------------------

``ps_valid`` of each partition drives the enable of the top's near-sum clock gate
(``u_tree.gen_near[N].u_near_gate``) through the gate wrapper's reset term (an OR2), besides the
``near_valid`` register. The gate's clock arrives about 100 ps before the partition's mean
register clock, as a gate must to clock its registers with the rest, and the duty-cycle gate
``ICGx6p67DC`` needs 77 ps of enable setup at SS. The path from the partition pin also carries a
hold buffer (26 ps) that pads the ``near_valid`` register, ahead of the fork. The flow timed the
partition's real clock-to-output, 580 ps earlier than its budget allows, so neither repair nor the
clock trim saw the miss: in flat timing the same path has 515 ps of slack.

With the four gates swapped to ``ICGx5`` (46 ps of setup) in the flat timing of the same layout
(``replace_cell`` in a copy of the budget check), the worst margin was -26.1 ps (``u_group0``),
and ``u_group2`` and ``u_group3`` passed (+23.5 ps for ``u_group3``).

Top trial 6: slew margin in the routed repair
---------------------------------------------

The routed repair sized for slew on the extraction of the routed database and then routed every
net again, after which other nets of the same kind (``u_tree.gen_pair[1].partial_s``, adder
inputs) came out at up to 0.344 ns. Trial 6 ran the routed-repair stage on a copy of top-route-5's
``route.odb`` (10 threads) with a slew margin of 20%: slew repair resized 14 cells and added 55
buffers on 35 nets, and the flow's report after the full route listed no pin over the limit.
Setup read -0.7 ps at SS on the path that read +1.1 ps in top-route-5
(``u_tree.sum_c[18]`` to ``u_coh.square_rows1[20]``), and hold -2.8 ps at FF. The third closure
run's top (top-route-6) has the same ``route.odb`` as top-route-5, and its routed repair gave the
same figures to 0.1 ps. The routed repair's setup margin of 5 ps and hold margin of 10 ps came
after it.

Top trial 7: budget views for setup and ICGx5 gates
---------------------------------------------------

The top's flow now reads, for max delays as well as min, copies of the partition's views whose
outputs change at their budget (``flow/lib/setup.tcl``, ``scripts/budget_view.py``), and its
clock gates are ``ICGx5`` (``flow/pcf_top/clock.tcl``). Trial 7 ran the routed-repair stage on a
copy of top-route-5's ``route.odb`` at 4 threads with both, the gates swapped in the stage's hook.
Before repair, with the old gates, the flow read -75.5 ps at SS on the gate enable of
``u_tree.gen_near[0]``, where the flat budget check read -54.3 ps. The difference comes from the
partition view's clock latency, the midpoint of its earliest and latest register, which lies
later than their mean.

After the repair and the full route, the flow read -18.8 ps at SS on that enable and -5.8 ps on
``u_tree.gen_near[2]``, the other two passing, with hold -2.4 ps at FF. The project's checks on
the trial's database (its netlist written by OpenROAD without the tap cells, and the flow's
extraction), against group-signoff-9's partition, read:

.. list-table::
   :header-rows: 1

   * - check
     - trial 7
   * - partition budgets, SS func
     - pass: worst margin +2.1 ps at ``u_group0/ps_valid`` (output max)
   * - flat timing, SS func
     - fail: setup +0.8 ps, hold +9.8 ps, and 4 pins over the slew limit (up to 0.331 ns, at the
       top's loads of ``cfg_rdata`` from the partitions)
   * - flat timing, FF func
     - fail: hold -2.4 ps, on a scan join (``u_coh.recip9[10]`` to the ``SI`` of
       ``u_regs.gen_bank[1].bank_recip[12]``)

So the budget views and the gate size close the ``ps_valid`` budget, with 2.1 ps to spare. The flow
reads that path about 21 ps worse than the flat check, from the view's clock latency, and this
pessimism is left in. Three misses remain for the next full build to judge:

- Setup at SS is within 1 ps of zero on the top's own path into ``u_coh.square_rows1``. The routed
  repair's 5 ps setup margin, added after trial 6, was not in trial 7.
- The ``cfg_rdata`` nets are long wires from the partitions' south pins to the register port in
  the west. The flow times their drivers by the partition view's output model and reads them under
  the limit, while flat timing, with the partition's own output cell and extraction, reads up to
  0.331 ns. Sign-off times the partitions by their views as well.
- The hold miss at FF follows the full route of the routed repair, as in trial 6; the hold margin
  of 10 ps came after both trials.

Top trial 8: the top's full build with the changes (unfinished)
---------------------------------------------------------------

A build of the top alone at commit 575028d (budget views, ICGx5 gates, routed-repair margins of
5 ps and 10 ps) on the third closure run's partition views, at 10 threads and low priority beside
that run's sign-off, was started at 20:24 UTC. At the landing it had reached detailed routing:

.. list-table:: Flow figures at SS (hold at FF), against the third closure run's top
   :header-rows: 1

   * - stage
     - third closure run
     - trial 8
   * - tree: WNS, hold
     - -2.4 ps, +9.5 ps
     - -13.8 ps, +9.6 ps (the budget views for setup count now)
   * - tree: partition clock pins
     - 297.7 to 299.6 ps
     - 313.6 to 315.4 ps
   * - global route: WNS, hold
     - -25.9 ps, +10.0 ps
     - -12.5 ps, +9.6 ps
   * - global route: partition clock pins
     - 303.1 to 305.2 ps
     - 319.6 to 320.9 ps

The ICGx5 gates come later than the duty-cycle gates, so the top's registers do too, and the
tree's balance delays the partition pins to match: 16 ps more against the plan's 300 ps share.
That cost is to be weighed against the ``ps_valid`` budget before the next full run.
