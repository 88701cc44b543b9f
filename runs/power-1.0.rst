========================
Release 1.0, logic power
========================

The logic power of release 1.0 is broken down by unit and by kind with ``scripts/power_breakdown.py``
(``make power-breakdown-group`` and ``make power-breakdown-top``). The script read the sign-off
power tables of the sixth closure run (``make signoff`` at commit d588768), which are those of
group-signoff-12 and top-signoff-8, with the netlists that the power runs read. The tables are at
the typical corner in functional mode, with the activity of the testbench's ``test=workload`` run.
Logic power is sign-off's power less its macro power: 18.976 mW for the partition and 7.922 mW for
the top's own logic. The four partitions and the top together draw 83.8 mW of logic power.

The script assigns every cell to a unit and a kind as follows.

- Flops and clock gates take the unit of their RTL instance name. Two top flops that synthesis left
  unnamed take the unit of the clock gate above them.
- Clock cells are the cells that the clock reaches through buffers, inverters and gates. Each is
  shared out over the units of the flop and macro clock pins below it, by their number. A gate
  keeps its own unit.
- A combinational cell is shared out over the flops and gates that it reaches forward through
  combinational cells, by their number in each unit. A cell that reaches only macro inputs or
  output ports takes the flops that drive it, and failing those, the macro on its path.
- Buffers added by the flow are told apart by their name (``hold``, ``load_slew``, ``input``,
  ``output``, ``wire`` and the top's partition-pin buffers, ``scan_enable_``, and ``rebuffer``,
  ``split`` and ``clone`` as repair).

The sequential, clock and combinational sums match sign-off's figures within 0.001 mW at both
levels. The script stops on a line of the table that it cannot read and on an instance that is in
only one of the table and the netlist.


Workload
========

The workload case holds 288 focal points in five lines, one of 256 points and four of 8, sent at
one point every 8 cycles. The activity window has 2,489 clock edges (2,347 ns), which include the
reset, 14 register accesses, the fill and the drain. The activity gives these rates.

.. list-table::
   :header-rows: 1

   * - signal or gate
     - rate in the window
   * - each stream's ``in_valid``
     - high 92.6% of the time
   * - lane gates (serializer, CORDIC, phasor, accumulators)
     - open on 92.8% of edges
   * - read-data register gates
     - open on 46.6% of edges
   * - combiner gates
     - open on 11.9% of edges
   * - ``u_tree`` and ``u_coh`` stage gates
     - open on 11.8% of edges, once for each point
   * - ``test_mode``, ``scan_en``
     - constant low

The lanes therefore run at their full rate, while the top's datapath is clocked on about one edge
in 8. The flops of the lanes change their output on 0.34 to 0.42 of their
clocked edges, and those of ``u_coh`` on 0.17 to 0.49.


By kind
=======

.. list-table::
   :header-rows: 1

   * - kind
     - ``pcf_group`` (mW)
     - share
     - ``pcf_top`` (mW)
     - share
   * - sequential
     - 6.687
     - 35.2%
     - 1.157
     - 14.6%
   * - clock network
     - 3.193
     - 16.8%
     - 5.473
     - 69.1%
   * - combinational logic
     - 7.304
     - 38.5%
     - 0.533
     - 6.7%
   * - hold buffers
     - 0.626
     - 3.3%
     - 0.260
     - 3.3%
   * - slew buffers (``load_slew``)
     - 0.943
     - 5.0%
     - 0.044
     - 0.6%
   * - port and wire buffers
     - 0.208
     - 1.1%
     - 0.451
     - 5.7%
   * - scan enable and repair buffers
     - 0.015
     - 0.1%
     - 0.004
     - 0.1%
   * - total
     - 18.976
     -
     - 7.922
     -

The partition has 3,358 flops at 1.991 uW each on average and the top 3,482 at 0.332 uW. The
clock network splits as follows.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - cells
     - mW
   * - ``pcf_group``
     - gate buffers (``gclkbuf_``)
     - 204 BUFx12f
     - 1.839
   * - ``pcf_group``
     - clock gates
     - 68 ICGx6p67DC, 8 ICGx2
     - 0.540
   * - ``pcf_group``
     - leaf buffers
     - 19 BUFx12f
     - 0.400
   * - ``pcf_group``
     - trunk
     - 13 BUFx16f, 4 BUFx12f
     - 0.261
   * - ``pcf_group``
     - SRAM clock buffers, delay buffers, clock loads
     - 8 BUFx12f, 3 BUFx16f, 10 inverters
     - 0.155
   * - ``pcf_top``
     - delay chains (``clock_delay_``)
     - 896 BUFx12f
     - 3.667
   * - ``pcf_top``
     - trunk (entry, branches, taps, tree)
     - 46 BUFx12f, 7 BUFx16f
     - 0.699
   * - ``pcf_top``
     - leaf buffers
     - 136 BUFx12f
     - 0.601
   * - ``pcf_top``
     - gate buffers
     - 155 BUFx12f
     - 0.228
   * - ``pcf_top``
     - partition clock pins, clock gates, SRAM clock
     - 8 BUFx16f, 46 ICGx5, 6 BUFx12f
     - 0.278


