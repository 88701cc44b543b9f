===============================================
pcf_group, pin cut keep-outs at detailed route
===============================================

The one V1.S.2 marker of sign-off run 7 was a V1 cut that the detailed router dropped on an M1
finger of an ``ICGx6p67DC`` clock gate's ``CLK`` pin, 20.6 nm corner to corner from a V1 cut that
the cell carries in that pin. The router keeps no spacing between a cut of its own and a cut inside
a cell's pin, while the ASAP7 DRC runset (section V1) asks 23 nm between two cuts with M2 end-caps.
The DRC repair stage removed that one marker from a list written by run 7, which holds for that
layout alone.

Release 1.1 keeps ``ICGx6p67DC`` for a few late gate groups only. Its ``ICGx5``, ``ICGx2`` and
``ICGx1`` gates carry three V1 cuts and an M2 strap in ``CLK`` too, and so do other pins in the
partition: the scan flops' ``D``, ``SE`` and ``SI``
(``SDFHx1`` to ``SDFHx4``) and the inputs of ``XOR2x1`` and ``XNOR2x1``. On release 1.1's database
at global route, 3,486 of the 31,462 cells have V1 in a pin (3,353 of them ``SDFHx1``).

Fix
===

The route stage now covers every V1 cut in a cell pin with a V1 obstruction, 23 nm wider on each
side, while ``detailed_route`` runs, and removes the obstructions before it writes the database.
The router then reaches those pins on their M2 or on M1 out of reach of the pin's cuts. The pin
cut geometry and the keep-outs are in ``flow/lib/cut_keepouts.tcl``, which the route stage and the
DRC repair stage both read. The repair stage's own keep-out, drawn at each listed marker, is gone,
since every marker of this kind lies inside a pin cut's keep-out.

The marker list ``flow/pcf_group/drc_markers.txt`` is removed. Its one marker, at (94.88, 23.93),
falls on an ``SDFHx1`` and an ``OR4x1`` of the 1.1 layout, with no pin cut within reach, so it would
have routed two unrelated nets again. Without a list the DRC repair stage passes the routed database
on unchanged (``FLW-0802``). The stage stays for a list written from the current layout's own run.

Trial
=====

The database of trial p2 at global route (release 1.1) was copied and routed at 4 threads with
``openroad`` on ``flow/lib/run_route.tcl`` and block.mk's environment, because the stamps of the
copied folder would have run every stage again from synthesis. The routed repair found work (15
cells added or resized) and routed every net again. The trial ran a copy of ``run_eco.tcl`` that
places and removes the keep-outs around its ``detailed_route``, which the routed repair and the
mask ECO's route now do as well, then the DRC repair, final and GDS stages::

    [INFO FLW-0411] 13858 V1 keep-outs at the pin cuts of 3486 cells.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0412] 13858 V1 keep-outs removed.
    [INFO FLW-0601] 15 cells added or resized, 0 clock buffers added or removed, every net routed again.
    [INFO FLW-0802] No DRC marker touches a net; the routed database stands.

A short script, not kept in the repository, read every router V1 cut from the DEF and measured it against every pin cut, over
the whole die. On release 1.0's routed database it found one cut closer than 23 nm, the cut of
sign-off run 7's marker (``clknet_leaf_11_clk``, 20.6 nm), and nothing else. On the trial's routed
and final databases it found none, and no router cut between 23 and 30 nm of a pin cut.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 build, route stage
     - trial p2 (release 1.1), route stage
   * - V1 keep-outs
     - none
     - 13,858 at 3,486 cells
   * - router violations by iteration
     - 8,035, 1,016, 572, 4, 2, 2, 0
     - 5,843, 664, 382, 3, 2, 2, 0
   * - threads
     - 10
     - 4
   * - pin access, elapsed / CPU
     - 5:23 / 33:06
     - 4:05 / 16:17
   * - detailed route, elapsed / CPU
     - 23:14 / 3:21:46
     - 37:41 / 2:23:34
   * - route stage wall time
     - 1,771 s
     - 2,555 s
   * - wire length, vias
     - 112,394 um, 305,988
     - 94,475 um, 253,488
   * - router cuts under 23 nm from a pin cut, whole die
     - 1
     - 0 (0 after the routed repair and in the final database)
   * - sign-off drc
     - 1 marker of V1.S.2 (sign-off run 7)
     - pass, no judged marker

The routed repair's full route with keep-outs took 2,668 s for the stage (37:27 of detailed route,
5,848 violations at the first iteration and 0 at the end). The two designs differ, so the router
figures show the cost only roughly: detailed routing took 0.091 s of CPU per micron of wire in the
trial and 0.108 s in release 1.0, at different thread counts.

``signoff run --only drc`` on a configuration of its own pointed at the trial's final database and
GDS gave::

    PASS  drc          3 of 3 items passed, 572 s
            note: the deck ran on 36 of the die's 143 windows; --seed draws others
            note: 16326 markers lie in 11 rules that stock blocks break too, and are not judged

The unjudged markers include 222 of V1.S.4 (174 in the release 1.0 build's sign-off run). None of
them lies between a router cut and a pin cut, since the script found no router cut within 30 nm of
one. No obstruction is left in the trial's routed, repaired or final database.

Open and not checked
====================

- The routed repair (``run_eco.tcl``) and the mask ECO (``run_mask_eco.tcl``) now place the same
  keep-outs around their routes. The mask ECO's route with them has not run yet.
- Sign-off's drc ran on its sample of windows only. The script above covers the whole die, but only
  for router cuts against pin cuts.
- Cuts in a cell's obstruction (the flops' internal V1) and V1.S.4 (27 nm, broken by stock blocks
  too) are not covered by the keep-outs.
- Timing, the top level and the mask ECO were not run on the trial. The router's run time was not
  compared with a route of the same database without keep-outs.
