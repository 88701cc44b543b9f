==========================
Plumbago-PCF specification
==========================

Plumbago-PCF forms the phase coherence factor (PCF) of the 128 receive channels of an ultrasound beamformer and weights the coherent sum of every focal point with it. It is built in the ASAP7 PDK and runs on one functional clock, ``clk``, at 1.06 GHz (943 ps).

The block contains four channel-group partitions and the top level that joins them. Each partition takes one 128-bit stream of aligned IQ samples for 32 channels, buffers the samples in four SRAMs and finds the phase of every sample in four lanes. It sends one partial-sum record per focal point to the top. The top adds the four records, forms the circular variance and a weight from the phasor sums, weights the coherent sum and buffers one line of records for the scan converter.

We target one weighted focal point every 8 cycles with a fixed internal latency. What is seen at the ports and registers is specified in the document Plumbago-PCF interface, and the chip-level view is given in the Plumbago-PCF integration notes.


Names
=====

The sign-off configuration and the flow scripts find objects by these names, so they are fixed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - top level
     - ``pcf_top``
   * - partition
     - ``pcf_group``, instances ``u_group0`` to ``u_group3`` from west to east
   * - clock
     - ``clk`` (SDC clock and port at both levels)
   * - reset
     - ``rst_n``, active low
   * - modes
     - ``func`` (943 ps) and ``shift`` (scan shift, 10 ns)
   * - partition instances
     - ``gen_lane[j].u_sram.u_macro``, ``gen_lane[j].u_rdreg`` (``pcf_read_reg``), ``gen_lane[j].u_lane``, ``u_write``, ``u_readseq``, ``u_combiner``, ``u_regs``
   * - top instances
     - ``u_group0`` to ``u_group3``, ``u_rst_sync``, ``u_regs``, ``u_sched``, ``u_tree``, ``u_coh``, ``u_linebuf`` (with ``u_bank0.u_macro`` and ``u_bank1.u_macro``), ``u_outq``
   * - wrappers
     - ``pcf_sram_256x64`` (one ``fakeram_256x64`` named ``u_macro``), ``pcf_clock_gate``, ``pcf_reset_sync``

Every RTL module sits in its own file in ``rtl/``, named after the module.


Number formats
==============

Signed values are two's complement. The widths below hold every value that the datapath can produce, so no stage saturates except where a clamp is written out.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - quantity
     - bits
     - format
   * - sample I, Q
     - 16
     - signed integer
   * - CORDIC x, y
     - 19
     - signed
   * - CORDIC angle a
     - 14
     - unsigned, 16384 is a full circle, formed in the last CORDIC stage only
   * - phase
     - 10
     - unsigned, 1024 is a full circle, wraps by itself
   * - cos, sin
     - 12
     - signed, 2047 stands for 1.0 (U = 2047)
   * - lane sums of I, Q
     - 19
     - signed
   * - lane sums of cos, sin
     - 15
     - signed
   * - partition sums of I, Q
     - 21
     - signed
   * - partition sums of cos, sin
     - 17
     - signed
   * - top sums SI, SQ
     - 23
     - signed
   * - top sums SC, SS
     - 19
     - signed
   * - N
     - 8
     - unsigned active-channel count, 0 to 255
   * - G
     - 12
     - unsigned Q4.8, 256 is 1.0
   * - RECIP
     - 22
     - unsigned, floor(2^32 / (2047 N)), 0 for N = 0
   * - R16, V16
     - 17
     - unsigned Q.16, 0 to 65536
   * - S16
     - 16
     - unsigned Q.16, the square root of V
   * - W15
     - 16
     - unsigned, 32768 is 1.0
   * - WI, WQ
     - 24
     - signed, the weighted sums (values fit 23 bits)


Channel order
=============

A focal point arrives on each stream as eight beats of four samples, in the channel order given in the interface document, section Sample streams. Sample slot j of every beat feeds lane j, so lane j of a partition sees channels 8j to 8j + 7 of its group, one per beat. A stream at one beat per cycle therefore delivers one focal point every 8 cycles.


Partition
=========

Write path and slots
--------------------

Each lane pairs beats 2w and 2w + 1 of its slot into one 64-bit word, with beat 2w in bits 31:0, and writes it to its SRAM at word address 4s + w. Here s is the focal-point slot (0 to 63) and w runs from 0 to 3. All four lanes write the same address in the same cycle. A macro (``fakeram_256x64``) therefore holds 8 channels for 64 focal points.

Slots are used in circular order. A slot is in use from the edge that accepts its beat 0 until the edge at which its last word is read, and it is complete once its fourth word has been written. ``in_valid`` and ``in_data`` are registered at the north pins, because they arrive about 500 ps into the cycle, and the write path works from those registers one cycle later. ``in_ready`` is computed from registered state only and holds back a beat only when all 64 slots are in use (the exact rule is in the interface document), so a beat is never accepted without a slot. The beat counter is reset, so the first beat accepted after reset is beat 0 of a focal point.

Each SRAM has a single port. At the target rate every lane needs four writes and four reads in each 8 cycles, so the port is fully used. Reads never fall in two consecutive cycles, and a one-word holding register per lane lets a write wait one cycle when it meets a read. The stream is then accepted at one beat per cycle.

Read sequencer
--------------

``fp_start`` from the top is taken by a register at the partition input at edge S. When a complete slot that has not been started exists, the SRAMs read words 0 to 3 of the oldest such slot at edges S+1, S+3, S+5 and S+7. We call R = S+7 the read of the last word, and every later time in the pipeline is counted from it. An ``fp_start`` with no complete slot is ignored. The top never issues one.

``fp_avail`` is registered and is high while at least one complete slot has not been started. A start taken at S shows in ``fp_avail`` from edge S+1 on.

Read-data register and serializer
---------------------------------

Each lane has a 64-bit read-data register (``u_rdreg``) beside its macro's pin edge. It loads only at the edge after a read, which is R+1 for word 3. In the frozen partition no logic sits between the macro's ``rd_out`` pins and this register, because the macro's clock-to-output already takes 218 ps at SS. That figure comes from a typical-only macro view derated by 10%, and it is an estimate. The ECO partition adds one AND gate per bit there for the dead-element mask, and nothing else may be merged into the register.

The serializer hands on one channel per cycle, the low half of a word (channel 8j + 2w) ahead of the high half (8j + 2w + 1). The last channel of a focal point leaves the serializer register at R+3.

CORDIC
------

A pipelined CORDIC in vectoring mode returns the phase of (I, Q). It runs K = 10 iterations. A sample with I = Q = 0 has no phase, and a flag that marks it travels with the sample. The model in ``model/pcf_model.py`` and the RTL must agree bit for bit with this definition::

    m = |I| | |Q|                          (17-bit OR of the magnitudes)
    s = max(15 - bitlength(m), 0)
    I = I << s,  Q = Q << s

    if I < 0:  x = -I,  y = -Q,  a = 8192
    else:      x = I,   y = Q,   a = 0

    for i in 0 .. 9:
        if y >= 0:  x, y, a = x + (y >>> i), y - (x >>> i), a + ALPHA[i]
        else:       x, y, a = x - (y >>> i), y + (x >>> i), a - ALPHA[i]

    phase = ((a + 8) >> 4) mod 1024

    ALPHA[i] = round(atan(2^-i) / (2 pi) * 2^14)
             = 2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5

x and y are 19-bit signed, updated together from their old values, and ``>>>`` is an arithmetic shift (a floor). The angle a is kept modulo 2^14. Four guard bits below the phase LSB absorb the rounding of ALPHA, and the last step rounds to 10 bits.

The first step shifts a weak sample up until its larger magnitude reaches bit 14. The angle does not change, and the integer iterations then lose no more phase on a weak sample than on a full-scale one. Without it, a sample of amplitude 16 LSB had 3.2 degrees of rms phase error and one of 4 LSB had 10.7 degrees. The coherent sums of I and Q use the original samples. The pre-rotation by half a circle brings every sample into the right half-plane, where ten iterations converge. The largest magnitude is 32768 · sqrt(2) times the CORDIC gain of 1.65, about 76,300, which fits 19 bits with room to spare.

