======================
Plumbago-PCF interface
======================

Plumbago-PCF takes four streams of aligned IQ samples on its north edge, sends one weighted record per focal point to the scan converter on its east edge and is configured through a register port on its south edge. Every port is synchronous to ``clk``, except ``rst_n``, and every transfer happens at a rising edge of ``clk``. ``clk`` may stop between any two edges for any time, and the block keeps its state. Where two requests can meet on one address or resource, the outcome is stated, or it is stated that the order is free.

The function behind the ports (number formats, datapath and latency) is given in the Plumbago-PCF specification.


Top ports
=========

Budgets apply in the ``func`` mode and are given as the delay outside the block, both for inputs and for outputs.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 18 12 33

   * - port
     - dir
     - bits
     - edge
     - budget
     - use
   * - ``clk``
     - in
     - 1
     - southwest corner
     -
     - core clock in both modes
   * - ``rst_n``
     - in
     - 1
     - southwest corner
     - asynchronous
     - reset, active low
   * - ``in{g}_valid``
     - in
     - 1
     - north, above ``u_group{g}``
     - 377 ps
     - beat on stream g (g = 0 to 3)
   * - ``in{g}_ready``
     - out
     - 1
     - north
     - 377 ps
     - stream g can take a beat
   * - ``in{g}_data``
     - in
     - 128
     - north
     - 377 ps
     - four IQ samples
   * - ``out_valid``
     - out
     - 1
     - east
     - 424 ps
     - a record is offered
   * - ``out_ready``
     - in
     - 1
     - east
     - 424 ps
     - the scan converter takes it
   * - ``out_data``
     - out
     - 64
     - east
     - 424 ps
     - weighted record
   * - ``out_last``
     - out
     - 1
     - east
     - 424 ps
     - last record of a line
   * - ``cfg_req``
     - in
     - 1
     - south
     - 470 ps
     - access request
   * - ``cfg_we``
     - in
     - 1
     - south
     - 470 ps
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - south
     - 470 ps
     - register address in 32-bit words
   * - ``cfg_wdata``
     - in
     - 32
     - south
     - 470 ps
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - south
     - 470 ps
     - access done, one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - south
     - 470 ps
     - read data in the ack cycle
   * - ``scan_en``
     - in
     - 1
     - south
     - ``shift`` mode
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - south
     - ``shift`` mode
     - opens every clock gate, 0 in ``func``
   * - ``scan_in``
     - in
     - 80
     - south
     - ``shift`` mode
     - scan chain inputs, ownership in the specification, section Scan
   * - ``scan_out``
     - out
     - 80
     - south
     - ``shift`` mode
     - scan chain outputs

Every output is driven from a register, and ``in{g}_ready``, ``out_valid`` and ``cfg_ack`` are then gated with a reset as given in section Reset. No output depends combinationally on an input.


Sample streams
==============

A beat is transferred at an edge at which ``in{g}_valid`` and ``in{g}_ready`` are both 1, and ``in{g}_data`` is sampled only then. ``in{g}_ready`` does not depend on ``in{g}_valid``, and the block puts no rule on ``in{g}_valid`` beyond this, so the source may raise or drop it in any cycle.

A focal point is eight beats. Beat b (0 to 7) carries four samples, and slot j of the beat holds channel 32g + 8j + b of the array.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``in{g}_data`` bits
     - content
   * - 32j + 31 to 32j + 16
     - I of slot j, signed 16 bits
   * - 32j + 15 to 32j
     - Q of slot j, signed 16 bits

The streams carry no framing. The block counts beats from reset, and the first beat accepted after reset is beat 0 of a focal point. The four streams must carry the same focal points in the same order, and each keeps its own handshake. A focal point is processed once all four streams have delivered it.

Each stream can be accepted at one beat per cycle. A slot is in use from the edge that accepts its beat 0 until the edge at which the partition reads the slot's last word. Let U be the number of slots of partition g in use after edge t. ``in{g}_ready`` is low in the cycle after edge t exactly when one of these holds:

- the partition is in reset,
- U = 64 and the next beat of the stream is beat 0 of a focal point,
- U = 64, the next beat of the stream is beat 7, and at edge t ``in{g}_ready`` was high while ``in{g}_valid`` was low.

