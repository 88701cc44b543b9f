=====================
pcf_group, IR drop 1
=====================

Sign-off run group-signoff-1 read 0.88% of static drop on VDD and 0.72% on VSS, against the
partition's 0.5% share. The worst points were in the strips beside the SRAM halos: the SRAM clock
buffers at the north edge of lane 3 (102.7, 101.3) and the lane 3 serializer's clock gate
(94.5, 68.3).

The rails on M1 and M2 are 18 nm wide, about 46 ohm a micron on M2, and each stack of vias from
M2 to M5 adds about 46 ohm. With one M5 strap of each net every 5.4 um, a rail segment in a strip
that starts at an SRAM halo could lie 4 um from its nearest via. Binned over 10 um squares, the
drop was 1 to 2 mV in the open rows and 4 to 6 mV only in those strips.

The supply wiring was stripped from the routed database of that run, the grid built again with one
M5 strap of each net every 2.7 um, and ``signoff run --only ir`` run on the result (the routing
was left in place, which the drop analysis does not read). Nothing else changed: the same cells,
powers and M6 pin shapes.

.. list-table::
   :header-rows: 1

   * - M5 strap pitch of each net
     - VDD drop
     - VSS drop
   * - 5.4 um (group-signoff-1)
     - 0.88% (6.14 mV)
     - 0.72% (5.02 mV)
   * - 2.7 um (trial on the same placement)
     - 0.28% (1.96 mV)
     - 0.25% (1.76 mV)

The 2.7 um pitch went into ``flow/pcf_group/pdn.tcl``, with the partition placed and routed again
from the floorplan. The routed figure comes from the next sign-off run. The extra straps take
about 7% more of M5's tracks.


Row ends beside the SRAMs (group-signoff-6)
===========================================

Sign-off run 6 of group-route-3 read 0.536% on VSS (3.75 mV), against the 0.5% limit, at
``clkbuf_1_1__f_clk``, a ``BUFx16f`` of the clock tree at (64.26, 71.28). Its row starts 2.0 um
east of lane 1's SRAM, at x = 63.558 um. The nearest VSS strap on M5 stands at x = 63.42 to
63.54 um, 18 nm short of the row, so the rail's first via is at the next strap, 2.6 um east.
Every cell on that stretch of rail draws its current through the rail alone. The next worst
points in the drop report were the row ends elsewhere beside the SRAMs, at most 1.3 mV, where
the nearest via lay within 2 um.

The strap pitch and the column width do not share a period, so the row ends fall at a different
place against the straps in every lane, and no strap offset brings every end within reach. The
rows east of each SRAM, on the side without pins, now start under the VSS strap nearest to the
2 um line, which puts the keep-out on that side between 1 and 3.35 um (1.86 um for lane 1,
1.32 um for lane 2). The floorplan cuts these rows itself, since an instance halo has one extent
for each axis, and the SRAMs' grid keeps the core grid's vias out of 0.9 um on that side only.
The pin side and the north and south sides keep 2 um.

A check at the end of the grid script fails the floorplan when a rail runs more than 2 um from a
row end to its nearest via from M2. On the floorplan of group-route-3 it stops with::

    [ERROR FLW-0701] A rail reaches 2.622 um past its last via (row ROW_209_3, rail at y = 57.78 um), over the 2.0 um limit.

and on the new floorplan it passes::

    [INFO FLW-0702] Rails reach at most 1.968 um past their last via (row ROW_209_e_e_e_w, rail at y = 57.78 um), limit 2.0 um.

The floorplan check in CI takes the east keep-out as a target of its own (1 um). The routed drop
comes from the partition's next sign-off run.

The floorplan check in CI now takes the keep-out east of each SRAM as a target of its own. Run on
the placed partition of the closure run with that target raised to 1.5 um, it fails as it should::

    FAIL  gen_lane\[2\].u_sram.u_macro rows kept out 163 rows within 2.0 um (1.5 um east)
    FAIL  gen_lane\[2\].u_sram.u_macro cells kept out 180 cells within 2.0 um (1.5 um east)

and with the 1 um target of the Makefile every SRAM passes.