Two dependent iterations did not fit one 943 ps stage (the second iteration's direction waits for the first adder's sign), so the CORDIC runs one iteration a stage for iterations 0 to 7 and folds iterations 8 and 9 with the final rounding into one stage. The normalising shift shares the stage of iteration 0. After ten iterations the residual angle is at most atan(2^-9), about 0.11 degrees, which is a third of the 0.35 degree phase step. More iterations would rarely change the rounded phase, and a 14-iteration CORDIC cost about 8,000 cells a partition for no accuracy (DR-12). The error budget below confirms the count.

The stages carry no angle. Each stage registers its direction (1 when y < 0) beside x and y, so stage k hands on the half-turn flag and k + 1 direction bits, 44 flops a lane in all. A 14-bit angle in every stage took 112 flops in the RTL, of which synthesis kept 84. The last stage forms the angle from the directions. With half = 1 for a pre-rotated sample and u[i] = 1 where iteration i turned up, the definition's sum regroups as::

    a + 8 = 8192 * half + 8 - (ALPHA[0] + ... + ALPHA[9])
            + 2 * (u[0] * ALPHA[0] + ... + u[9] * ALPHA[9])     (mod 2^14)

so the phase is unchanged bit for bit. Each term 2 · u[i] · ALPHA[i] is zero or a constant with a few set bits, and the sum of iterations 0 to 8 with the constant is a small adder tree fed from registers. The term of iteration 9 is 0 or 10, and the sign of y from the iteration 8 adder selects between the two candidates, as it did when the stages carried the angle.

Phasor stage
------------

The phasor stage turns the phase into a unit phasor::

    cos = round(2047 * cos(2 pi * phase / 1024))
    sin = round(2047 * sin(2 pi * phase / 1024))

Rounding is half away from zero, and a zero sample gives cos = sin = 0. The stage uses a quarter-wave table T[f] = round(2047 · sin(2π f / 1024)) for f = 0 to 256, which a script in ``model/`` writes to ``rtl/pcf_sine_table.sv``. With q the upper two bits of the phase and f the lower eight, the sine is T[f], T[256 − f], −T[f] or −T[256 − f] for q = 0 to 3, and the cosine is the sine of phase + 256. Rounding half away from zero is symmetric, so the folded table gives the same values as the definition. The fold (table indices and sign flags, with a zero sample forced to entry 0) is registered at R+13 and both table reads land at R+14. The 60-load phase net of a single-cycle lookup missed timing after placement, which is why the lookup takes two cycles.

Accumulators and combiner
-------------------------

Each lane adds I, Q, cos and sin over its 8 channels. The first channel of a focal point loads the accumulators instead of adding to them, so they restart every 8 cycles without a bubble. This one-cycle loop cannot be pipelined and is one of the critical paths of the partition.

The lane phasor sums are registered at R+15. The lane combiner adds the four lanes' cos and sin sums in one 4:2 carry-save stage and one carry-propagate add straight into the output register, and the I and Q sums, which are ready earlier, join the same register. The output register at the south pins holds the record with ``ps_valid``, and both change at R+16.

Configuration
-------------

A small register block (``u_regs``) sits on the south side and holds STATUS and SCRATCH, and in the ECO partition also MASK (section Dead-element mask). SCRATCH loads every bit of ``cfg_wdata``, so every configuration pin had a load and timing arcs in the partition's timing view before the mask arrived (R2-3). The top forwards every address of the partition's window, used or not. The other spare addresses read as zero.

Lanes
-----

``LANES`` is a parameter of the partition (2 or 4). One focal point takes 32/LANES cycles, so the throughput target fixes it at 4, which is the built value. Only 4 lanes are implemented so far: the RTL does not yet support a build with 2.


Top
===

Read scheduler
--------------

``u_sched`` issues ``fp_start`` when all of the following hold:

- all four ``fp_avail`` are high,
- at least 8 cycles have passed since the last ``fp_start``,
- the line-buffer entry that the focal point will be written to is free.

``fp_start`` reaches the four partitions through the same number of registers, so they start in the same cycle. The round trip from ``fp_start`` to a lowered ``fp_avail``, with the top's registers both ways, must be shorter than 8 cycles, or a start would be issued twice for one focal point.

Adder tree
----------

Registers beside each partition's south pins take its record at R+17. The pairwise adds sit near the quarter points of the strip and the last add at its middle, along the data flow. The tree output (SI, SQ, SC, SS) is registered at R+20 and feeds the coherence datapath ``u_coh``.

Coherence and weight
--------------------

The mean resultant length is R = sqrt(C² + S²) / (2047 N), with C and S the sums of cos and sin, and the circular variance is V = 1 − R. The weight is w = clamp(1 − G · sqrt(V), 0, 1). The datapath computes these in seven steps, bit-exact::

    1. P   = SC*SC + SS*SS                                38 bits unsigned

    2. z   = number of leading zero bit pairs of P in 38 bits (19 when P = 0)
       T   = (P << 2z) >> 10                              28 bits
       r   = floor(sqrt(T))                               14 bits, r >= 8192 when P != 0

    3. X   = r * RECIP                                    36 bits
       R16 = min((X + 2^(10+z)) >> (11+z), 65536)         R in Q.16

    4. V16 = 65536 - R16
       Vc  = min(V16, 65535)                              16 bits

    5. z2  = number of leading zero bit pairs of Vc in 16 bits (8 when Vc = 0)
       Vn  = (Vc << 2*z2) mod 2^16
       r2  = floor(sqrt(256 * Vn))                        12 bits
       S16 = (r2 << 4) >> z2                              sqrt(V) in Q.16

    6. GS  = G * S16                                      28 bits
       W15 = clamp(32768 - ((GS + 256) >> 9), 0, 32768)
       W15 = 0 when N = 0

    7. WI  = (SI * W15 + 16384) >>> 15                    sign-extended to 24 bits
       WQ  = (SQ * W15 + 16384) >>> 15

Every intermediate value is exact at full width, so the only rounding is the one written. The notes below explain the less obvious steps.

- Step 2 shifts P by whole bit pairs until its top pair is nonzero, so the root always has 14 significant bits and sqrt(P) is r · 2^(5 − z). Step 3 then gives R16 = sqrt(P) · 2^16 / (2047 N), which is X / 2^(11 + z), rounded.
- Rounded phasors can be slightly longer than 2047, and N can be programmed below the number of contributing channels, so the unclamped R16 can pass 65536 (R reaches about 128 for N = 1). The clamp in step 3 floors V at zero (DR-1).
- Vc lowers the single value V16 = 65536 (R = 0) by one LSB to keep the second root in 16 bits. The largest S16 is 65520.
- N = 0 gives RECIP = 0 and W15 = 0, so every record of such a line is zero.
- Both square roots work on the normalised operand with short iterative arrays that give two or three result bits a stage.

RECIP is never formed in the per-point path. A sequential divider (``pcf_recip``) computes it when N is written and finishes within 24 cycles of its start. N and RECIP take their new values at the same edge, so a line start never banks a new N with an old RECIP. The register port acknowledges a write to N only after this, as given in the interface document, section Register port.

Register block and banks
------------------------

``u_regs`` holds ID, N, GAIN, LINE_LEN and RECIP. At a line's first ``fp_start``, N, RECIP, GAIN and LINE_LEN are copied into bank (line number mod 2), and the bank bit travels with every focal point of the line. Every stage reads its own point's bank, so a write during a line never splits the line (DR-2).

Two banks are enough because a bank is reused by the line two places later. With at least 8 points per line, line n + 2 starts at least 72 cycles after the last start of line n, while a point spends about 50 cycles between its ``fp_start`` and its line-buffer write.

Line buffer and output queue
----------------------------

Two ``fakeram_256x64`` macros (``u_bank0``, ``u_bank1``) hold the records in ping-pong. Line n (counted from 0 after reset) is written into half h = n mod 2, record k at address k. Its length L(n) is the banked LINE_LEN, and ``out_last`` marks record L(n) − 1.

