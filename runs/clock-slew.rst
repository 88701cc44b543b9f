======================================================
Clock slew: a limit in the SDC, and a tree built to it
======================================================

The eighth closure run (``closure-run-8.rst``, commit c39dd0a) passed sign-off's clock checks at
both levels, 46.75 ps at TT in the partition and 34.79 ps in the top against 60 ps, but the
project's flat clock report read 114.4 ps at SS and 97.7 ps at TT at one pin of the top's tree.
Sign-off reads slew at the register clock pins only, and no SDC set a clock transition limit, so
the report printed the figure without judging it. This record gives the pin and its cause, the
limit that the SDCs now set, the report failing on that layout, and the change to the trees. All
figures are at SS with the late derate unless named otherwise, and all were read on the eighth
run's build, without writing to it.

The pin
=======

``gclkbuf_138/A``, the input of a ``BUFx6f_ASAP7_75t_L`` behind the top's clock gate
``u_regs.u_request_gate.u_icg`` (``ICGx5_ASAP7_75t_L``), which gates the register port's request
registers. The gate hangs on the top's west register tree (``clock_tap_west``, then three
``BUFx12f`` levels of the tree builder and one ``BUFx2`` of the balance).

- The gate stands at x = 179.4 um, y = 27.0 um, beside its enable logic. Its registers spread along
  the south edge from about x = 30 um to 180 um, and the gate buffers stand at the centroids of
  their groups: ``gclkbuf_140`` beside the gate, ``gclkbuf_139`` at x = 101.8 um and
  ``gclkbuf_138`` at x = 46.2 um, 133 um west and 26 um south of the gate. ``gclkbuf_138`` drives
  the split leaves ``clock_leaf_59`` and ``clock_leaf_60``.
- Its net ``u_regs.request_clk`` is routed mostly on M6 (133.5 um at y = 7.6 um) and M7, about
  160 um from the gate to ``gclkbuf_138``: 23.57 fF of wire and 2.3 fF of pins, 2,286 ohm in all,
  1,586 ohm of it in the long M6 run (sign-off extraction).
- The ``ICGx5`` gives 77.8 ps at its own ``GCLK`` pin at SS (50.6 ps at TT) for that load, and the
  wire adds the rest on the way to the far end. Taken in quadrature, the wire's share is 83.9 ps at
  SS and 83.6 ps at TT, the same at both corners, since the kit has one set of extraction rules.

The other pins over the limit below have the same cause. Of the 54 pins over 80 ps at SS, 50 sit
on the nets of 14 ``ICGx5`` gates (``u_coh.gen_gate[1]`` and ``[4]`` to ``[11]``, ``u_tree``'s
first pair, total and output gates, ``u_regs``' request and forward gates); the five of these
nets that were read carry 26 to 31 fF, mostly wire, to buffers up to 159 um away. Two are on the
tree builder's leaf ``clkbuf_3_3_0_clock_tap_east_net_regs`` (``BUFx12f``, 24.5 fF of wire to
three chain heads up to 138 um apart), and two one level below a gate buffer whose input was over
(``clock_leaf_58/A``, ``clock_leaf_116/A``). All but four were already over 69.6 ps on the
placement estimate of the tree stage (``cts.odb``); those four are chain heads that the routed
trim's leaf lift put on the gate nets.

Report lines on the eighth run's layout, before the change (``checks/clock``)::

   clock report of pcf_top at SS in mode func, times in ps
   slew on the clock tree            114.4         gclkbuf_138/A
   16292 register clock pins, 21658 clock tree pins, 350 clock gates
   note: the SDC sets no transition limit on the clock, so slew is reported and not judged

SS to TT ratio
==============

The slew at every clock pin of the flat design was read in ``sta`` at SS and at TT, on the final
netlists of both levels and sign-off's extraction (the partition also alone, which gives the same
figures).