The north inputs arrive late in the cycle, so the partition registers ``in_valid`` and ``in_data`` at its pins and computes the ready register from registered state only, as if an offered beat 7 were taken. This is where the third case comes from. While such a stream stays idle before beat 7 at 64 slots, ``in{g}_ready`` is low in alternate cycles, so beat 7 waits at most one extra cycle. All 64 slots can be filled to completion, and a stream can therefore run up to 64 focal points ahead of the slowest stream before it is held.


Output records
==============

A record is transferred at an edge at which ``out_valid`` and ``out_ready`` are both 1. ``out_valid``, ``out_data`` and ``out_last`` come from the head of a two-entry queue and stay unchanged while ``out_valid`` is 1 and ``out_ready`` is 0. ``out_valid`` does not depend on ``out_ready``, and ``out_ready`` may change in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - ``out_data`` bits
     - name
     - content
   * - 23 to 0
     - WI
     - weighted sum of I, signed
   * - 47 to 24
     - WQ
     - weighted sum of Q, signed
   * - 63 to 48
     - W15
     - coherence weight, unsigned, 32768 is 1.0

There is one record per focal point, and records leave in the order of their focal points on the streams. Each record is computed with the N and G of its own line. ``out_last`` is 1 with the last record of every line and 0 otherwise.

Line 0 begins with the first record after reset, and every later line begins with the record after the previous ``out_last``. Line n holds L(n) records, where L(n) is the value of LINE_LEN banked at the start of that line (section Register writes during a line).

The block delivers one record every 8 cycles while the streams run at full rate and the scan converter is never more than 2 L − 6 records behind one that is always ready, with L the shortest line length L(n) in use. The output queue and the line buffer hold 2 L + 2 records, but a focal point takes its line-buffer entry when it starts, about 54 cycles before its record is offered (Plumbago-PCF specification, section Read scheduler). A scan converter that accepts exactly one record in every 8 cycles meets this at any phase, also with 8-point lines. A longer stall leaves focal points waiting in the partition slots, and these are started no faster than new ones arrive, so while the streams run at full rate the port latency keeps the delay of the stall. No record is ever dropped or reordered.

While ``out_ready`` stays low, the output queue, the line buffer and the partition slots fill in turn, and the streams are then held through ``in{g}_ready``.

Line buffer
-----------

The line buffer is a pair of single-port SRAMs in ping-pong. Line n is written into half n mod 2, record k at address k. The scheduler starts a focal point only when its entry is free, which is when one of these holds:

- record k of line n − 2 has been read out of the SRAM,
- k ≥ L(n − 2),
- n < 2.

The drain reads a record only when the output queue has room for it, so at most two records have been read out and not yet transferred. A write and a drain read of the same half can fall in one cycle. The write goes first and the read waits one cycle. Neither changes the order or the values of the records at the port.

Line length and N
-----------------

A write to LINE_LEN takes ``cfg_wdata[8:0]`` and stores 8 for values below 8 and 256 for values above 256. Bits 31 to 9 are ignored. A read returns the stored value, so lines always hold 8 to 256 records.

N = 0 is legal. Every record of a line with N = 0 is zero (WI, WQ and W15), and ``out_last`` keeps its place. RECIP then reads 0.


Register port
=============

The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds all four unchanged up to and including the edge at which it samples ``cfg_ack`` high. Let t0 be the edge at which the block, out of reset and with no access in progress, first samples ``cfg_req`` high.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - ``cfg_ack`` high in the cycle that ends at
   * - every read, every write except to N, any address
     - t0 + 8
   * - write to N (0x0001)
     - t0 + 32

``cfg_ack`` is high for exactly one cycle. In that cycle ``cfg_rdata`` holds the read data, or 0 for a write. In every other cycle ``cfg_rdata`` is 0, with the one exception given in section Reset.

The block ignores ``cfg_req`` at the ack edge itself and takes a new request from the next edge on. A requester that keeps ``cfg_req`` high after the ack edge therefore starts a new access with t0 at the ack edge plus one, and back-to-back accesses complete every 9 cycles (33 for writes to N). Dropping ``cfg_req`` before the ack is outside the protocol, and the outcome is not specified, except for an access that a reset has dropped (section Reset).

Only one access is in progress at a time, so two accesses never meet on a register. A read whose t0 comes after the ack edge of a write returns the stored value of that write. Accesses to a partition window take the same time as those to the top's own registers.

Register map
------------

Addresses count 32-bit registers. Bits not listed read 0 and ignore writes. A write to a read-only register, a spare address or an unmapped address is acknowledged and ignored, and a read of a spare or unmapped address returns 0.