Entry (h, k) is free for line n when one of these holds (R2-1):

- record k of line n − 2 has been read out of the SRAM,
- k ≥ L(n − 2),
- n < 2.

The rule needs no look at line n − 4. Point 0 of line n waits for record 0 of line n − 2, and records drain in order, so every record of line n − 4 has been read by then. A queue of four line lengths, indexed by line number mod 4, keeps the length of every draining line until its ``out_last`` is sent.

A line-buffer write takes priority over a drain read of the same SRAM, and the read waits one cycle. The output queue holds two records, and ``out_valid``, ``out_data`` and ``out_last`` come straight from its head registers. Starts are at least 8 cycles apart (section Read scheduler), and at that rate the SRAM ports are fully used (section Write path and slots), so the block has no spare rate to work off points that a long stall of the scan converter leaves in the partition slots. The rate and the port latency that follow are given in the Plumbago-PCF interface, section Output records.

LINE_LEN is clamped to 8 to 256 when it is written. Lines shorter than 8 points lose the rate across line starts (DR-4), and the bank reuse above relies on the same bound.


Pipeline and latency
====================

The latency runs from the edge R, at which a partition's SRAMs take the read of a focal point's last word, to the edge at which the weighted record is written into the line buffer. It is fixed at 43 cycles, and the line sequencer outside the block relies on this fixed offset. It may never pass 48.

.. list-table::
   :header-rows: 1
   :widths: 56 12 32

   * - section
     - cycles
     - result registered at
   * - SRAM read, read-data register, serializer with normalising shift count
     - 3
     - R+3
   * - CORDIC vectoring (shift and iteration 0, iterations 1 to 7, iterations 8 and 9 with the angle and rounding)
     - 9
     - R+12
   * - phasor table fold and read
     - 2
     - R+14
   * - accumulate, lane combiner into the output register
     - 2
     - R+16 (``ps_valid``)
   * - partition to top, adder tree
     - 4
     - R+20
   * - squares and sum (step 1)
     - 2
     - R+22
   * - normalise P and square root (step 2)
     - 7
     - R+29
   * - multiply by RECIP, rounding shift (step 3)
     - 2
     - R+31
   * - 1 − R, floor, normalise V and square root (steps 4 and 5)
     - 6
     - R+37
   * - gain multiply, clamp (step 6)
     - 2
     - R+39
   * - weight multiplies (step 7), record
     - 2
     - R+41
   * - line-buffer write registers, SRAM write
     - 2
     - R+43 (SRAM write edge)
   * - total
     - 43
     - 5 cycles left for timing fixes

The edges R+16, R+20 and R+43 are fixed between the partition, the tree and the coherence datapath. ``u_coh`` takes its input at R+20 and presents its record 21 cycles later (R+41). The line-buffer write registers load at R+42. Inside ``u_coh`` the split between steps may move as long as the 21 cycles hold. No stage may be added without moving the 43, and the total never passes 48.

The partition read sequence adds 7 cycles ahead of R, so a point takes 50 cycles from the partition's ``fp_start`` register to the line-buffer write.


Reset
=====

``rst_n`` is asynchronous to ``clk``. It enters a plain two-flop synchronizer (``pcf_reset_sync``, instance ``u_rst_sync``) whose output ``rst_sync_n`` asserts and releases on clock edges (R2-2). Every top register, and the gating of ``out_valid`` and ``cfg_ack``, use ``rst_sync_n``. Each partition's ``rst_n`` is ``rst_sync_n`` registered once more in the top, in one register per partition placed near its south pins. Inside the partition, ``in_ready`` is gated with that input. No port completes a transfer while the logic behind it is in reset.

Control registers (valid bits, counters, pointers, state machines and configuration) are reset synchronously, because the ASAP7 scan flops have no asynchronous reset. Datapath registers have no reset. After reset the first beat accepted on each stream is beat 0 of a focal point, the first record written opens line 0 in half 0, and the banks and the line count start again (DR-8).

Minimum length
--------------

We require ``rst_n`` to stay low until every register has taken its reset value. A neighbour that leaves reset on the same ``rst_n`` then never meets the block still running its old state. Counting from the first edge at which the synchronizer takes ``rst_n`` low:

- edges 1 and 2: the two synchronizer flops take the low level,
- edge 3: the top's registers take their reset values, and the partition reset registers go low,
- edge 4: the partition registers take their reset values, those behind a clock gate included, since the gate's latch opens on the reset in the low phase before this edge.

``rst_n`` must therefore be low at 4 consecutive rising edges of ``clk``. The internal resets keep that length, so the top is held for edges 3 to 6 and the partitions for edges 4 to 7. A fall of ``rst_n`` close to an edge can be missed by the first synchronizer flop, which moves every step one edge later. The edge-by-edge effect at the ports is given in the interface document, section Reset.


Clock gating
============

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the wrapper ``pcf_clock_gate``. The wrapper drives the enable as ``en | !rst_n`` and the test enable from ``test_mode``. Gated registers therefore take their reset values (DR-7), and every gate is open in scan shift. The lane pipelines, the accumulators, the configuration registers and the stages of ``u_coh`` are gated by their own enables, so an idle block clocks little beyond its control registers.


Floorplan
=========

The first synthesis gives the cell area, and the flow derives the outlines from it with the rules below. The derivations first use the planned cell counts and about 0.12 um² a cell. The outlines as built from the first synthesis follow each derivation.

Partition outline
-----------------

- Cells: 26,000 × 0.12 um² is about 3,120 um².
- SRAMs: one ``fakeram_256x64`` is 16.72 × 42.0 um, or 702 um², so four take 2,809 um².
- Core: (3,120 + 2,809) / 0.54 is about 10,980 um² at the specified 54% starting utilisation (cells and macros over the core).
- Outline: at 1.2:1 with the long side east to west this gives about 115 um by 96 um.

The first synthesis had 3,807 um² of cells (30,082 cells, 0.127 um² a cell), so releases 1.0 and 1.1 used a core of 120.96 by 100.44 um (1.20:1) at 54.5% starting utilisation and a die of 123.12 by 102.60 um with a 1.08 um margin. Release 1.1 maps the logic for area and kept that outline, so it started at 45.9%.

From release 1.2 the outline is derived again from the netlist as the floorplan database reads it, before the scan flops and tie cells go in (they add about 8%). Release 1.1's netlist gives 2,763 um² of cells, so with the SRAMs the ideal core is 5,572 / 0.54 = 10,320 um², or 111.3 by 92.7 um at 1.2:1. The outline must fall on two grids. The four lane columns are multiples of 0.432 um, which holds whole sites and M5 tracks, and the core's north edge is a multiple of 2.16 um, a whole number of rows and of M4 tracks, so that the SRAMs against it have their pins on M4 tracks. On that grid one step of the height moves the start by about 1.3 points, so the flow tries the outlines near the ideal one and takes the one whose start is nearest 54% within 0.05 of the aspect.

.. list-table:: Partition outline, release 1.2
   :header-rows: 1

   * - item
     - value
   * - cells at the floorplan
     - 2,763 um² (2,997 um² with scan flops and tie cells)
   * - SRAMs
     - 4 × 702 um² = 2,809 um²
   * - core
     - 112.32 × 91.80 um (1.22:1), 10,311 um²
   * - starting utilisation
     - 54.0%
   * - die
     - 114.48 × 93.96 um, 10,757 um² (release 1.1: 12,632 um²)
   * - lane column
     - 28.08 um (65 × 0.432 um)

The core is cut into four lane columns of 28.08 um. Each SRAM stands at the north end of its column against the core edge and the column's east side, with its pin edge (a 42 um side, pins on M4) facing west onto its lane's logic. Rows stop 2 um short of a macro's pin, north and south sides. On its east side, which has no pins, they start under the first VSS strap at least 1 um away, 1.0 to 3.7 um from the macro on the 2.7 um strap pitch, so that the first cells of each rail have a via within reach (group-signoff-6 read 0.536% on VSS with a row start 2.5 um from its first via). That leaves a strip of rows 9.3 um wide beside the first macro and 5.8 to 7.5 um beside the others (floorplan of trial H) for the read-data register and the write path. The CORDIC and phasor stages run south below the macro in the remaining 47.8 um, and the combiner, the register block and all south pins sit along the south edge. The sample pins of slot j lie on the north edge between column j's west edge and its macro's pin-side keep-out (9.36 um for 32 pins at two M5 tracks or more apart), and the clock pin is at the middle of the south edge.

