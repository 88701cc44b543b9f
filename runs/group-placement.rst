=================================
pcf_group placement, runs 1 to 4
=================================

These runs took the partition from its first full-size synthesis to a placement within the issue's
bar (worst setup slack at SS no worse than about -47 ps), with scan flops, clock gates, 5% OCV and
28 ps uncertainty in, and ideal clocks. Each run is the project flow (``make place-group``) at
8 threads, SS and FF loaded together, timed with placement parasitics.

Run 1: scan enable
==================

The first placement read -390 ps, and every one of the worst paths started at ``scan_en``::

    u_combiner.pair_cos[0][17]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  856.28 1246.30 -390.02 (VIOLATED)
    Startpoint: scan_en (input port clocked by clk)
         21   39.0  251.5  133.4  760.6 ^ fanout3169/Y (BUFx2_ASAP7_75t_L)
         17   29.1  188.5  129.7  890.3 ^ fanout3125/Y (BUFx2_ASAP7_75t_L)

The flow SDC leaves ``scan_en`` free so that shift paths get hold repair, so the scan enable is timed
at 943 ps from its 570 ps input budget. Slew repair had strung BUFx2 cells one after another along
it. The scan enable was given a tree of its own right after the stitch (``fanout_tree``, BUFx12f,
fanout 24, two levels), and the paths moved back to the logic.

Run 2: sine-table lookup
========================

WNS -0.4 ps, TNS -0.4 ps. The worst path was the single-cycle phasor lookup::

    Startpoint: gen_lane[3].u_lane.u_cordic.out_phase[1]$_DFF_P_
    Endpoint: gen_lane[3].u_lane.u_phasor.out_sin[0]$_DFF_P_
    882.6 ps arrival against 882.2 ps required, 14 levels, one net of 60 loads

The clock tree and routing would take more than that, so the RTL was changed: the quadrant fold is
registered at R+13 and the table read lands at R+14, and the combiner's two cos/sin levels became one
carry-save add, which keeps ``ps_valid`` at R+16.

Run 3: north inputs
===================

With the lookup split (arrival 712 ps) the worst path moved to the stream input: ``in_valid`` to
``u_write.gen_lane[3].word[16]``, -8.0 ps, TNS -98.9 ps. The partition's input budget places
``in_valid`` at 500 ps, and it fanned out to 384 hold muxes across the partition width. ``in_valid`` and
``in_data`` were then registered at the north pins, and the write path works one cycle later.

Run 4: input registers
======================

WNS -0.5 ps, TNS -0.5 ps, on a lane serializer to IQ-sum path. The ``in_valid`` path has +264.1 ps.
Hold at FF before the tree was -40.4 ps on the new input registers, which hold repair after the tree
takes (run ``group-route-1``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells after synthesis
     - WNS at SS (ps)
     - TNS at SS (ps)
     - worst path
   * - 1
     - first placement
     - 30,648
     - -390
     - -509,222
     - ``scan_en`` to SE pins
   * - 2
     - scan-enable tree
     - 30,576
     - -0.4
     - -0.4
     - sine-table lookup
   * - 3
     - two-cycle lookup
     - 30,597
     - -8.0
     - -98.9
     - ``in_valid`` to the hold muxes
   * - 4
     - north input registers
     - 30,082
     - -0.5
     - -0.5
     - serializer to IQ sum

Runs 3 and 4 were made in scratch copies of the flow with the same settings. Not checked at this
stage: the clock tree, routing, hold repair and every sign-off check but ``--early``.