.. list-table::
   :header-rows: 1
   :widths: 17 13 8 18 10 34

   * - address
     - name
     - access
     - reset
     - bits
     - content
   * - 0x0000
     - ID
     - RO
     - 0x50434601
     - 31:0
     - block identifier
   * - 0x0001
     - N
     - RW
     - 128
     - 7:0
     - active-channel count
   * - 0x0002
     - GAIN
     - RW
     - 256
     - 11:0
     - gain G, Q4.8
   * - 0x0003
     - LINE_LEN
     - RW
     - 256
     - 8:0
     - focal points per line, 8 to 256 (section Line length and N)
   * - 0x0004
     - RECIP
     - RO
     - 16392
     - 21:0
     - floor(2^32 / (2047 N)), 0 for N = 0
   * - 0x0005 to 0x00FF
     - spare
     -
     -
     -
     - reads 0
   * - 0x0100 + 0x100 g to 0x01FF + 0x100 g
     - window of partition g
     -
     -
     -
     - forwarded with ``cfg_addr[7:0]`` (g = 0 to 3)
   * - 0x0500 to 0xFFFF
     - unmapped
     -
     -
     -
     - reads 0

Every partition has the same registers in its window. The top forwards every offset of the window, and the partition decodes all eight bits of it, so MASK of partition g answers only at 0x0106 + 0x100 g.

.. list-table::
   :header-rows: 1
   :widths: 17 13 8 10 10 42

   * - offset
     - name
     - access
     - reset
     - bits
     - content
   * - 0x00
     - STATUS
     - RO
     - 0
     - 6:0
     - complete slots not yet started (0 to 64)
   * -
     -
     -
     -
     - 14:8
     - slots in use (0 to 64)
   * - 0x01
     - SCRATCH
     - RW
     - 0
     - 31:0
     - read-back register, no function
   * - 0x02 to 0x05
     - spare
     -
     -
     -
     - reads 0
   * - 0x06
     - MASK
     - RW
     - 0
     - 31:0
     - bit c set masks channel c of the partition (section Dead-element mask)
   * - 0x07 to 0xFF
     - spare
     -
     -
     -
     - reads 0

The partition takes the strobe of every window access at t0 + 3, and a STATUS read returns the counts as they stand after edge t0 + 2. A beat 0 transferred at t0 + 2 is therefore counted, and one transferred at t0 + 3 is not. The counts keep changing with the streams and the scheduler, so two reads can differ.

Register writes during a line
-----------------------------

N, RECIP, GAIN and LINE_LEN are copied into a bank at the start of each line, which is the edge at which the scheduler (``u_sched``) issues the line's first ``fp_start``. Every record of the line uses that bank. A write therefore never splits a line, and the outcome of a write depends only on where the line start falls:

- A line that starts after the ack edge of the write uses the new value.
- A line that starts at or before t0 of the write uses the old value.
- A line that starts after t0 and at or before the ack edge uses either value, and all its records use the same one. The order is free.

The line start is not visible at the ports, but it is bounded by them: it comes after every stream has delivered all beats of the line's first focal point, and before that point's record leaves on ``out_*``. A write acknowledged after the first record of line n has left and before any stream has delivered a beat of line n + 1 therefore applies to line n + 1 and to no earlier line. The testbench times its mid-line writes this way.

N and RECIP change together, so the three cases hold for them as one. When several writes to one register come before a line start, the last one acknowledged before it applies. A write to LINE_LEN never changes a line that has already started, and its ``out_last`` follows the length banked for it.


Dead-element mask
=================

MASK in the window of partition g (address 0x0106 + 0x100 g) drops single channels of that partition. Bit c set masks channel c of the partition, which is channel 32g + c of the array. The partition clears a masked channel's sample to I = Q = 0 when it reads the sample from its buffer, so the channel adds nothing to the sums of I, Q, cos and sin, whatever it carries. A focal point's record is then the record that the same samples would give with zeros on the masked channels. Masked samples are still accepted and buffered, and the streams, the records and the register port keep their handshakes, their latency and their rate.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 14 36

   * - MASK bit
     - array channel
     - stream slot
     - beat
     - ``in{g}_data`` bits
   * - c
     - 32g + c
     - c div 8
     - c mod 8
     - 32j + 31 to 32j, with j the slot
   * - 0
     - 32g
     - 0
     - 0
     - 31 to 0 of beat 0
   * - 7
     - 32g + 7
     - 0
     - 7
     - 31 to 0 of beat 7
   * - 8
     - 32g + 8
     - 1
     - 0
     - 63 to 32 of beat 0
   * - 31
     - 32g + 31
     - 3
     - 7
     - 127 to 96 of beat 7