In release 1.1's outline the placer left a strip along the whole west edge and a wedge below the fourth SRAM without logic. The floorplan has no blockage or region there. The cells filled 36% of the rows outside the keep-outs, and the global placer packs them to its density target (0.60) as close to their pins as it can, so it used about 60% of the rows and left the ones farthest from the SRAM pins and the south pins empty (1% of the westmost eighth of the lane area below the SRAMs was filled). In the new outline the cells fill 46% of the rows, and the same placement fills every eighth of that area to between 26% and 56%.

The north edge carries 130 pins and the south edge 189, which is far below the 2,385 M5 tracks of a 114.48 um edge. All four partitions use one LEF, one orientation (R0) and one pin order. The partition routes on M1 to M6 and shows its power pins on M6.

Top outline
-----------

- North band: about 3 um (11 rows of 0.27 um) along the north edge holds a buffer for each of the 520 north ports, which cannot sit over a partition. At 0.324 um a buffer they fill about 170 um of row, so each can sit close above its partition pin.
- Partition row: 4 × 115 + 3 × 12 = 496 um wide, with channels of at most 12 um for die cost.
- South strip: the two line-buffer SRAMs stand 42 um high, and another 5.94 um (22 rows) is kept for their halo and the cell rows that pass them, so the strip is at least 48 um high.
- Height: 3 + 96 + 48 = 147 um. The plan first kept a 3 um channel between the row and the strip, which the built dies do without, since the partitions' south halo rows keep the strip's cells off their edge.
- Width: at 3.6:1 the die is about 540 um wide, which leaves about 22 um at each end of the partition row.

The strip's data flow runs west to east. The register port and the scheduler sit in the west half, the adder tree under the partitions, the coherence datapath in the east half, and the line buffer and output queue at the east end next to the ``out_*`` pins. With the partition centres at 78.0, 203.3, 328.5 and 453.8 um (release 1.2), the pairwise adds land between each pair, near 141 and 391 um, which are near the strip's quarter points, and the last add near 266 um. The strip holds about 3,200 um² of cells and macros in 25,700 um², so its cells can follow the data flow freely. Wires of about 400 um, such as the register port to ``u_group3``, get a register at each end.

Releases 1.0 and 1.1 built the die at 562.90 by 156.33 um (87,998 um²) around the 102.60 um partitions. From release 1.2 the die follows the smaller partition by the same rules.

.. list-table:: Top outline, release 1.2
   :header-rows: 1

   * - item
     - value
   * - height
     - 1.08 margin + 48.60 strip + 93.96 partition row + 2.97 north band + 1.08 margin = 147.69 um
   * - strip
     - the 42 um SRAMs and 6 um, rounded up so that the partitions start on a multiple of 2.16 um, where their rows and M4 tracks line up with the top's
   * - width
     - 3.6 × 147.69 um on the 0.432 um grid, 531.79 um (3.60:1)
   * - die
     - 531.79 × 147.69 um, 78,540 um² (release 1.1: 87,998 um²)
   * - partition row
     - 4 × 114.48 + 3 × 10.80 = 490.32 um, from x = 20.74 um, with 19.66 um free at each end

The top routes signals on M1 to M7, and on M7 only over the partitions. M8 and M9 carry power only. The die follows the partitions by these rules. Its height is the partition's height plus 53.73 um, its width is 3.6 times that, and the row must stay within it.


Clock
=====

The ``clk`` pin is at the southwest corner and is fed by the chip clock generator. The top builds its own trunk of ``BUFx16f`` buffers about every 100 um along the foot of the strip to its middle, then a balanced tree with one buffer for every wire that leaves a fork, down to one buffer under each partition clock pin. The top's clock nets run on M6 and M7, which have about 60% of the resistance of M4 and M5 for each micron, under a rule of double spacing at the default width. A double-width rule left RECTONLY markers on M5 where wide segments met the default-width pin stubs (top-route-1).

The top's own registers and clock gates hang on two trees, one for each half of the strip, each from a tap at its branch point. The tree builder clusters sparse registers by its buffers' load limit and made leaf nets up to 150 um long, with clock-pin slew up to 284 ps at SS, so every leaf whose registers span more than 40 um is split, with a buffer at the centre of each part. The groups on one leaf or behind one clock gate are then delayed to the latest, and the halves and the partition pins to each other, so that the top's registers meet a partition pin plus the partition's internal insertion. SRAM clock pins are taken off the macro tree and driven from the register tree, because the stock tree clocks macros early.

Inside a partition, every clock gate drives its registers through one level of buffers, each at the centre of at most 24 registers. The tree builder builds only the tree from the clock pin to the gates and the ungated registers. Left to itself, it gave each ``ICGx1`` gate two buffer levels of its own and padded every other branch with delay buffers to match. Once the tree stands, each gate and its buffers take the pair of cells, from ``ICGx1`` with ``BUFx2`` up to ``ICGx6p67DC`` with ``BUFx12f``, that brings the mean arrival of the gate's registers nearest a common target, the cheaper pair winning within 2 ps. Each group can reach a window of means between its fastest and its slowest pair, and the ungated registers stay where the tree puts them. The target is the latest point in every window and at the ungated registers' mean, or the middle of the gap where the windows do not meet. Release 1.0 put a ``BUFx12f`` behind every gate and an ``ICGx6p67DC`` at every gate with more than one buffer. Those buffers took 1.8 mW of the partition's 19.0 mW on the workload, and at 12 to 23 registers each they drove a tenth of their rated load.

In the top, the delay that holds the top's registers level with the partitions is made of ``BUFx2`` cells. Each of them drives only the next one or a single pin, where a ``BUFx2`` gives about 23 ps at SS for 0.8 fJ a cycle against about 19 ps for 4 fJ from the ``BUFx12f`` of release 1.0, whose 896 delay buffers took 3.7 mW of the top's 7.9 mW. The top's gate buffers and the buffers that split its long leaves are sized by their register count.

Insertion and skew are budgeted at SS as follows.

- Insertion: at most 300 ps from the pin to a partition clock pin and at most 220 ps inside a partition, so 520 ps against the 600 ps allowed at every register and macro. The 80 ps left covers the 5% late derate (about 26 ps) and the balance of the top's own leaves.
- OCV: the worst pair is a register-port flop in the west against a flop in ``u_group3``. They share only about 110 ps of trunk, which leaves about 410 ps of own path on each side. A 5% derate late on one side and early on the other costs 2 × 0.05 × 410 = 41 ps.
- Skew: of the 100 ps allowed, OCV takes its own 41 ps (DR-9). The other 59 ps are split as 30 ps inside a partition, 10 ps between partition pins and 19 ps for the top's own spread and its balance against the partitions' timing views.

Skew is checked pairwise on the flat timing of both levels, with clock reconvergence pessimism removed, at every corner. Insertion, skew and clock slew are measured by the project's own script (``scripts/clock_report.tcl``).

