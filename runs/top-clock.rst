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


=========================
pcf_top, clock tree run 2
=========================

Run 1 left the trunk at 454 ps (362 ps with routed views), the top's registers at 520 to 613 ps and
their spread at 93 ps. Three causes were found in its reports and in a listing of each leaf net's
registers:

- The register tree was built from the southwest pin and then moved to the trunk end, so its
  first levels ran back west before branching. Its registers arrived about 240 ps after the trunk
  end.
- Clock gates were balanced at their clock inputs only. The means of the 46 gate groups spread over
  94 ps.
- Some leaf nets of the stock tree reach registers up to 140 um apart, and their near registers
  were clocked up to 45 ps early.

``flow/pcf_top/clock.tcl`` now splits the strip at its middle and gives each half a tree of its own
from a tap at the trunk's branch point above it (``clock_tree_synthesis -clk_nets`` with the taps
and every gated net). ``flow/lib/clock_balance.tcl`` then delays every leaf net and clock gate to
the latest group, every register still early by over half a buffer, and finally either the two
halves or the four partition pins until a partition's registers (pin plus the view's latency) and
the top's meet. The trunk uses BUFx24 every 100 um instead of BUFx16f every 60 um. The figures
below are at SS with placement parasitics, on the partition views of route run 2.

::

    FLW-0313 89 buffers ahead of single registers.
    FLW-0311 290 buffers on 24 leaf nets and 46 clock gates, target 544.9 ps, group means 536.5 to 555.1 ps.
    FLW-0312 partitions from 514.5 to 546.1 ps behind 2 buffers, target 546.7 ps.
    cts clock slow  pins 364.3/364.5/363.7/363.2 view 182.3 registers 537.2 to 582.3 mean 547.0 (3482) spread 45.2
    cts clock fast  pins 238.1/238.4/237.5/237.0 view 115.0 registers 340.8 to 402.5 mean 349.1 (3482) spread 61.7

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - budget
     - run 1
     - run 2
   * - trunk to the partition pins
     - 300 ps
     - 454 ps
     - 334 ps, and 364 ps with two delay buffers that meet the top's registers
   * - the top's registers
     - at most 600 ps
     - 520 to 613 ps
     - 537 to 582 ps
   * - spread of the top's own registers
     - 20 ps
     - 93 ps
     - 45 ps (62 ps at FF)
   * - a partition's registers (pin plus view, mean)
     - 
     - 
     - 546 ps

The trunk costs about 37 ps for each 76 um stage (0.49 ps/um) on the clock wire estimate, which is
M5's. The trunk still misses its 300 ps share, and the top's spread its 20 ps share, while the
total insertion and the window of both levels' registers stay within 600 ps and 100 ps. Hold repair
after the tree inserted 2,481 buffers at 1,812 endpoints.


Clock gates buffered at the top, hold to the partition budgets (top-cts trial 4)
================================================================================

The tree stage was run again on the placed top of top-route-3 (with the pin buffers' dont_touch
taken off, as the new anchors script leaves them) and the partition views of group-route-3, with
the top's clock gates buffered and sized as the partition's are, and with hold repaired against
the partitions' output budgets. The stage's own clock report, at SS::

    cts clock slow  pins 298.8/297.5/298.3/297.0 view 153.8 registers 427.6 to 483.2 mean 447.9 (3482) spread 55.6 skew 55.6
    cts slow  wns    -3.9 (674.5) tns      -7.0 hold    14.7 latency 395.97 to 518.28 skew 122.31 mean 447.9

.. list-table::
   :header-rows: 1

   * - after the tree stage, SS
     - top-route-3
     - trial 4
   * - partition clock pins
     - 343.2 to 344.5 ps
     - 297.0 to 298.8 ps
   * - top's registers
     - 483.9 to 529.3 ps
     - 427.6 to 483.2 ps
   * - WNS / hold (hold at FF)
     - -9.9 / +5.1 ps
     - -3.9 / +7.5 ps
   * - hold buffers
     - 1,712
     - 3,276

