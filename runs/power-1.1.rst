========================
Release 1.1, logic power
========================

The logic power of release 1.1 is broken down as that of release 1.0 was (``runs/power-1.0.rst``),
with ``scripts/power_breakdown.py`` (``make power-breakdown-group`` and ``make power-breakdown-top``)
on the sign-off power tables of the eighth closure run (``make signoff`` at commit c39dd0a,
group-signoff-14 and top-signoff-10, ``closure-run-8.rst``). Release 1.0's figures are those of the
sixth closure run (group-signoff-12 and top-signoff-8). Both are at TT in functional mode on the
testbench's ``test=workload`` activity, which is the same locked workload in both releases. The
script's sequential, clock and combinational sums match sign-off's figures within 0.001 mW at both
levels in this run too.

Logic power, sign-off's power less its macro power: 12.328 mW for the partition against 18.976 mW
(35.0% less, goal 16.1 mW), 12.451 mW for the ECO partition against 19.14 mW (goal 16.1 mW), and
4.447 mW for the top's own logic against 7.922 mW (43.9% less, goal 6.7 mW). The die draws
152.79 mW against 182.93 mW, each partition at its own run's power.

.. list-table:: Logic power by kind, mW
   :header-rows: 1

   * - kind
     - ``pcf_group`` 1.0
     - ``pcf_group`` 1.1
     - change
     - ``pcf_top`` 1.0
     - ``pcf_top`` 1.1
     - change
   * - sequential
     - 6.687
     - 5.495
     - -18%
     - 1.157
     - 1.164
     - +1%
   * - clock network
     - 3.193
     - 1.975
     - -38%
     - 5.473
     - 2.039
     - -63%
   * - combinational logic
     - 7.304
     - 3.777
     - -48%
     - 0.533
     - 0.532
     - -0%
   * - hold buffers
     - 0.626
     - 0.734
     - +17%
     - 0.260
     - 0.217
     - -17%
   * - slew buffers (``load_slew``)
     - 0.943
     - 0.193
     - -80%
     - 0.044
     - 0.038
     - -14%
   * - port and wire buffers
     - 0.208
     - 0.152
     - -27%
     - 0.451
     - 0.452
     - +0%
   * - scan enable and repair buffers
     - 0.015
     - 0.002
     - -87%
     - 0.004
     - 0.006
     - +50%
   * - total
     - 18.976
     - 12.328
     - -35%
     - 7.922
     - 4.447
     - -44%

.. list-table:: ``pcf_group`` by unit, mW (lanes are the four lanes summed)
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.1
     - change
   * - ``u_write``
     - 1.853
     - 1.724
     - -7%
   * - ``u_readseq``
     - 0.170
     - 0.160
     - -6%
   * - lane ``u_rdreg``
     - 0.446
     - 0.413
     - -7%
   * - lane ``u_serializer``
     - 0.977
     - 0.765
     - -22%
   * - lane ``u_cordic``
     - 10.435
     - 6.328
     - -39%
   * - lane ``u_phasor``
     - 2.102
     - 1.094
     - -48%
   * - lane ``u_iq_sum``
     - 1.284
     - 0.699
     - -46%
   * - lane ``u_phasor_sum``
     - 0.982
     - 0.559
     - -43%
   * - lane flags, SRAM clock
     - 0.114
     - 0.114
     - +0%
   * - ``u_combiner``
     - 0.503
     - 0.369
     - -27%
   * - ``u_regs``
     - 0.108
     - 0.103
     - -5%
   * - total
     - 18.976
     - 12.328
     - -35%

