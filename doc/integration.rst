==============================
Plumbago-PCF integration notes
==============================

Plumbago-PCF sits between the delay-and-interpolation block and the scan converter. It takes the four aligned sample streams on its north edge, each above the partition that uses it, and sends one weighted record per focal point from its east edge. The register port and the test pins are on the south edge, and the clock and reset enter at the southwest corner. The die is 531.79 um by 147.69 um from release 1.2 (562.90 um by 156.33 um in releases 1.0 and 1.1), as the specification derives it in section Top outline.

These notes cover what the chip team has to do around the block. The ports, their timing and the register map are given in the Plumbago-PCF interface, and the design itself in the Plumbago-PCF specification.


Clock
=====

``clk`` enters at one pin at the southwest corner and is fed by the chip clock generator. It is the only functional clock and also carries the scan shift clock. The block builds its own tree from that pin to every register and macro, including those inside the partitions.

The insertion delay inside the block is budgeted in the specification, section Clock, to match the delay block and the scan converter, which hang on the same chip tree. The insertion delay and the skew across both levels are measured on the flat timing of the assembled block at every corner. On the routed top of release 1.1 (eighth closure run), the latest register is reached 484.5 ps after the ``clk`` pin at SS, 368.8 ps at TT and 304.7 ps at FF, and the skew across both levels is 84.9, 62.4 and 52.4 ps (``make clock-report-top``; 53.1 ps at FF with the ECO partition).

Partition clock latency
-----------------------

Each partition's timing view carries the partition's own clock tree as two arcs of pin ``clk``, ``min_clock_tree_path`` and ``max_clock_tree_path``, which give the earliest and the latest clock arrival at its registers and macros after the pin. The figures count from the ``clk`` pin, since the views are written with no source latency. The routed partition's views of release 1.1 (eighth closure run, ``build/pcf_group/views/final/pcf_group_{slow,fast,typical}.lib``) give these rising-edge figures:

.. list-table::
   :header-rows: 1

   * - view
     - earliest (min)
     - latest (max)
     - mean
   * - slow
     - 137.0 ps
     - 177.8 ps
     - 157.4 ps
   * - typical
     - 102.9 ps
     - 134.3 ps
     - 118.6 ps
   * - fast
     - 83.9 ps
     - 112.5 ps
     - 98.2 ps

The top's clock stage reads the mean of the slow view and places a partition's registers at the partition's clock pin plus 157.4 ps. It then delays either the top's own register trees or the four partition pins, whichever come earlier, until the top's registers and the partitions' meet. The top's own sign-off times each partition through the same arcs. The flat timing does not use them, because it reads the partition's netlist and parasitics under each instance.

The top is not rebuilt for the mask ECO, so the ECO partition's views must give the same latencies. The ECO keeps the frozen tree and must land its 64 new flops within the frozen insertion range (specification, section Dead-element mask), and its views are compared with the table above before the assembled design is signed off with them.


Reset and restart
=================

``rst_n`` is asynchronous and active low, and the block synchronizes it itself. It must be low at 4 or more consecutive rising edges of ``clk``, the minimum length derived in the specification, section Reset. A shorter pulse can be missed by the synchronizer or end before every register has been reset.

The streams and the output records carry no framing. After a reset the block takes the first beat on each stream as beat 0 of a focal point, and its first record opens a line. The neighbours must therefore restart with the block:

- the delay block restarts all four streams at beat 0 of a focal point, and sends the same focal point first on every stream,
- the scan converter drops the line it was receiving and treats the next record as the first of a new line,
- the line sequencer takes the fixed latency from the restart on.

This also holds when only this block is reset. Beats and records in flight are lost, as the interface document lists in its section Reset. The easiest way to meet it is to reset the three blocks from one source. A neighbour that leaves reset early is held off by ``in{g}_ready`` and ``cfg_ack`` until the block runs, so the order of release between the blocks is free. With separate resets, a neighbour must not start its new stream before this block's ``rst_n`` has been low for the minimum length, because beats accepted in the first edges of the reset are discarded.

Reset order
-----------

Inside the block the reset passes from the top to the partitions, one edge a step. With A1 the first edge at which the synchronizer takes ``rst_n`` low and B1 the first at which it takes it high (interface document, section Reset):

- The synchronizer ``u_rst_sync`` takes the low level at A1 and A2.
- The top's registers take their reset values at A3, and each partition's reset register, placed beside its south pins, goes low at the same edge.
- The partitions' registers take their reset values at A4, those behind a clock gate and the mask register included, and ``in{g}_ready`` is low from then on.
- On release the top runs from B3, so a register access can start there, and the partitions from B4, where the streams accept beats again.

The block has one reset pin, so a partition is never reset apart from the top.


Power
=====