By unit
=======

Lanes are the four lanes summed.

.. list-table::
   :header-rows: 1

   * - unit
     - sequential
     - clock
     - logic
     - hold
     - slew
     - port and wire
     - total (mW)
     - share
   * - ``u_write``
     - 0.722
     - 0.431
     - 0.098
     - 0.548
     - 0.003
     - 0.050
     - 1.853
     - 9.8%
   * - ``u_readseq``
     - 0.045
     - 0.053
     - 0.021
     - 0.004
     - 0.015
     - 0.032
     - 0.170
     - 0.9%
   * - lane ``u_rdreg``
     - 0.290
     - 0.144
     - 0.003
     - 0.008
     - 0.000
     - 0.000
     - 0.446
     - 2.3%
   * - lane ``u_serializer``
     - 0.442
     - 0.163
     - 0.279
     - 0.006
     - 0.065
     - 0.017
     - 0.977
     - 5.1%
   * - lane ``u_cordic``
     - 3.875
     - 1.662
     - 4.430
     - 0.040
     - 0.385
     - 0.038
     - 10.435
     - 55.0%
   * - lane ``u_phasor``
     - 0.493
     - 0.204
     - 0.961
     - 0.006
     - 0.395
     - 0.042
     - 2.102
     - 11.1%
   * - lane ``u_iq_sum``
     - 0.383
     - 0.154
     - 0.676
     - 0.002
     - 0.052
     - 0.015
     - 1.284
     - 6.8%
   * - lane ``u_phasor_sum``
     - 0.308
     - 0.143
     - 0.496
     - 0.001
     - 0.028
     - 0.006
     - 0.982
     - 5.2%
   * - lane flags, SRAM clock
     - 0.002
     - 0.112
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.114
     - 0.6%
   * - ``u_combiner``
     - 0.083
     - 0.062
     - 0.339
     - 0.010
     - 0.000
     - 0.008
     - 0.503
     - 2.7%
   * - ``u_regs``
     - 0.043
     - 0.064
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.108
     - 0.6%

The partition's scan enable (0.003 mW) and repair cells (0.012 mW) are left out of the columns
but counted in the totals.

.. list-table::
   :header-rows: 1

   * - unit
     - sequential
     - clock
     - logic
     - hold
     - slew
     - port and wire
     - total (mW)
     - share
   * - partition port registers
     - 0.135
     - 0.838
     - 0.003
     - 0.045
     - 0.002
     - 0.010
     - 1.033
     - 13.0%
   * - partition pins
     - 0.000
     - 0.207
     - 0.000
     - 0.000
     - 0.000
     - 0.201
     - 0.408
     - 5.2%
   * - ``u_rst_sync``
     - 0.003
     - 0.085
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.089
     - 1.1%
   * - ``u_regs``
     - 0.122
     - 0.803
     - 0.002
     - 0.074
     - 0.000
     - 0.092
     - 1.094
     - 13.8%
   * - ``u_sched``
     - 0.082
     - 0.525
     - 0.008
     - 0.001
     - 0.000
     - 0.017
     - 0.633
     - 8.0%
   * - ``u_tree``
     - 0.136
     - 0.599
     - 0.072
     - 0.018
     - 0.001
     - 0.099
     - 0.925
     - 11.7%
   * - ``u_coh`` stage valid and gates
     - 0.041
     - 0.542
     - 0.004
     - 0.001
     - 0.000
     - 0.000
     - 0.588
     - 7.4%
   * - ``u_coh`` carried sums and bank
     - 0.250
     - 0.685
     - 0.016
     - 0.076
     - 0.000
     - 0.000
     - 1.027
     - 13.0%
   * - ``u_coh`` squares
     - 0.048
     - 0.066
     - 0.121
     - 0.002
     - 0.003
     - 0.001
     - 0.243
     - 3.1%
   * - ``u_coh`` resultant root
     - 0.067
     - 0.112
     - 0.044
     - 0.010
     - 0.000
     - 0.001
     - 0.234
     - 3.0%
   * - ``u_coh`` scale by 1/N
     - 0.022
     - 0.036
     - 0.028
     - 0.001
     - 0.007
     - 0.003
     - 0.097
     - 1.2%
   * - ``u_coh`` variance root
     - 0.033
     - 0.073
     - 0.025
     - 0.004
     - 0.000
     - 0.000
     - 0.135
     - 1.7%
   * - ``u_coh`` gain and clamp
     - 0.020
     - 0.040
     - 0.023
     - 0.001
     - 0.001
     - 0.001
     - 0.085
     - 1.1%
   * - ``u_coh`` weighting
     - 0.057
     - 0.104
     - 0.159
     - 0.003
     - 0.029
     - 0.016
     - 0.368
     - 4.6%
   * - ``u_linebuf``
     - 0.117
     - 0.648
     - 0.018
     - 0.023
     - 0.000
     - 0.002
     - 0.807
     - 10.2%
   * - ``u_outq``
     - 0.025
     - 0.107
     - 0.011
     - 0.002
     - 0.000
     - 0.009
     - 0.154
     - 1.9%