The partition pins now come within the 300 ps share, by 1.2 ps. The top's register spread grew
from 45.4 to 55.6 ps against its 20 ps share; the total window of both levels stays inside the
600 ps of insertion. The balance no longer delays the partition pins, but still pads the gated
branches to the latest group (306 buffers on 41 leaf nets and 46 gates).

The views' clock-to-output is later than a partition output's budget allows (the flip-flop's own
delay and the path to the pin come on top of the mean register clock), so the top's hold repair
now reads, for min delays only, a copy of each view whose outputs change at the budget: the mean
clock latency of the view plus the 8 ps hold uncertainty of the partition (161.8 ps at SS, 106.9 ps
at FF, ``scripts/budget_view.py``). Setup and the views that the top writes keep the real arcs. A
first attempt with a ``set_min_delay`` on each output could not hold two corners at once, since an
exception has one value for every corner. The extra 1,564 hold buffers are the cost of the budget;
on top-route-3's flat timing those paths read up to 14.2 ps short at SS. A first run of the stage
stopped in hold repair (``RSZ-3009 insert_buffer failed on drvr_pin 'u_group3/ps_valid'``), because
the pin buffer behind ``ps_valid`` was dont_touch; the pin buffers are now left to repair.


Routed trim (top trial 5)
=========================

Flat skew on the closure run was 101.6 ps at SS (top-signoff-4), against 100 ps. Every pair over
90 ps was between two of the top's own registers, nearly all from ``u_regs.gen_bank[1]`` (launch at
466.8 ps, late derate) to ``u_coh.recip9`` (capture at 412.3 ps), with 13.5 ps of pessimism removed.
The bank registers hang behind one balance buffer each. Read at the slow corner on the extracted
layout (the routed-repair stage's own extraction), the top's registers spread from 373.9 to
442.8 ps. Those behind the balance's delay chains were the latest, while the forward registers'
gate (41 registers) was the earliest by 8 ps. At the tree stage the same registers had spanned
52 ps, so the balance's placement estimate already left them apart, and routing widened the gap.

The routed-repair stage of the top now measures the tree on the extracted layout before repair
(``flow/lib/clock_trim.tcl``, called from ``flow/pcf_top/eco.tcl``). A clock gate whose registers
all lie in the earliest tenth gets delay buffers toward the median, and a delay chain above
registers in the latest tenth loses its last buffers, so long as every register below it stays at
or above the median and keeps 10 ps of setup slack. On top-route-4's layout this adds one buffer
at the forward gate and removes 282 of the 1,323 balance buffers.

A trial on a copy of top-route-4's routed database (``build/skewtrial``, at 6 threads) ran the
first version of the stage, which trimmed the chains without the slack limit and lifted no gate
(284 buffers removed, 173 cells added or resized by repair, every net routed again). The project's
clock report on its netlist and extraction, with the closure run's partition, read:

.. list-table::
   :header-rows: 1

   * - figure at SS, func
     - top-signoff-4
     - trial 5
   * - insertion, latest register
     - 480.3 ps
     - 475.7 ps
   * - skew, register pairs
     - 101.6 ps
     - 96.6 ps
   * - worst pair
     - bank register to ``u_coh.recip9``, setup
     - forward register to ``u_regs.gen_group[2]``, hold
   * - setup at SS, flow extraction
     - +4.9 ps
     - -1.8 ps

The trial's figures come from OpenROAD's extraction, not sign-off's. Its setup miss was a register
(``u_tree.gen_pair[0].partial_i[20]``) that had relied on its late clock, hence the 10 ps slack
limit. Its worst pair starts at the forward gate, hence the lift. An estimate from
top-signoff-4's pairs, shifted by what the final version removes and adds, gives 92.5 ps. The
second closure run builds the final version.