The block runs from one supply pair, VDD and VSS, at 0.7 V at the typical corner. Each partition has its own grid on M1 to M6 with its pins on M6, and the top joins them from M7 and carries the straps up to M9. The static IR drop allowed across both levels is split as 0.5% inside a partition and 1.5% in the top (specification, section Power). The figures in this section are those of the release that these notes ship with, release 1.1 (the eighth closure run, group-signoff-14, eco-signoff-7, top-signoff-10 and top-eco-signoff-5). The partition drops 0.233% on VDD and 0.244% on VSS, within its share (0.234% and 0.244% with the ECO).

Partition power
---------------

The sign-off run of the routed partition (group-signoff-14, ``build/signoff/pcf_group/report.json``) gives one partition 34.3 mW at TT on the sustained workload of the testbench (``test=workload``), in functional mode at 943 ps. That is 49.1 mA on each rail at 0.7 V, and 137.4 mW for the four partitions. The ECO partition draws 34.5 mW (eco-signoff-7), 0.13 mW more, from the mask's registers and gates. Release 1.0's partition drew 41.0 mW.

.. list-table:: One ``pcf_group`` at TT, group-signoff-14
   :header-rows: 1

   * - part
     - power
   * - four SRAMs (estimate)
     - 22.0 mW
   * - clock network
     - 2.0 mW
   * - registers
     - 5.5 mW
   * - combinational logic
     - 4.9 mW
   * - total
     - 34.3 mW

The SRAM figure rests on the abstract SRAM model and the specification's 2.5 mW a macro, so it and the total are estimates. The activity comes from a simulation without cell delays, so glitch power is left out. The top's grid was designed for 43.3 mW a partition, the figure of an earlier sign-off run (specification, section Top grid). The whole die draws 152.8 mW at TT (top-signoff-10), each partition counted at its own run's power, and 153.3 mW with the ECO partitions (top-eco-signoff-5); release 1.0's die drew 182.9 mW. Of the die's figure, 148.3 mW is the partitions and the top's two SRAMs, and 4.4 mW the top's own logic.

Bump model
----------

The top's drop analysis feeds the grid from the chip's power bumps, modelled as points on M9 (specification, sections Power and Top grid). The chip's bumps must match this model, or the drop analysis must be run again with the chip's own bumps, because the top meets its 1.5% with limited room (1.167% on VDD and 1.108% on VSS in top-signoff-10, 1.171% and 1.113% with the ECO partitions in top-eco-signoff-5).

- VDD and VSS bumps stand in alternating columns 25 um apart, so the bumps of each rail are 50 um apart in both directions.
- VDD columns are centred at x = 25, 75, ... 525 um and VSS columns at x = 50, 100, ... 550 um, each with bumps at y = 30, 80 and 130 um from the die's southwest corner, 33 bumps a rail.
- Each bump is a 16 um pad fed as four points, 4 um either side of its centre in x and y, on the two M9 straps of its rail under the pad.

The exact points stand in the top's sign-off configuration, written from the strap list of the top's power grid script.


Register port
=============

The register port is a request and acknowledge handshake synchronous to ``clk``. The requester holds ``cfg_req`` and the access fields until it sees the one-cycle ``cfg_ack``, and the block acknowledges after a fixed number of cycles that depends only on the access (longer for a write to N). Read data is valid only in the ack cycle. One access is in progress at a time.

The settings N, GAIN and LINE_LEN can be written at any time, also during a line, and take effect from a line start on. A host that needs a setting to apply from a known line writes it while the streams are stopped and the block has drained. After a write to N, RECIP can be read back as a check.

The four partition windows are reached through the top. SCRATCH in each window reads back what was written and is meant for a connection test of the partition's configuration path.


Partition abstract
==================

The top is built with the partition as a hard macro, one abstract for all four instances.

- One LEF, one orientation (R0) and one pin order for ``u_group0`` to ``u_group3``. The partitions sit in one row from west to east under the north band, with channels of at most 12 um between them.
- The partition routes on M1 to M6, so the top routes over it on M7 only. Its supply pins are on M6, and the top joins them from M7.
- Sample pins are on the north edge above their lanes. Partial sums, read control, configuration, reset, test and the clock pin are on the south edge, with the clock pin at its middle.
- The partition's timing view is written per corner, each in a session with one corner loaded. The views are written from an SDC without a driving cell on the clock port, because the tool adds that cell's delay (about 25 ps on ASAP7) into every arc of the view.
- The top's own sign-off times the partitions through these views only. The flat timing of the assembled block reads each level's final netlist and extracted parasitics, the partitions' under their instance paths, and it is the run that shows the levels agree.


Port budgets
============

The top's port budgets are given in the interface document. The partition's budgets are derived from the top, written by the project and given in the document Partition port budgets. They must hold in all four placed contexts, since the four instances share one abstract, and they are not part of the locked limits.