.. list-table::
   :header-rows: 1

   * - register clock pins
     - count
     - worst at TT (ps)
     - worst at SS (ps)
     - SS / TT, every pin
     - SS / TT, pins over 30 ps at TT
   * - partition, behind gate buffers
     - 3,096
     - 46.75
     - 68.6
     - 1.26 to 1.47
     - 1.34 to 1.47 (1,701 pins)
   * - partition, on the tree builder's ungated leaves
     - 102
     - 44.2
     - 47.3
     - 1.07 to 1.38
     - 1.07 to 1.15 (30 pins)
   * - partition, SRAM clock pins
     - 4
     - 19.0
     - 26.3
     - 1.39
     - 
   * - top's own registers and SRAMs
     - 3,484
     - 34.79
     - 47.4
     - 1.24 to 1.52
     - 1.34 to 1.44 (91 pins)

The worst pins are the ones that sign-off reports: ``gen_lane[2].u_lane.u_phasor_sum.sum_a[13]``
(68.6 and 46.75 ps, 1.467) and ``u_coh.square_rows1[96]`` (47.4 and 34.79 ps, 1.362). The ratio
is about 1.45 where the driving cell sets the edge and nears 1 where the wire does. The ungated
leaves of the partition are wire-dominated: ``clkbuf_3_1_0_clk_regs`` drives 21 registers of
``u_regs``, ``u_readseq`` and ``u_write``, 25.8 ps at its output at SS and 17.1 ps at TT, and
47.3 and 44.2 ps at ``u_regs.cfg_rdata[26]``.

The limit
=========

Every mode SDC of both levels and both flow SDCs now carry::

   # CLOCK TREE
   # 80 ps at SS at every pin of the tree keeps the register clock pins within
   # sign-off's 60 ps at TT (specification, section Clock).
   set_max_transition -clock_path 80 [all_clocks]

60 ps at TT times the lowest ratio at pins over 30 ps at TT that a gate buffer or the top's tree
drives, 1.34, gives 80.4 ps, so 80 ps (specification, section Clock). The same figure holds at TT
and FF in the report. A wire-dominated pin at 80 ps at SS can still read over 60 ps at TT, so the
limit does not replace sign-off's check there. The partition's ungated leaves read at most
44.2 ps at TT today.

The report fails once on the old layout
=======================================

``scripts/clock_report.tcl`` reads ``slew_max`` at every leaf pin that carries the clock: input
and output pins of buffers, inverters and gates, register and macro clock pins, and in the flat
design every such pin inside the four partitions. A partition's own clock pin is hierarchical and
has no slew apart from the pins on its net. The report now fails where any pin is over the SDC's
limit, fails where the SDC sets no limit, and stops on a pin without a slew. It lists the first
ten pins over. Run on the eighth run's layout (``make clock-report-group clock-report-top`` with
``GROUP_OUT``, ``TOP_OUT`` at that build and ``CHECKS`` in another folder)::

   clock-report-top-SS-func     FAIL  insertion 484.5 ps, skew 84.9 ps, clock slew 114.4 ps at SS func; 54 clock tree pins over 80 ps of slew, such as gclkbuf_138/A
   clock-report-top-SS-shift    FAIL  insertion 484.5 ps, skew 84.9 ps, clock slew 114.4 ps at SS shift; 54 clock tree pins over 80 ps of slew, such as gclkbuf_138/A
   clock-report-top-TT-func     FAIL  insertion 368.8 ps, skew 62.4 ps, clock slew 97.7 ps at TT func; 9 clock tree pins over 80 ps of slew, such as gclkbuf_138/A
   clock-report-top-TT-shift    FAIL  insertion 368.8 ps, skew 62.4 ps, clock slew 97.7 ps at TT shift; 9 clock tree pins over 80 ps of slew, such as gclkbuf_138/A
   clock-report-top-FF-func     FAIL  insertion 304.7 ps, skew 52.4 ps, clock slew 90.4 ps at FF func; 4 clock tree pins over 80 ps of slew, such as gclkbuf_138/A
   clock-report-top-FF-shift    FAIL  insertion 304.7 ps, skew 52.4 ps, clock slew 90.4 ps at FF shift; 4 clock tree pins over 80 ps of slew, such as gclkbuf_138/A
   clock-report-group-SS-func   PASS  insertion 210.6 ps, skew 43.0 ps, clock slew 68.6 ps at SS func