Clock slew is limited at every pin of the tree (buffers, gates, register and macro clock pins) by ``set_max_transition -clock_path 80`` in the constraints of both levels, in every mode. Sign-off allows 60 ps at the register clock pins at TT, and the limit is set at SS, where every pin is slowest. On the routed layouts of the eighth closure run, each register clock pin above 30 ps at TT that a gate buffer or the top's tree drives reads 1.34 to 1.47 times more at SS (46.75 against 68.6 ps at the partition's worst pin, 34.79 against 47.4 ps at the top's). With the lowest ratio, 60 ps × 1.34 gives 80 ps at SS. The same figure holds at TT and FF, where it leaves more room. Where the wire rather than the driving cell sets the edge, the ratio nears 1, because the kit has one set of extraction rules for every corner. The partition's ungated leaves from the tree builder read up to 47.3 ps at SS and 44.2 ps at TT (1.07), so a pin of that kind can meet 80 ps at SS and still exceed 60 ps at TT, and sign-off's check at TT stays the bar there. Both trees are built to the limit divided by 1.15, 69.6 ps, on the placement estimate at SS, since the routed slew at a clock pin read up to 1.12 times the estimate (eighth closure run): a clock net over it gets a buffer at the centroid of its loads, or is split in two. On the extracted layout, the routed repair gives a clock gate whose own net reads over 80 ps divided by 1.05 (76.2 ps) the next gate size, up to ``ICGx6p67DC``: one gate net of the top read 81.7 ps routed against 67.7 ps on the estimate (eleventh closure run), and the larger gate moves its registers by about 3 ps where a buffer would move them by a buffer's delay. The flat clock report fails where any pin of the tree is over 80 ps, at every corner and in both modes. Sign-off and the installed OpenSTA do not judge a clock path transition limit, so that report is its only check.

Every register-to-register stage is kept to about 600 ps of logic at SS, which leaves the rest of the 943 ps for the uncertainty, the skew, the derate and the scan flops' clock-to-output and setup. Multipliers wider than about 12 by 12 bits are split across two stages.


Power
=====

The partition grid runs on M1 to M6 with pins on M6. The top carries straps on M7 to M9 and joins the partitions' M6 pins from M7. The chip's power bumps are modelled as feed points on M9, on a grid with a pitch of at most 50 um, with a group of points a pad wide at each bump. The power grid script sets the exact points.

Static IR drop is shared between the levels, since the drops add: 0.5% inside a partition and 1.5% in the top, 2% in all. At the typical corner's 0.7 V that is 3.5 mV and 10.5 mV. A partition fed over its M6 pins drops little, while the top carries the whole die's current from the feed points, which is why the top has the larger share (DR-11).

Each SRAM is taken at 2.5 mW, which is an estimate because the macro is an abstract model. The 18 SRAMs then draw 45 mW, and the four macros alone put 0.97 W/mm² on release 1.2's partition core (0.82 W/mm² on the core of releases 1.0 and 1.1). The power of the cells comes from the workload run of the testbench at the signed-off period and is not estimated here.

Top grid
--------