Every configuration pin, ``cfg_wdata`` included, has setup and hold arcs in the partition's timing view and a budget, so the late mask needs no new budget. The flat timing of the assembled block is the check that the budgets and the top agree.


Dead-element mask
=================

The probe team's dead-element mask arrives after closure as an ECO on the frozen partition database. Each partition has a 32-bit register MASK at offset 0x06 of its window, and bit c set masks channel 32g + c of the array in partition g. The top already forwards the offset, so the top is not touched. The other spare offsets stay spare.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
     - content
   * - 0x0106 + 0x100 g
     - MASK of partition g
     - RW
     - 0
     - 31:0
     - bit c set masks channel 32g + c

A masked channel's IQ and phasor contributions are dropped at the read-data registers beside the macros, so a dead element that sends noise or full-scale samples neither adds to the coherent sum nor lowers the coherence. The mask adds no latency and leaves the rate as it is, so the line sequencer keeps its fixed offset.

A partition takes its mask once per focal point, when it starts reading the focal point's samples, so all 32 channels of a focal point in one partition are cleared with one value. MASK reads back a written value from the edge at which the partition samples the write (t0 + 3 of the access at the top), and every focal point that the partition starts at or after that edge uses the new value. Seen from the top ports, a focal point whose last beat arrives on the last stream at or after t0 of the write uses the new value, and one whose record has left at or before t0 used the old one. The interface document gives the exact rule in its section When a write applies.

The host does the following around the mask:

- It programs N to the number of channels that carry signal on the line, less the masked channels among them. With the full aperture this is 128 less the bits set in the four MASK registers. The mask does not change N, and a weight formed with the old N counts the masked channels as incoherent.
- It writes the masks and N with the streams stopped at a line boundary, whenever they must apply together. N is banked per line while a mask applies from the next focal point, so a change made anywhere else passes through up to LINE_LEN − 1 focal points that use the new mask with the old N, and focal points started between the accesses to two partitions use a mix of masks. The interface document gives the sequence in its section Dead-element mask.
- It writes the masks and N again after every reset, since both return to their reset values (MASK 0, N 128).

The outline, the pins, the macro placement and the top stay as they are, and the ECO partition must meet the same limits in all four contexts.

The scan chains change, which chip-level test patterns must follow. The ECO adds four flops to each of the partition's 16 chains, so chains 0 and 8 of every partition grow from 209 to 213 flops and the other 14 from 210 to 214. The order of the new flops is given in the specification, section Dead-element mask, and the ECO writes the new chain list with the partition's views.


Hand-off
========

The block is handed over with the partition GDS before and after the ECO, the assembled top GDS with each, the partition budgets and the run records. ``make handoff`` collects the views from the builds and the sign-off runs into ``build/handoff``, one folder a view, and lists every file with its sha256 in ``build/handoff/manifest.sha256``. It builds nothing. Every input must exist, and a missing one fails the target with its path.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - folder
     - view
     - source
   * - ``pcf_group``
     - frozen partition
     - ``build/pcf_group`` and its sign-off run
   * - ``pcf_group_eco``
     - partition after the mask ECO
     - the ECO stage's folder (``ECO_BUILD``, ``build/pcf_group_eco`` by default) and the sign-off run of ``signoff/pcf_group_eco.toml``
   * - ``pcf_top``
     - assembled top with the frozen partition
     - ``build/pcf_top`` and its sign-off run
   * - ``pcf_top_eco``
     - assembled top with the ECO partition
     - the top's DEF streamed again with the ECO partition's GDS, in the same way as the top's own GDS

Each level's folder holds the GDS, the abstract LEF, the Liberty views of the slow, fast and typical corners, the netlist (with and without supply pins), the SPEF of each corner, the SDC of each mode (``func`` and ``shift``) and the scan chain list. The top's folder also holds the partition's SDCs. The top's LEF, netlist, SPEF and SDC hold for both assemblies, because the ECO leaves the top and the partition's abstract as they are, and the target fails when the ECO partition's LEF differs from the frozen one. The top's Liberty views are written with the frozen partition's timing views.

The netlist and the SPEF are those of the sign-off run, not the flow's. Sign-off timed that netlist with that SPEF, and the flat timing of the assembled block reads the same pair, so the receiving team times exactly what was signed off. The target fails unless sign-off's copy of the layout equals the build's, so the SPEF always belongs to the GDS beside it. The kit has one set of extraction rules, so the three SPEF files hold the same parasitics under the corner names.

The mode SDCs take the reference of every port delay from ``at_mean_arrival``, a procedure of the sign-off command that they source from its installation. A team that reads them without that command must replace the call with the register clock pin that it picks on this layout.