The partition passes at all three corners in both modes (68.6, 48.6 and 45.9 ps). From the top's
SS report::

   slew on the clock tree            114.4     80  gclkbuf_138/A
   clock tree pins over 80 ps of slew:
        114.4  gclkbuf_138/A (BUFx6f_ASAP7_75t_L)
        113.0  gclkbuf_162/A (BUFx6f_ASAP7_75t_L)
        109.1  gclkbuf_0/A (BUFx4f_ASAP7_75t_L)
   FAIL  54 clock tree pins over 80 ps of slew, such as gclkbuf_138/A

The same report on the partition's layout at FF with the functional SDC as it stood before this
change (no ``set_max_transition``, in ``SDC_DIR`` of the build folder)::

   slew on the clock tree             45.9         clkbuf_leaf_6_clk/A
   FAIL  the SDC sets no transition limit on the clock tree
   clock-report-group-FF-func: FAIL  insertion 129.0 ps, skew 32.2 ps, clock slew 45.9 ps at FF func; the SDC sets no transition limit on the clock tree

The flow stops the same way on a flow SDC without the limit (``FLW-0104 ... sets no transition
limit on the clock tree``), and reads 69.6 ps from the new one.

The tree change
===============

- ``scripts/block_sdc.tcl`` returns the smallest ``-clock_path`` transition limit of an SDC, and
  ``clock_slew_target`` in ``flow/lib/clock_balance.tcl`` divides the flow SDC's by
  1 + ``CLOCK_SLEW_MARGIN`` / 100 (15, in ``flow/lib/block.mk``), 69.6 ps, and stops the stage if
  the SDC sets none. The margin covers the routed slew at SS against the tree stage's placement
  estimate on the eighth run: up to 1.12 times at the top's pins over 80 ps (``cts.odb`` against the
  final layout), and 64.4 against 68.6 ps (1.07) in the partition.
- ``repair_clock_slew`` (``flow/lib/clock_balance.tcl``) reads every net of a tree on the estimate
  and repairs each one over the target whose driver's own input is within it: a net whose driver
  stands over 20 um from its loads' centroid gets a ``BUFx12f`` there that drives them all, a net
  with one load gets one half way, and any other net is split in two with a buffer at each half's
  centroid, or half way to a half of one load. It runs for up to four rounds.
- The top runs it through the gates below both taps, after the long-leaf split and before the
  balance. The partition runs it above its gates only, and its gate branch balance takes the
  target from the SDC in place of ``GATE_SLEW_LIMIT`` (65 ps, removed from
  ``flow/pcf_group/config.mk``), and now holds the gate buffers' inputs to it as well as the
  registers.
- The top's routed trim keeps a gate buffer above split leaves wherever the gate's own net reads
  over the target before the trim, since taking it out puts the split buffers on that net.

What was run
============

The tree stage alone (``flow/lib/run_cts.tcl`` up to its repair, then the clock pin slews on the
placement estimate at SS), at 2 threads on copies of the eighth run's ``placed.odb`` of each level
and of the partition views in this build folder:

.. list-table::
   :header-rows: 1

   * - 
     - eighth run, ``cts.odb``
     - this change, tree stage
   * - top: pins below the taps over 69.6 ps / over 80 ps
     - 106 / 74
     - 1 / 0
   * - top: worst pin below the taps
     - 129.1 ps, ``gclkbuf_0/A``
     - 70.0 ps, ``macro_clkbuf_1_0/A``
   * - top: buffers added by the slew repair
     - 
     - 42 ``BUFx12f`` on 22 nets, two rounds
   * - top: worst register clock pin
     - 48.3 ps
     - 48.0 ps
   * - top: registers at SS, before repair
     - 439.3 to 513.0 ps, mean 454.5, spread 73.8
     - 458.0 to 518.6 ps, mean 472.8, spread 60.6
   * - top: partition clock pins at SS
     - 288.8 to 290.9 ps
     - 306.3 to 308.4 ps
   * - top: delay buffers of the balance
     - 278 on groups, 709 at single registers, 1 at the partition pins
     - 347, 715 and 2
   * - top: setup at SS before repair (WNS, TNS)
     - -76.2 ps, -2,049.6 ps
     - -90.9 ps, -2,792.1 ps
   * - partition: tree nets over 69.6 ps
     - 
     - none (worst 68.8 ps, ``clknet_1_1__leaf_clk``)
   * - partition: gate branches
     - slew at most 64.4 ps against 65
     - slew at most 67.4 ps against 69.6; the pair mix moved at a few gates (ICGx2 with BUFx4f 5 to 3, ICGx1 with BUFx3 8 to 7, one more each of ICGx5 with BUFx3, ICGx2 with BUFx2 and ICGx2 with BUFx3)
   * - partition: registers at SS
     - 185.9 to 215.0 ps
     - 185.9 to 215.0 ps