The top carries the whole die's current from the bump feed points to the partitions' M6 pins and to its own rails. In release 1.0 each partition drew 43.3 mW in its own sign-off run, which is 61.9 mA on each rail at 0.7 V, and the die 190.7 mW, or 272 mA. The drop analysis sees a partition through its abstract and feeds each of its M6 pins of a rail at the pin's middle, half the partition's width from its west edge (19 pins of 3.26 mA each in release 1.0's outline). The partition's current therefore enters the top along one line through its centre, and the grid collects it there. The resistances are those of the sign-off analysis: 0.38 ohm per square on M6 and 0.401 on M7 to M9, 8.2 ohm for a V6 or V7 cut and 6.3 ohm for a V8 cut.

The first grid dropped 24.6 mV on VDD (3.51%) and 23.9 mV on VSS (3.41%) in run top-signoff-1. Following the worst VDD point back to its bumps through the segment currents gave 9.2 mV along the M6 pin to an M7 strap 4.43 um from its middle, 2.1 mV on M7, about 8 mV on M8 between the bump's M9 strap and the partition's middle, and about 5 mV on M9 and the cuts. Most of the drop was local to the pin, and the partition whose middle happened to sit on a strap of a rail was the best one on that rail.

- M7 over each partition comes from the partition's own grid, with a VDD and a VSS strap 0.36 um either side of the pins' middle. The other M7 straps keep the 10.8 um pitch, so M7 loses no more routing tracks than before.
- M8 carries the current sideways from the bump columns to the partitions' middles. Its straps are the widest that keep the 1.0 um wide-metal spacing at a 5.4 um pair pitch, and they follow the partitions' pin pairs, so that every M6 pin is a few tenths of a micron from an M8 strap of its rail. A pin's 3.26 mA then runs up to about 10 um along M8 to an M9 strap of its rail, 2.4 ohm at 1.6 mA.
- M9 carries the current north and south from the pads. Each pad has three straps of its rail under it, 4 um apart, and the two at 4 um either side of its centre hold the feed points of the bump model. Two straps of each rail run between neighbouring pads, 4.25 um apart, because pdngen drops a strap within 2 um of one made by another command.
- The V6 array at a pin's strap takes the whole pin current, so its 28 cuts set its drop (0.29 ohm, about 1 mV). The V7 and V8 arrays are larger and many.

.. list-table:: Top grid, each rail
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - metal share
     - sheet (ohm/sq)
     - cuts to the layer below
   * - M7
     - 0.544
     - 10.8, and a pair at each partition's middle
     - 5%
     - 8.0
     - 4 x 7 (V6, 0.29 ohm)
   * - M8
     - 1.7
     - 5.4
     - 31%
     - 1.27
     - 22 x 7 (V7, 0.053 ohm)
   * - M9
     - 2.0 and 1.9
     - six straps in every 50
     - 24%
     - 1.69
     - 15 x 18 (V8, 0.023 ohm)

The first grid had 15% of M8 (2.71 ohm/sq) and 6% of M9 (6.3 ohm/sq) for each rail. A trial of this grid on the routed layout of top-route-2, judged by the sign-off drop analysis alone, gave 1.47% on VDD and 1.40% on VSS at the partitions' middles. Both rails meet the 1.5% narrowly, so a change of the bump model, of the partition power or of the partition outline must be checked again. Release 1.1's partitions draw less than release 1.0's, and its top dropped 1.167% on VDD (top-signoff-10). Release 1.2's shorter partitions have two fewer M6 pins of each rail, so each carries more of the partition's current, and the top's sign-off drop analysis on the release 1.2 layout is the check.

The rows' edges at a partition's north and south sides fall on its outline, so the M1 and M2 rails there would lie half inside its footprint and short to its own metal. The grid script cuts them back to the footprint's east and west edges, with a via array for each piece. Cells in the rows along those sides would then reach the cut rail only through their own M1, so the floorplan gives each partition a halo of one row height at its north and south sides, and those rows are not made.

Logic power
-----------

The figures below are release 1.0's logic power, which is sign-off's power less its macro power, at the typical corner in functional mode with the activity of the testbench's workload run. They come from the sixth closure run (group-signoff-12 and top-signoff-8) through ``scripts/power_breakdown.py`` (``make power-breakdown-group``, ``make power-breakdown-top``). Its sequential, clock and combinational sums equal sign-off's own. The four partitions and the top's own logic draw 83.8 mW.

.. list-table:: Logic power by kind, mW
   :header-rows: 1

   * - kind
     - ``pcf_group``
     - ``pcf_top``
   * - sequential
     - 6.687
     - 1.157
   * - clock network
     - 3.193
     - 5.473
   * - combinational logic
     - 7.304
     - 0.533
   * - hold buffers
     - 0.626
     - 0.260
   * - slew buffers
     - 0.943
     - 0.044
   * - port, wire, scan enable and repair buffers
     - 0.223
     - 0.455
   * - total
     - 18.976
     - 7.922

.. list-table:: Logic power by unit (the four lanes summed)
   :header-rows: 1

   * - level
     - unit
     - mW
     - share
   * - ``pcf_group``
     - ``u_cordic``
     - 10.435
     - 55.0%
   * - ``pcf_group``
     - ``u_phasor``
     - 2.102
     - 11.1%
   * - ``pcf_group``
     - ``u_write``
     - 1.853
     - 9.8%
   * - ``pcf_group``
     - ``u_iq_sum`` and ``u_phasor_sum``
     - 2.266
     - 11.9%
   * - ``pcf_group``
     - ``u_serializer``
     - 0.977
     - 5.1%
   * - ``pcf_group``
     - ``u_combiner``
     - 0.503
     - 2.7%
   * - ``pcf_group``
     - ``u_rdreg``
     - 0.446
     - 2.3%
   * - ``pcf_group``
     - ``u_readseq``, ``u_regs``, SRAM clock and lane flags
     - 0.392
     - 2.1%
   * - ``pcf_top``
     - ``u_coh``
     - 2.777
     - 35.1%
   * - ``pcf_top``
     - ``u_regs``
     - 1.094
     - 13.8%
   * - ``pcf_top``
     - partition port registers
     - 1.033
     - 13.0%
   * - ``pcf_top``
     - ``u_tree``
     - 0.925
     - 11.7%
   * - ``pcf_top``
     - ``u_linebuf``
     - 0.807
     - 10.2%
   * - ``pcf_top``
     - ``u_sched``
     - 0.633
     - 8.0%
   * - ``pcf_top``
     - partition clock pins and sample buffers
     - 0.408
     - 5.2%
   * - ``pcf_top``
     - ``u_outq`` and ``u_rst_sync``
     - 0.243
     - 3.1%

The lanes run on 92.8% of the workload's edges, so the partition's power is mostly its datapath. Still, about 3.6 mW of its 6.7 mW of flop power follows the clock alone, and the 204 ``BUFx12f`` gate buffers take 1.8 mW. The top's datapath is clocked on about one edge in 8, and its power is mostly clock. The top's 896 ``BUFx12f`` delay buffers, which hold its registers level with the partitions' insertion, take 3.67 mW, 46% of the top's logic power. Scan-path hold buffers switch in functional mode as well. The run record Release 1.0, logic power gives the whole breakdown.

Release 1.1 takes the logic power down by at least 15% at both levels, to the goals of 16.1 mW for the partition (the ECO partition included) and 6.7 mW for the top's own logic. The RTL already gates every register group by its valid, so the lanes' own clocks run only while samples flow, and the read-data and write registers load on alternate cycles, as the workload's gate rates show. The savings therefore come from the cells and the clock network:

- The partition's logic is mapped for area, with the kit's fractional-drive cells, which the platform keeps out only to ease congestion.
- The gate buffers and gates are sized by their load and balanced after the tree (section Clock).
- Hold repair uses the kit's LVT delay cells before buffers, and slew repair stops at ``BUFx6f``.
- Power recovery resizes the cells on paths with slack at global route, within the setup margin.
- The CORDIC carries direction bits in place of its angle (section CORDIC).
- The top's clock balance is built of ``BUFx2`` delay buffers (section Clock).

The run record Release 1.1, power trials of the flow gives each step's effect at global route.


Vt plan
=======

- LVT, which has no limit, for every flop and the clock tree.
- RVT where slack allows.
- SLVT only on critical paths, at most 28% of the cells at each level, for the cart's thermal budget.

The expected SLVT users are the phasor accumulation loop, the two square-root arrays and the buffers on the partition-to-top wires. The mix is measured on the final netlist of each level by a script of the project.


Scan
====

Every flop but the two reset synchronizer flops is a scan flop (ASAP7 ``SDFH`` cells). Chains hold at most 400 flops and stay inside their level, with 16 chains in each partition and 16 in the top. Scan bits 16g to 16g + 15 of ``scan_in`` and ``scan_out`` belong to partition g, and bits 64 to 79 to the top's own chains. Sixteen chains of 400 give room for 6,400 flops at each level, and the chain length is the flop count of the first synthesis divided by 16.

The stock scan commands fail on ASAP7, so the project's own script swaps the flops for scan flops and stitches the chains. In ``shift`` mode ``scan_en`` and ``test_mode`` are at 1 and ``rst_n`` is held high. A simulation of the project shifts a pattern through every chain.


Size
====

The planned sizes below are the ones the floorplan was first drawn for. The first synthesis corrects them, and the outlines follow the corrected figures. A size that differs is corrected here, and the design is never padded or cut to meet the plan.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - source
     - ``pcf_group`` (each)
     - ``pcf_top`` own logic
     - as placed (4 partitions and top)
   * - plan
     - 26,000 cells
     - 15,000 cells
     - 119,000 cells, 18 SRAMs
   * - first synthesis (corrected plan)
     - 30,082 cells, 3,758 um² of cells
     - 19,369 cells, 2,712 um² of cells
     - 139,697 cells, 18 SRAMs


RTL freeze
==========

The RTL of both levels is frozen from the commit that adds this section. The first full pass (placement, clock trees, routing and sign-off of the partition, and the top through its clock tree) called for no RTL change. After the freeze, an RTL change needs a reason from a report, a review or a failing test, and it is listed here with that reason.

The outlines at freeze follow from the partition's 54% starting utilisation and the top's 3.6:1 ratio. Cell areas are read from the floorplan database before the scan flops and tie cells go in. From release 1.1 the partition's logic is mapped for area with the kit's fractional-drive cells. Release 1.1 kept the outline of the freeze, where it started at 45.9%, and release 1.2 derives it again at 54% (Floorplan).

.. list-table::
   :header-rows: 1

   * - level
     - cells from synthesis
     - cell area
     - core
     - die
   * - ``pcf_group``
     - 30,082
     - 3,807 um² and four SRAMs of 702 um²
     - 120.96 × 100.44 um, 54.5% starting utilisation
     - 123.12 × 102.60 um
   * - ``pcf_top``
     - 19,375 of its own
     - 2,712 um² and two SRAMs
     - 560.74 × 154.17 um
     - 562.90 × 156.33 um (3.60:1), 0.0880 mm²

Release 1.1 changes the RTL twice, for the reasons given:

- The CORDIC's stages carry one direction bit for each iteration in place of the 14-bit angle, and the last stage forms the angle from them. The reason is the power report of release 1.0 (run record Release 1.0, logic power), in which the CORDIC took 55% of the partition's logic power and its angle registers and adders ran on every cycle. It removes 160 flops a partition, and the phase is the same for every input (review row P-2).
- ``pcf_group`` refuses any ``LANES`` but 4 at elaboration (review row P-1).


Error budget
============

The iteration count, the phase width and the phasor width are confirmed by ``model/error_budget.py``. It first checks its vectorised datapath against the bit-exact model, then runs it against a floating-point reference over 26,144 focal points (20,000 random and 6,144 structured). The figures below come from its run on the model as committed, with the normalised CORDIC input. The weight w is on a 0 to 1 scale.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity (N = 128, G = 256 unless stated)
     - result
   * - largest error of R, any coherence
     - 0.0040
   * - weight error, R below 0.99 (largest, rms)
     - 0.0029, 0.0004
   * - weight error, R from 0.99 to 1 (largest, rms)
     - 0.0191, 0.0053
   * - largest weight error at G = 64, 1024, 4095
     - 0.0048, 0.0765, 0.3061
   * - worst coherent point (70 channels in phase at phase 107, N = 70)
     - 0.0210
   * - rms phase error, sample amplitude 4 LSB to full scale
     - 0.09 to 0.12 degrees
   * - largest weight error for K = 8 to 14 with a 10-bit phase
     - 0.0175 to 0.0191 (no gain past K = 10)
   * - largest weight error with 10, 12 and 14-bit phasors
     - 0.0341, 0.0191, 0.0111

Near full coherence the error is set by the length of the rounded 12-bit phasors, not by the iteration count, and it grows with G because the square root of V steepens near zero. More CORDIC iterations with the phase widened alongside them improve the rms error by under 6% and leave the largest error where it is, so K = 10 is kept (DR-12). Going to 14-bit phasors would only bring the worst error from 0.019 to 0.011. The model's tests hold every weight to 0.0225 G/256 + 1/4096 of the reference.

Note that V = 1 (R = 0, for example an all-zero focal point) gives S16 = 65520 rather than 65536, so at G = 256 the weight is W15 = 8 and not 0. The weighted sums are 0 in that case anyway.


Late change provisions
======================

The dead-element mask arrives after closure as an ECO on the routed partition, with outline, pins, macro placement and the top unchanged. The design carries what it needs from the start:

- The top forwards every spare address of a partition window, and the partition decodes them.
- SCRATCH gives every ``cfg_wdata`` pin a load and timing arcs, so the pins the mask needs already have budgets in all four contexts.
- A zero sample gives no phasor, so clearing a channel's half-word in the read-data register drops both its IQ and its phasor contribution.
- The read-data registers stand apart beside each macro, with room around them for the gating.


Dead-element mask
=================

The dead-element mask lets the host drop single channels whose probe elements have failed. Each partition holds a 32-bit register MASK at offset 0x06 of its configuration window. Bit c set masks channel c of the partition, which is channel 32g + c of the array in partition g, and MASK resets to 0 with every channel active. The mask arrives after RTL freeze as an ECO on the frozen partition database, so it uses the partition's existing ports and leaves the top as it is. The register and what is seen at the ports are given in the interface document, section Dead-element mask.

We chose offset 0x06 because it differs from STATUS (0x00) and SCRATCH (0x01) in at least two address bits. A decoder fault on one address bit therefore cannot turn a SCRATCH connection test into a mask write. The testbench's register test writes only to the one-bit aliases of 0x00 and 0x01 and to 0xFF, so it never writes 0x06.

Clearing at the read-data register
----------------------------------

A masked channel is cleared as its half-word enters the read-data register. When lane j reads word w, bits 31:0 of ``u_rdreg`` load zero if channel 8j + 2w is masked, and bits 63:32 load zero if channel 8j + 2w + 1 is masked. The lane then sees a sample with I = Q = 0. It adds nothing to the sums of I and Q, and its zero flag gives cos = sin = 0, so it adds nothing to the phasor sums either. A masked channel that carries full-scale samples leaves the partial sums as a channel of zeros would. The bit-exact model applies the mask in the same way, by setting the sample of every masked channel to zero before the datapath.

The clearing is one AND gate per register bit between the macro's ``rd_out`` pin and the flop. This is the gate that the section Read-data register and serializer kept the path free for, and nothing else may join it. The gates go into the free sites that placement kept on either side of every read-data flop. Without its filler cells, the signed-off partition has room for about 1,400 ``AND2x2`` (6 sites each) in the gaps that touch a read-data flop, against the 256 needed, and the area within 2 um of each lane's read-data flops is 48% to 75% free for the copies and the keep selects. The other input of the gate is the keep signal of its half. It comes from the lane's copy of the mask (below), selected by the word index of the read at the previous edge (``read_word`` of the read sequencer, which holds w in the cycle in which ``rd_out`` holds word w).

On the signed-off partition (run group-signoff-4) the ``rd_out`` paths have at least 622 ps of setup slack at SS and 172 ps of hold slack at FF. One gate of about 30 ps fits without a new stage.

One mask value per focal point
------------------------------

The mask is held twice. MASK sits in the register block (``u_regs``) at the south edge, and it is what the host writes and reads back. Each lane keeps a copy of its own eight bits (MASK bits 8j + 7 to 8j) beside its macro, and only the copy gates the read-data register. The copy loads from MASK at the edge at which the SRAMs take the read of word 0 of a focal point, which is S+1 for a start taken at S (section Read sequencer).

The load enable of lane j's copy is decoded from the inputs of the lane's own macro: ``ce_in`` high, ``we_in`` low and ``addr_in[1:0]`` zero on ``gen_lane[j].u_sram.u_macro``. It is high in the cycle from S to S+1 and in no other. The decode equals the read sequencer's start (``fp_start`` taken at S and a complete slot waiting), so an ``fp_start`` that is ignored loads no copy. We chose it because the ECO finds these pins by name beside each macro and adds one gate there, while the start has no net of its own in the routed netlist and would need a new net across the partition. The RTL patch uses exactly this decode and no other enable, so that the copy flops match in the equivalence check.

A focal point's copy is used in the cycles that end at S+2, S+4, S+6 and S+8, in which the read-data register loads words 0 to 3. The next start is taken at S+8 at the earliest and loads the copy at S+9 or later, so the 32 channels of a focal point in one partition are always cleared with one mask value. With W the edge at which the partition samples the write strobe (t0 + 3 at the top), the rules are:

- MASK and its read-back change at W.
- A focal point uses the new value when its ``fp_start`` is taken at S ≥ W, and the old value when S < W.
- A write at S+1, at a later read of the same focal point or at a load of its read-data register therefore leaves that focal point on the old value, also for a channel whose word is read at that edge.
- The mask acts when a focal point is read, not when its samples are written. Samples buffered before a write are cleared with the new value if their focal point starts at or after W.

The partition sees no line boundary, so the mask cannot be banked per line like N. A write during a line changes the mask from a focal point inside the line, while the line keeps its banked N, so up to LINE_LEN − 1 focal points can use the new mask with the old N. A change that spans several partitions takes one access each, so focal points started between those accesses see the new mask in some partitions and the old one in the others. MASK and N therefore apply together only when the streams stop at a line boundary. The interface states the exact condition, and the integration notes tell the host how to meet it.

Reset
-----

MASK is a configuration register and takes 0 at every edge at which the partition's ``rst_n`` is low. The reset wins over a write strobe at the same edge. The copies need no reset term. Their clock gates are open during reset, as every ``pcf_clock_gate`` is, so they load MASK at every reset edge and hold 0 from the second one on. The partition sees at least four reset edges (section Reset), so after every reset MASK and the copies are 0 and no channel of the first focal point is masked. A MASK write that was not acknowledged before the reset leaves no trace, as for every other register. ``cfg_rdata`` is 0 in the cycle after every edge at which ``rst_n`` is low, whatever the strobe, so a MASK read strobe at such an edge returns 0 (interface document, section Configuration).

Latency and throughput
----------------------

The mask adds no cycle. The AND gate sits in the existing cycle from ``rd_out`` to the read-data register, and the copy loads in parallel with the read of word 0. The latency stays 43 cycles from R, and the idle port latency stays 61 cycles. A MASK access takes the same 8 cycles as any other partition access and holds back neither the streams nor the scheduler, so the block still delivers one focal point every 8 cycles.

Implementation
--------------

We estimate that the ECO adds about 500 cells to each partition, 1.7% of its 30,082. The register names below are fixed for the ECO script, the equivalence check and the scan chain list.

.. list-table::
   :header-rows: 1
   :widths: 24 30 28 18

   * - item
     - name
     - cells
     - placed
   * - MASK with its decode, clock gate and read-back term
     - ``u_regs.mask``, gate ``u_regs.u_mask_gate``
     - 32 scan flops, 1 clock gate, about 70 gates
     - south edge, beside SCRATCH
   * - lane copy with its load decode
     - ``gen_lane[j].u_rdreg.mask_copy``, gate ``gen_lane[j].u_rdreg.u_mask_gate``
     - 8 scan flops, 1 clock gate and the decode gates a lane
     - strip beside the lane's macro
   * - keep select
     - in ``gen_lane[j].u_rdreg``
     - two 4:1 selects and their buffers a lane
     - strip beside the lane's macro
   * - clearing gates
     - in ``gen_lane[j].u_rdreg``
     - 64 ``AND2`` a lane
     - free sites beside the read-data flops

MASK decodes all eight bits of ``cfg_addr`` together with ``cfg_sel`` and ``cfg_we``, so the aliases of 0x06 stay spare. The RTL patch changes ``pcf_group_regs`` (MASK and its read-back), ``pcf_read_reg`` (copy, load decode, keep select and clearing), ``pcf_read_seq`` (``read_word`` becomes an output) and the wiring of ``pcf_group`` that brings MASK, the macro inputs and ``read_word`` to the lanes. The patched RTL must be equivalent to the ECO netlist.

MASK and its logic need about 20 um² (the 32 scan flops take 11.7 um²). On the signed-off partition, the box 5 um around the SCRATCH flops (x = 18 to 41 um, y = 1 to 9 um) has 175 um², of which 102 um² holds only filler cells, and within 3 um of them 50 um² of 107 um² is free.

Timing
------

No port, clock or timing exception is added, so the constraints and the partition port budgets stay as they are (document Partition port budgets, section Configuration pins and the mask register). MASK sits at the south edge, which keeps its input paths as short as those of SCRATCH. Only the copies stand at the north end. The figures below are measured on the signed-off partition (run group-signoff-4) or estimated where the path is new.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - path
     - length and load
     - timing at SS
   * - ``cfg_*`` pins to MASK
     - south pins to the south edge, one level of decode, as for SCRATCH
     - SCRATCH has 425 ps of slack against the 200 ps input budget
   * - MASK to ``cfg_rdata`` register
     - one more term in the read-data select
     - ``cfg_addr`` to ``cfg_rdata`` has 224 ps of slack
   * - ``cfg_rdata`` register to pin
     - unchanged, no logic after the register
     - 251 ps of slack against the 500 ps output budget
   * - MASK to the lane copies
     - up to about 140 um (to lane 3), 8 loads a lane
     - about 150 ps estimated, against 915 ps
   * - load decode to the copies' clock gates
     - from the macro's ``ce_in``, ``we_in`` and ``addr_in[1:0]`` nets beside each lane, one gate
     - the macro inputs have at least 306 ps of slack
   * - ``read_word`` and copy to the keep signals
     - up to about 70 um from the ``read_word`` flops (near x = 35 um, y = 83 um) to lane 3, 32 loads on each keep signal
     - about 350 ps estimated with two buffer levels, against 915 ps
   * - keep signal through the AND gate to the read-data flop
     - one gate
     - 622 ps of slack on ``rd_out``, 172 ps of hold slack at FF

The paths from MASK and from the copies change once per focal point at most, but they are timed as ordinary one-cycle paths, which they meet with room. The ``cfg_wdata`` inputs of MASK see the same −25 ps input minimum as SCRATCH, so they take the same hold padding, for example by tapping the ``cfg_wdata`` nets after the buffers that already pad SCRATCH. Each keep signal drives 32 gates spread along the lane's column of read-data flops (about 18 um), so it is buffered like a small tree to meet the flow's slew, capacitance and fanout limits.

The five new clock gates hang on the routed clock tree at the same depth as the gates beside them:

- ``u_regs.u_mask_gate`` takes its clock from the net that drives the clock pin of ``u_regs.u_scratch_gate.u_icg``,
- ``gen_lane[j].u_rdreg.u_mask_gate`` takes its clock from the net that drives the clock pin of ``gen_lane[j].u_rdreg.u_gate.u_icg``.

No other tap is allowed, and the existing tree above these nets is not rebuilt. The ECO may buffer below a new gate to match the flops on the neighbouring gate. The 64 new flops count in the partition's insertion and skew figures (``scripts/clock_report.tcl`` on the ECO partition and on the flat timing) like every other register. They must land within the insertion range of the frozen partition (150.0 to 210.6 ps at SS in the project's clock report of release 1.1's frozen partition, eighth closure run; 168 to 243 ps in release 1.0's route run), so the ECO moves neither the earliest nor the latest register, and every pair that they form with a register on a shared path counts against the 30 ps skew share inside a partition.

