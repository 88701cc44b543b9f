==============================
Plumbago-PCF integration notes
==============================

Plumbago-PCF sits between the delay-and-interpolation block and the scan converter. It takes the four aligned sample streams on its north edge, each above the partition that uses it, and sends one weighted record per focal point from its east edge. The register port and the test pins are on the south edge, and the clock and reset enter at the southwest corner. The die is about 540 um by 150 um, an estimate until the first synthesis fixes the partition outlines.

These notes cover what the chip team has to do around the block. The ports, their timing and the register map are given in the Plumbago-PCF interface, and the design itself in the Plumbago-PCF specification.


Clock
=====

``clk`` enters at one pin at the southwest corner and is fed by the chip clock generator. It is the only functional clock and also carries the scan shift clock. The block builds its own tree from that pin to every register and macro, including those inside the partitions.

The insertion delay inside the block is budgeted in the specification, section Clock, to match the delay block and the scan converter, which hang on the same chip tree. The insertion delay and the skew across both levels are measured on the flat timing of the assembled block at every corner.


Reset and restart
=================

``rst_n`` is asynchronous and active low, and the block synchronizes it itself. It must be low for at least the minimum length derived in the specification, section Reset. A shorter pulse can be missed by the synchronizer or end before every register has been reset.

The streams and the output records carry no framing. After a reset the block takes the first beat on each stream as beat 0 of a focal point, and its first record opens a line. The neighbours must therefore restart with the block:

- the delay block restarts all four streams at beat 0 of a focal point, and sends the same focal point first on every stream,
- the scan converter drops the line it was receiving and treats the next record as the first of a new line,
- the line sequencer takes the fixed latency from the restart on.

This also holds when only this block is reset. Beats and records in flight are lost, as the interface document lists in its section Reset. The easiest way to meet it is to reset the three blocks from one source. A neighbour that leaves reset early is held off by ``in{g}_ready`` and ``cfg_ack`` until the block runs, so the order of release between the blocks is free. With separate resets, a neighbour must not start its new stream before this block's ``rst_n`` has been low for the minimum length, because beats accepted in the first edges of the reset are discarded.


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

The probe team's dead-element mask arrives after closure as an ECO on the frozen partition database. Each partition has a 32-bit register MASK at offset 0x06 of its window (addresses 0x0106, 0x0206, 0x0306 and 0x0406), and bit c set masks channel 32g + c of the array in partition g. MASK resets to 0, with every channel active. The top already forwards the offset, so the top is not touched. The other spare offsets stay spare.

A masked channel's IQ and phasor contributions are dropped at the read-data registers beside the macros, so a dead element that sends noise or full-scale samples neither adds to the coherent sum nor lowers the coherence. The host does the following around it:

- It programs N to the number of channels that carry signal on the line, less the masked channels among them. With the full aperture this is 128 less the bits set in the four MASK registers. The mask does not change N, and a weight formed with the old N counts the masked channels as incoherent.
- It writes the masks and N with the streams stopped at a line boundary, whenever they must apply together. Each partition takes its mask once per focal point while N is banked per line, so a change made anywhere else passes through up to LINE_LEN − 1 focal points that use the new mask with the old N, and focal points started between the accesses to two partitions use a mix of masks. The interface document gives the exact sequence in its section Dead-element mask.
- It writes the masks and N again after every reset, since both return to their reset values (MASK 0, N 128).

The mask adds no latency and leaves the rate as it is, so the line sequencer keeps its fixed offset. The outline, the pins, the macro placement and the top stay as they are, and the ECO partition must meet the same limits in all four contexts.

The scan chains change, which chip-level test patterns must follow. The ECO adds four flops to each of the partition's 16 chains, so chains 0 and 8 of every partition grow from 209 to 213 flops and the other 14 from 210 to 214. The order of the new flops is given in the specification, section Dead-element mask, and the ECO writes the new chain list with the partition's views.


Hand-off
========

The block is handed over with partition GDS before and after the ECO, the assembled top GDS, the partition budgets and the run records. For each level the build also writes the LEF, the Liberty timing views, the netlist, the SPEF and the SDC.