.. list-table:: ``pcf_top`` own logic by unit, mW
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.1
     - change
   * - partition port registers
     - 1.033
     - 0.469
     - -55%
   * - partition pins
     - 0.408
     - 0.324
     - -21%
   * - ``u_rst_sync``
     - 0.089
     - 0.026
     - -71%
   * - ``u_regs``
     - 1.094
     - 0.566
     - -48%
   * - ``u_sched``
     - 0.633
     - 0.290
     - -54%
   * - ``u_tree``
     - 0.925
     - 0.532
     - -42%
   * - ``u_coh`` stage valid and gates
     - 0.588
     - 0.229
     - -61%
   * - ``u_coh`` carried sums and bank
     - 1.027
     - 0.584
     - -43%
   * - ``u_coh`` squares
     - 0.243
     - 0.206
     - -15%
   * - ``u_coh`` resultant root
     - 0.234
     - 0.188
     - -20%
   * - ``u_coh`` scale by 1/N
     - 0.097
     - 0.077
     - -21%
   * - ``u_coh`` variance root
     - 0.135
     - 0.096
     - -29%
   * - ``u_coh`` gain and clamp
     - 0.085
     - 0.065
     - -24%
   * - ``u_coh`` weighting
     - 0.368
     - 0.303
     - -18%
   * - ``u_linebuf``
     - 0.807
     - 0.414
     - -49%
   * - ``u_outq``
     - 0.154
     - 0.079
     - -49%
   * - total
     - 7.922
     - 4.447
     - -44%

Clock network of release 1.1
============================

.. list-table::
   :header-rows: 1

   * - level
     - class
     - cells
     - mW (release 1.0)
   * - ``pcf_group``
     - gate buffers
     - 66 BUFx3, 45 BUFx4f, 34 BUFx6f, 16 BUFx2, 4 BUFx12f
     - 1.065 (1.839, 204 BUFx12f)
   * - ``pcf_group``
     - leaf buffers
     - 19 BUFx12f
     - 0.268 (0.400)
   * - ``pcf_group``
     - clock gates
     - 29 ICGx5, 24 ICGx2, 14 ICGx1, 9 ICGx6p67DC
     - 0.262 (0.540)
   * - ``pcf_group``
     - trunk
     - 8 BUFx12f, 5 BUFx16f
     - 0.218 (0.261)
   * - ``pcf_group``
     - SRAM clock buffers, delay buffers, clock loads
     - 8 BUFx12f, 4 BUFx16f, 14 inverters
     - 0.162 (0.155)
   * - ``pcf_top``
     - trunk (entry, branches, taps, tree)
     - 46 BUFx12f, 7 BUFx16f
     - 0.652 (0.699)
   * - ``pcf_top``
     - delay chains (``clock_delay_``)
     - 1,064 BUFx2
     - 0.642 (3.667, 896 BUFx12f)
   * - ``pcf_top``
     - leaf buffers
     - 99 BUFx4f, 27 BUFx6f, 12 BUFx12f
     - 0.339 (0.601, 136 BUFx12f)
   * - ``pcf_top``
     - gate buffers
     - 161 BUFx6f, 14 BUFx4f
     - 0.171 (0.228, 155 BUFx12f)
   * - ``pcf_top``
     - partition clock pins, clock gates, SRAM clock
     - 8 BUFx16f, 46 ICGx5, 3 BUFx12f
     - 0.235 (0.278)

Where the power went
====================

- The partition's CORDIC fell from 10.435 to 6.328 mW: it carries direction bits in place of the
  angle (160 flops fewer a partition, review row P-2), and its logic is mapped for area with the
  kit's fractional-drive cells, which also took the phasor and accumulator logic down by about a
  half.
- The partition's clock network fell from 3.193 to 1.975 mW: the buffers behind the clock gates are
  sized by their load, within a clock slew limit, in place of one ``BUFx12f`` each.
- Slew repair buffers fell from 0.943 to 0.193 mW, since repair stops at ``BUFx6f``.
- Hold buffers rose a little in the partition (0.626 to 0.734 mW, 3,358 ``BUFx2``). The chains
  that they form end at 928 register scan inputs, 564 logic pins, 188 port and wire buffers and
  180 register data inputs (the breakdown's buffer classes); ``u_write`` takes 0.574 mW of them.
- The top's delay chains fell from 3.667 to 0.642 mW: they are built of ``BUFx2``, about 0.8 fJ a
  cycle each against 4 fJ for a ``BUFx12f``. They still take 14% of the top's logic power; a
  register tree balanced without chains, which the power review proposed, has not been built.
- The top's sequential and combinational power are unchanged (1.16 and 0.53 mW): no RTL change of
  the top's datapath was made in this release.