A write takes all 32 bits of ``cfg_wdata``, and a read returns the value last written. The mask does not change N. The coherence of a line is formed against the line's banked N, so the host programs N to the number of channels that carry signal on the line, less the masked channels among them. A masked channel that carries no signal on the line anyway (outside the aperture) is not subtracted again. Only when all 128 channels are in use is N equal to 128 less the bits set in the four MASK registers.

When a write applies
--------------------

Each partition takes its mask once per focal point, at the read of the focal point's first word, so all 32 channels of a focal point in one partition are cleared with one mask value. Let W be the edge at which the partition samples ``cfg_sel`` for a MASK write, and S the edge at which it samples ``fp_start`` for a focal point (section Start and partial sums). At the partition ports the rule is exact:

- MASK reads back the new value from W on.
- The focal point is cleared with the new value when S ≥ W, and with the old value when S < W.

A write at S+1 or later, including the edges at which the partition reads that focal point's words, therefore never changes it. At the top, W is t0 + 3 of the write (section Register map). S is not visible at the top ports, but it is bounded by them:

- A focal point whose beat 7 is transferred on the last of the four streams at or after t0 of the write uses the new value.
- A focal point whose record is transferred at or before t0 of the write used the old value.
- A focal point in between uses one of the two values in each partition, and the partition ports show which one.

Two cases split a change that the host may think of as one:

- A MASK write during a line changes the mask from a focal point inside the line, while N, RECIP, GAIN and LINE_LEN stay banked for the whole line (section Register writes during a line). Focal points between the MASK write and the next line start use the new mask with the old N, which can be up to LINE_LEN − 1 focal points.
- Each partition has its own MASK, written by its own access. A focal point started between the writes to two partitions is cleared with the new mask in one and the old mask in the other.

MASK and N apply together only from a line boundary. The host stops every stream after beat 7 of the last focal point of line n, waits until the record of that focal point (the one with ``out_last``) has been transferred on ``out_*``, writes the four MASK registers and N, and waits for the last ack before any stream transfers a beat of line n + 1. Every focal point of line n was then started before the first W, and the first focal point of line n + 1 is started after the last ack in every partition and opens the line, so from it on every record uses the new masks and the new N. A stop that is not at a line boundary does not help, because the rest of the line keeps its banked N.

MASK takes 0 with the rest of the block at a reset (section Reset), so no channel is masked after a reset. A MASK write not acknowledged by A2 has no lasting effect, and a MASK access presented in the first cycle after the reset has t0 = B3, like any other access.


Reset
=====

``rst_n`` must be held low for at least the minimum length derived in the specification, section Reset. It resets the whole block. The block has one clock domain, so a reset of this block always means a reset of everything in it, while the neighbours may keep running.

Let A1 be the first rising edge at which the first synchronizer flop takes ``rst_n`` low. This is the first edge at which ``rst_n`` is low, or the one after when ``rst_n`` falls close to that edge. Let B1 be the first edge at which that flop takes ``rst_n`` high again.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - effect at the ports
   * - A1
     - none yet
   * - A2
     - last edge at which a record or a register ack can be transferred
   * - A3
     - ``out_valid`` and ``cfg_ack`` are low in the cycle ending here and stay low. Last edge at which a stream beat can be transferred. The top takes its reset values.
   * - A4
     - ``in{g}_ready`` is low in the cycle ending here and stays low. The partitions take their reset values.
   * - B3
     - first edge at which the top runs. A ``cfg_req`` that is high here has t0 = B3.
   * - B4
     - first edge at which the partitions run. ``in{g}_ready`` is high in the cycle ending here, and a beat can be transferred.

What completes and what is lost:

- Stream beats transferred up to A3 were accepted and are discarded with everything else in the block. Whatever the source sends after that waits until B4, and the first beat taken is beat 0 of a focal point.
- Records transferred up to A2 are delivered. Every record still in the queue, the line buffer or the pipeline is lost, and the line in progress at the scan converter ends without ``out_last``. The first record after reset opens line 0 in half 0.
- A register access acknowledged up to A2 is complete. An access not yet acknowledged by A2 is dropped, and a write has no lasting effect, since every register takes its reset value. After A2 the requester may lower ``cfg_req`` for a dropped access, or keep it high to have the access performed with t0 = B3.
- In the cycle that ends at A3, ``cfg_rdata`` may carry the read data of an access whose ack was suppressed. It is never qualified by ``cfg_ack`` and is 0 from A3 on.
- Registers, banks, line count and slot counts return to their reset values.

