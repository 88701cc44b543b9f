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

We stripped the supply wiring from the routed database of that run, built the grid again with one
M5 strap of each net every 2.7 um, and ran ``signoff run --only ir`` on the result (the routing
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