Scan
----

The 64 new flops are scan flops (``SDFH``) and join the existing 16 chains, four on each. The frozen chains run in x stripes, and chains 4j to 4j + 3 lie in or next to lane j's column. Chain 4j + k (k = 0 to 3) takes its new flops in this order:

- copy bits 2k and 2k + 1 of lane j, inserted where the chain turns at the north end of its stripe (at the macro's south edge or beside it), which is between its frozen positions h − 1 and h with h half the frozen length rounded down (104 for chains 0 and 8, 105 for the others),
- MASK bits 8j + 2k and 8j + 2k + 1, appended after its last flop, ahead of ``scan_out``.

Chains 0 and 8 grow from 209 to 213 flops and the other 14 from 210 to 214, within the 400 allowed. ``scan_in`` and ``scan_out`` keep their pins. The five new clock gates take ``test_mode`` like every other gate, so they are open in shift. The ECO writes a new scan chain list, and the scan shift simulation runs through the new flops.

Verification
------------

The reference model clears the masked channels as above, and the testbench takes N from each case. With MASK at 0 the mask has no effect, and every existing testbench run must pass on the ECO partition with the register-model change only. That change is that the register model reads MASK back at offset 0x06 rather than 0, and its random register traffic leaves 0x06 alone in the existing runs, because those expect unmasked records. The new cases are listed below with the name of their testbench run (``test=NAME``), and every one of them checks each record against the model.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - case
     - stimulus
     - also checked
   * - one channel in each partition (``mask_channels``)
     - channels 0, 9, 22 and 31 masked in partitions 0 to 3 (one in each lane, words 0 and 3, low and high halves), N = 124
     -
   * - a whole partition (``mask_partition``)
     - MASK = 0xFFFFFFFF in one partition, N = 96, once for each partition
     - that partition's ``ps_data`` is 0
   * - four masks (``mask_four``)
     - four different masks at once (one bit, alternating bits, a dense random mask, a sparse random mask), N = 128 less the masked total
     -
   * - full-scale samples (``mask_full_scale``)
     - masked channels carry I and Q of −32768 and 32767, on every lane and word
     - records equal those with zeros on the masked channels
   * - N to the remaining count (``mask_count``)
     - N = 128 less the masked total, and N = 0 with all 128 channels masked
     - records of N = 0 are zero
   * - mask in a reduced aperture (``mask_aperture``)
     - 64 channels carry signal and the others zero, one masked channel inside the aperture and one outside, N = 63
     - a coherent point gives the model's weight: W15 = 32768 at phases of 0.5 and 10 degrees, and 32640 at phase 0, where R16 rounds to 65535
   * - mask and N at a line boundary (``mask_line_start``)
     - streams stopped after the last focal point of a line, four masks and N written after its ``out_last`` record, streams resumed after the last ack, then the same writes with the streams stopped in mid-line
     - at the boundary every record of the next line uses the new masks and N, in mid-line the rest of the line uses the new masks with the old N
   * - write in mid-line (``mask_midline``)
     - MASK of one partition rewritten several times within a line at full rate
     - each focal point follows S ≥ W, N stays banked per line
   * - write at each phase (``mask_phase``)
     - the write strobe placed at each edge from S − 1 to S+8 of one focal point, with the masked channel in the word read at S+1, S+3, S+5 or S+7
     - the focal point takes the new value only for W ≤ S, the next one always does
   * - reset in masked traffic, read (``mask_reset_read``)
     - reset of the minimum length with masks set and the streams running, then a MASK read presented in the first cycle after the reset
     - first records unmasked, the read has t0 = B3 and returns 0
   * - reset in masked traffic, write (``mask_reset_write``)
     - as above, with a MASK write presented in the first cycle after the reset
     - the write has t0 = B3, and the first focal point after the reset already uses the new value, since W = B6 comes before its S
   * - every mask case in turn (``mask_all``)
     - the cases above in one run, which the design's own run list holds beside the frozen runs
     - as in each case
   * - ``cfg_rdata`` in reset
     - ``reset_traffic``, ``reset_min`` and both runs above. A read strobe at a partition reset edge cannot come from the top, because the top's ``cfg_sel`` register resets one edge earlier
     - each partition's ``cfg_rdata`` is 0 in the cycle after every edge at which its ``rst_n`` is low
   * - read-back (``mask_registers``)
     - reset value, walking one, all ones and random values in each partition, writes to the one-bit aliases of 0x06
     - aliases read 0 and leave MASK alone, a write to one partition leaves the others alone
   * - workload with a mask (``mask_workload``)
     - the sustained workload with masks set in all four partitions
     - 8.00 cycles a point and 43 cycles of latency

The scan shift simulation (through the new chain list), the four-state simulation and the equivalence check of the patched RTL against the ECO netlist run on the ECO partition as on the frozen one. The ECO partition's own sign-off run covers timing, the clock report with the new flops, and the other limits, in all four contexts through the budget check (``make budget-check-top``). The assembled design with the ECO partition's new views must then pass the top's sign-off and the flat timing across both levels, which is the completion criterion of the change.