The trunk of the top is hand-built and not repaired: its branch nets read 93 to 95 ps on the
estimate and 71.1 to 72.2 ps routed at SS on the eighth run (69.0 to 69.8 ps at TT), 8 ps inside
the limit. The ``macro_clkbuf`` chain that feeds an SRAM is hung after the repair and reads 70.0
ps on the estimate.

Not run: the timing repair of the tree stage, global and detailed routing, the routed trim (its
new guard is untested), sign-off, the flat clock report on a layout built with this change, and
the mask ECO. The top's registers and partition pins come about 18 ps later at SS on the estimate, and the
partition pins then sit 6 to 8 ps over the 300 ps share of the specification (section Clock),
which the report gives without judging. On the eighth run the same pins read 288.8 to 290.9 ps on
the estimate and 265.3 to 268.2 ps routed in the flat report. Setup before repair is 14.7 ps worse.
Whether the repair and the routed trim recover that, and whether the routed slew stays within
80 ps, is left to the next full build. Until then the miss stands in ``signoff/pending`` as
``clock-tree-slew``.

Sign-off and the limit
======================

``signoff help timing`` says that ``electrical`` judges "Liberty's and the SDC's slew,
capacitance and fanout", and that ``clocks`` judges the slew at register clock pins at TT (60 ps
on ASAP7). To see whether it judges the new limit itself, ``signoff run signoff/NAME.toml --only
sdc,electrical,clocks -j 2`` ran on both levels with the new SDCs, each with its own ``--out`` in
this build folder, on copies of the eighth run's ``final.odb``, ``synth.v``, partition views and
partition sign-off report (the toml's paths are relative to the project, so the copies stand
where it looks for them; the eighth run's folder was not written)::

   SIGNOFF PARTIAL pcf_group (not signed off): 3 passed; ...
   SIGNOFF PARTIAL pcf_top (not signed off): 3 passed; ...
   electrical slew/func/SS 0 pins over; worst _29728_/A 0.291 ns (at most 0.32)
   clocks slew/func/TT 34.79 ps (at most 60), u_coh.square_rows1[96]$_DFF_P_/CLK; 0 of 3482 pins over

Sign-off reads the limit (``set_max_transition -clock_path 0.080000 [get_clocks {clk}]`` in its
effective SDC, and ``sdc`` passes), but ``electrical`` passed on the top, whose own layout has
``gclkbuf_138/A`` at 114.4 ps at SS from the same extraction: its slew report names a data pin at
the Liberty limit as the worst. The installed OpenSTA behaves alike: on the partition's layout at
SS with the limit lowered to 40 ps in a copy of its SDC, ``report_check_types -max_slew
-violators`` listed nothing, with 58.0 ps at ``clkbuf_leaf_6_clk/A``. Sign-off was not seen to
judge the clock path limit, so the project's clock report is its check. The other sign-off checks
were not run.

The routed gate resize
======================

The eleventh closure run (``closure-run-11.rst``, commit 6c17ba4) built both trees to the
69.6 ps target, and the flat clock report at SS read 81.7 ps at one pin of the top,
``gclkbuf_72/A``, on the net of the ``ICGx5`` gate ``u_coh.gen_gate[4].u_gate.u_icg`` (loads 64 um
west and 28 um east), where the tree stage's estimate was 67.7 ps. Two changes were tried on
copies of that run's build, each relaying the top from the stage that the change touches at 10
threads, with the eleventh run's partition and its sign-off parasitics, then ``signoff run
signoff/pcf_top.toml --only parasitics`` and the flat checks (``make clock-report-top
flat-timing-top``).

.. list-table::
   :header-rows: 1

   * - 
     - eleventh run
     - trial J: ``CLOCK_SLEW_MARGIN=25`` on the command line, top from the tree stage
     - trial K: commit 1c0e573, top from the routed repair
   * - tree stage
     - 
     - 22 nets over 64.0 ps took 31 buffers, worst estimate 61.2 ps
     - as the eleventh run
   * - routed repair, second pass
     - 
     - 
     - one gate resized, ``u_coh.gen_gate[4]`` at 81.0 ps to ``ICGx6p67DC``
   * - flat clock slew at SS, worst pin
     - 81.7 ps, ``gclkbuf_72/A``
     - 71.1 ps, ``clock_leg_u_group1/A``
     - 72.2 ps, ``clock_slew_15/A``
   * - flat register-pair skew at SS
     - 97.2 ps
     - **115.9 ps** (``u_tree.sum_s[17]`` to ``u_coh.square_rows1[135]``, setup)
     - 98.4 ps (``u_regs.gen_bank[1].bank_recip[21]`` to ``u_coh.recip9[20]``, hold)
   * - flat insertion at SS, latest and earliest
     - 496.4 and 363.9 ps
     - 500.6 and 358.9 ps
     - 497.9 and 363.7 ps
   * - flow's final stage at SS: WNS (functional), hold at FF
     - -7.1 (728.3) ps, 9.5 ps
     - -3.8 (728.3) ps, 8.5 ps
     - -6.9 (728.3) ps, 8.6 ps

Trial J met the slew, but the buffers that it put on 22 nets, among them ``u_tree``'s output
gate (``clock_slew_1``), moved the latest registers of ``u_tree`` later and the registers behind
``u_coh.gen_gate[1]`` earlier, and the pair skew went over the 100 ps limit. The repair at the
tree stage changes the arrivals that the balance and the routed trim then work from; the gate
size at the routed repair changes only the resized gate's registers. Before trial K, the gate
was resized in a session on the eleventh run's final database and parasitics: the worst load of
its net went from 81.7 to 64.9 ps with ``ICGx6p67DC`` (58.2 ps with ``ICGx8DC``) and the arrival at
``gclkbuf_72/A`` from 405.6 to 402.9 ps, while the slew at the gate's clock pin rose from 18.8 to
40.3 ps with the larger pin. ``ICGx6p67DC`` is the largest gate with a simulation model in
``tests/models``, which the scan and four-state runs read.

The change (``flow/lib/gate_slew.tcl``, sourced by ``flow/lib/run_eco.tcl``): in each pass of
the routed repair that has no clock edits before it, so that every gate net has its extracted
parasitics, every clock gate whose net reads over the SDC's limit less ``ECO_CLOCK_SLEW_MARGIN``
(5%, 76.2 ps) at any corner loaded takes the next of ``ICGx2``, ``ICGx5`` and ``ICGx6p67DC`` in
its own flavour. At the top that is the second pass, after the routed trim and one full route;
in the partition it is the only pass, where the worst gate net reads far below (the flat report
gives 58.3 ps at SS for the whole partition tree). Beside ``gen_gate[4]``, the next gate nets read
72.8, 72.3 and 69.4 ps on the eleventh run's final layout, so trial K resized one gate. Its flat
checks at the top (``make clock-report-top flat-timing-top`` with trial K's parasitics and the
eleventh run's partition): all twelve pass, clock slew 72.2 / 69.4 / 70.4 ps and skew 98.4 / 74.6 /
62.6 ps at SS / TT / FF, flat setup +10.3 ps and hold +8.6 ps at the worst corners.

The skew passes by 1.6 ps in trial K, as by 2.8 ps in the eleventh run: the top's balance and
trim work on register arrivals without the pairs that paths join, and the pair that binds moves
with any change to the tree (trial J). That weakness stays listed in the closure record.