The partition port registers are ``u_tree.gen_near``, ``u_regs.gen_group``, the scheduler's
``avail_near`` and ``group_start`` and the four ``group_rst_n`` flops. The partition pins row holds
the clock buffers at the partition clock pins and the buffers between the sample ports and the
partitions.


What serves the function
========================

Partition:

- ``u_cordic`` takes 55% at the workload, and most of it is the function, since its stages run on
  92.8% of edges with new data. Of each flop's power, about 1.40 uW follows the clock alone, from a
  least-squares fit of every SDFHx1's power against its clock rate and output rate (r² 0.87). Over
  the partition that is 3.56 mW of the flops' 6.27 mW, which is the price of the scan flop's clock
  pin and not of the data.
- The 204 gate buffers take 1.84 mW. Each is a BUFx12f behind a gate and drives 12 to 23 flops (16
  on average, 3,256 in all), so the size was chosen for slew on a 24-flop cluster rather than for
  the typical load.
- The slew buffers (0.94 mW, mostly ``u_phasor`` and ``u_cordic``) carry lane data that changes on
  most edges. Of them, 187 are BUFx16f with a median of 27 loads on 15 um of net (29 um routed), so
  they serve the fanout, but at a drive that a net of that length does not need.
- ``u_write`` spends 0.55 mW in hold buffers, 88% of the partition's hold power. Of the 2,943 hold
  buffers, 726 lie between the ``in_data`` ports and the input buffers (0.165 mW), 384 between the
  input buffers and the write registers (0.121 mW) and 256 on the SRAM ``wd_in`` nets
  (0.104 mW). They carry the workload's samples (``in_data`` changes on 0.46 of the edges), but
  they are there for hold timing at the ports and the macros, not for the function.
- On the scan chains, 392 hold buffers drive only an SI pin (0.065 mW). They switch in functional
  mode with the Q that feeds them, although scan is not used there. Another 256 drive an SI pin
  and logic (0.045 mW).
- The read-data registers (0.45 mW) load on 46.6% of edges, on the edge after each SRAM read.
- ``u_regs`` (0.11 mW) holds its settings through the workload. Its 64 flops see no output change in
  the window, so its power is clock and leakage alone.

Top:

- The delay chains take 3.67 mW, 46% of the top's logic power, in 896 BUFx12f cells. Of these, 894
  drive one pin, which is the next buffer of the chain or a single flop, gate or buffer. Their 509
  chains are 1 to 10 buffers long. The 454 buffers in the 97 chains on the ungated tree take
  3.33 mW, since they switch on every edge, while 367 behind gate buffers and 71 behind gates take
  0.31 mW. They make the top's registers meet a partition pin plus the partition's own insertion
  (Plumbago-PCF specification, section Clock), so they serve the skew budget and not the function.
- The top's flops are clocked on 11.8% of edges in ``u_coh`` and ``u_tree`` and change on 0.17 to
  0.49 of those, so their 0.33 uW average is mostly function. The exceptions are the 57 flops of
  ``u_sched``, clocked on every edge with 0.057 output changes on each, and the 368 flops of
  ``u_regs``, with 0.003 changes per clocked edge.
- ``u_regs`` (1.09 mW) and the partition port registers (1.03 mW) are mostly clock: 0.80 and
  0.84 mW, of which the delay chains take 0.60 and 0.57 mW. The settings do not change during the
  workload.
- Of the top's 4,956 hold buffers (0.26 mW), 1,468 drive only an SI pin (0.050 mW) and 903 an SI
  pin and logic (0.042 mW). Another 1,054 are driven from the partitions' output pins, mostly
  toward the port registers (0.042 mW), and carry one record per point.
- The port and wire buffers (0.45 mW) sit on the sample ports toward the partitions and on the
  partial-sum and register port nets. They carry the data at the workload's rate.
- The top's slew buffers take 0.04 mW, of which 70 are BUFx16f with a median of 19 loads on 31 um.


Not checked
===========

- A cell shared between units is split by the number of flops that it reaches, not by how often it
  switches for each.
- The net lengths come from the DEF of each level's final layout, as half the perimeter of the pins'
  bounding box and as routed length.
- The clock share of a flop is a fit, not a figure of the Liberty.
- Sign-off does not count glitches, so the combinational figures are low by that amount.