The ports of a neighbour that restarts with the block are held off by these edges, so an access presented in the first cycle after the reset ends simply waits for B3 (register port) or B4 (streams).


Latency
=======

The latency inside the block, from the last SRAM read of a focal point to its line-buffer write, is fixed and given in the specification, section Pipeline and latency. The idle port latency below is fixed as well (see table). It is measured with the block idle, ``out_ready`` high and the line buffer empty, from the edge that transfers beat 7 of a focal point on the last of the four streams to the first edge at which ``out_valid`` is high with that focal point's record.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - cycles
   * - idle port latency, last beat to ``out_valid``
     - 61 cycles

Outside idle the port latency is not fixed. While no record has waited for ``out_ready`` since reset, a record is first offered at the later of 61 cycles after its last beat and 8 cycles after the previous record was first offered, or one cycle after that. At full rate every record after the first is offered 62 cycles after its last beat, because the last write of a slot waits one cycle for a read (specification, section Write path and slots).


Partition ports
===============

The partition ``pcf_group`` is placed four times, and the top is its only neighbour apart from its sample stream. These ports are needed for integration and for a test of the partition alone.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 56

   * - port
     - dir
     - bits
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - south
     - clock, at the middle of the south edge
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low, from a register in the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - south
     - the partition's own chains
   * - ``in_valid``, ``in_ready``, ``in_data``
     - in, out, in
     - 1, 1, 128
     - north
     - sample stream g, as at the top
   * - ``ps_valid``
     - out
     - 1
     - south
     - registered, one cycle per focal point
   * - ``ps_data``
     - out
     - 76
     - south
     - registered partial sums
   * - ``fp_start``
     - in
     - 1
     - south
     - one-cycle start pulse from the top
   * - ``fp_avail``
     - out
     - 1
     - south
     - registered, a complete focal point waits
   * - ``cfg_sel``
     - in
     - 1
     - south
     - one-cycle access strobe for this partition
   * - ``cfg_we``
     - in
     - 1
     - south
     - 1 for a write, valid with ``cfg_sel``
   * - ``cfg_addr``
     - in
     - 8
     - south
     - register offset in the window
   * - ``cfg_wdata``
     - in
     - 32
     - south
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - south
     - registered read data

Inside the partition, ``in_ready`` is its register ANDed with ``rst_n``, so it is low in every cycle in which ``rst_n`` is low.

Start and partial sums
----------------------

The top drives ``fp_start`` high for one cycle to start one focal point in all four partitions, and only while every ``fp_avail`` is high and at least 8 cycles after the last start. Let S be the edge at which the partition samples ``fp_start`` high. The SRAMs read the oldest complete, unstarted slot at S+1, S+3, S+5 and S+7, and ``fp_avail`` shows the start from S+1 on. An ``fp_start`` while no complete slot waits is ignored.

``ps_valid`` rises at edge S+23 (R+16 in the specification) and falls at the next edge, at which the top takes ``ps_data``. ``ps_data`` is defined only in the cycle in which ``ps_valid`` is high.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``ps_data`` bits
     - content
   * - 20 to 0
     - sum of I over the 32 channels, signed
   * - 41 to 21
     - sum of Q, signed
   * - 58 to 42
     - sum of cos, signed
   * - 75 to 59
     - sum of sin, signed

Configuration
-------------

``cfg_sel`` is a one-cycle strobe, and ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are valid in the same cycle. At every edge the partition updates ``cfg_rdata`` as

``cfg_rdata <= (cfg_sel & !cfg_we & rst_n) ? register[cfg_addr] : 0``

so read data appears in the cycle after the strobe and is 0 in every other cycle, and in every cycle after an edge at which ``rst_n`` is low, whatever the strobe. A write updates its register at the edge that samples the strobe. Each cycle with ``cfg_sel`` high is one access, and the top never holds it for two. Spare offsets read 0 and ignore writes. A write to MASK updates it at the strobe edge like any other register, and the focal points that it applies to are given in section Dead-element mask.
