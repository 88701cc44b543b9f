=======================
Partition port budgets
=======================

The four ``pcf_group`` instances share one abstract, so one set of port budgets must hold for ``u_group0`` to ``u_group3`` wherever they sit in the row. The sample pins on the north edge are fed from top ports through the buffers in the 3 um north band. Every south pin, except the test pins, connects to a top register placed beside that partition's south pins: the scheduler's start register, the adder tree's capture register, the forwarded configuration registers and the partition reset register. The test pins come from the test ports on the top's south edge.

A budget is the delay outside the partition. Like the top's own budgets, it counts from the mean clock arrival at the level's own registers (``at_mean_arrival`` in the SDC), so an input delay of 500 ps means that the signal reaches the pin 500 ps after the partition's mean register clock. The same figures apply in ``func`` and ``shift``. The shift clock only adds setup slack, and hold does not depend on the period.


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - pins
     - edge
     - input max
     - input min
     - output max
     - output min
   * - ``in_valid``, ``in_data``
     - north
     - 500 ps
     - −40 ps
     -
     -
   * - ``in_ready``
     - north
     -
     -
     - 500 ps
     - 0 ps
   * - ``fp_start``, ``rst_n``
     - south
     - 200 ps
     - −25 ps
     -
     -
   * - ``cfg_sel``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - south
     - 200 ps
     - −25 ps
     -
     -
   * - ``fp_avail``, ``ps_valid``, ``ps_data``
     - south
     -
     -
     - 200 ps
     - 0 ps
   * - ``cfg_rdata``
     - south
     -
     -
     - 500 ps
     - 0 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - south
     - 570 ps
     - −40 ps
     -
     -
   * - ``scan_out``
     - south
     -
     -
     - 570 ps
     - 0 ps

Hold is padded on the side that captures. The partition pads its own input paths, so every input minimum is negative. The top pads whatever captures a partition output, so every output minimum is 0 ps, which only promises that the output does not change before the partition's own clock edge. The top's view of the partition shows the outputs' clock-to-output arcs, and both the north band and the south strip have room for the buffers.

Every input, the clock included, is driven by a ``BUFx4_ASAP7_75t_L``, and every output carries 4 fF. The 4 fF is a budget on the top as well. In the third closure run a partition ``BUFx2`` drove about 35 fF of top wire to the read mux of ``cfg_rdata``, and flat timing read 0.3225 ns of slew at the far end against the 0.32 ns limit, where the top's flow, reading the partition's timing view, saw no miss. The top's placement therefore puts a ``BUFx4`` at the pin of every partition output whose top net spans more than 20 um (``flow/pcf_top/ports.tcl``), before its slew repair. The budgets stand in ``constraints/pcf_group.*.sdc`` and as ``[[timing.port]]`` entries in ``signoff/pcf_group.toml``, which hold the SDC to them.

The partition keeps 943 − 28 − budget of each cycle for its own side of a port path:

- 415 ps from a north pin to a register, or from a register to ``in_ready``,
- 715 ps on the south pins, and 415 ps from a register to ``cfg_rdata``,
- 345 ps on the test pins, which only the flow SDC times at 943 ps.


Terms
=====

Two terms appear in every budget, because the partition is closed alone while the assembled design is timed flat.

- Hierarchy offset, 30 ps. The clock plan keeps the four partition clock pins within 10 ps of each other and balances the top's own registers against the partitions' timing views within 20 ps. The mean register clock of a partition can therefore sit up to 30 ps before or after the top's.
- Flat OCV, 38 ps at SS and 22 ps at FF. A port delay counts from a reference register, and OpenSTA gives no reconvergence credit between that register and the capturing one, so the 5% derates act on the whole latency of both. Alone, a partition has about 220 ps of latency on each side, and flat about 600 ps, so the flat run adds 2 × 0.05 × (600 − 220) = 38 ps at SS. FF latencies are about 0.58 of SS (the ratio of the ``BUFx4`` delays in the two Liberty corners), which gives 22 ps.

Setup budgets take both terms at SS, and hold budgets take both at FF with the opposite sign. The top's own paths are estimated from the kit's Liberty tables, so they are estimates until the top is placed.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - top path
     - SS, max
     - FF, min
   * - port driver, band buffer and up to 20 um of wire to a north pin
     - 50 ps
     - 15 ps
   * - top register clock-to-output and up to 50 um of wire to a south pin
     - 110 ps
     - 30 ps
   * - up to 50 um of wire, one buffer and the setup of a top register
     - 87 ps
     -
   * - south test port to any partition's south pins
     - 200 ps
     - 15 ps


Derivation
==========

North edge
----------

``in_valid`` and ``in_data`` arrive at the top port 377 ps after the top's mean clock. The band buffer and its wire add 50 ps, so the input maximum is 377 + 50 + 30 + 38 = 495 ps, rounded up to 500 ps. For hold the outside delay is 0 ps and the band path at least 15 ps, so the minimum is 0 + 15 − 30 − 22 = −37 ps, rounded down to −40 ps.

``in_ready`` is the mirror case. It must leave the top port 377 ps before the next edge, so the output maximum is again 500 ps.

``in_ready`` is also gated combinationally by ``rst_n``, which enters on the south edge. That path crosses the partition from south to north, about 96 um, and its budget is what the two ports leave: 943 − 28 − 200 − 500 = 215 ps from the ``rst_n`` pin to the ``in_ready`` pin. Routed on M4 or above with one or two buffers, it takes about 100 ps at SS.

South edge
----------

The top registers beside the south pins launch ``fp_start``, ``rst_n`` and the configuration pins in 110 ps at most, so the input maximum is 110 + 30 + 38 = 178 ps, rounded up to 200 ps. The 22 ps left over is margin for the top's routing. The fastest launch is 30 ps at FF, which gives 30 − 30 − 22 = −22 ps, rounded down to −25 ps.

``fp_avail``, ``ps_valid`` and ``ps_data`` are registered in the partition and captured by top registers beside the pins. The top needs 87 ps of wire, buffer and setup, so the output maximum is 87 + 30 + 38 = 155 ps, rounded up to 200 ps to match the inputs.

``cfg_rdata`` is also registered in the partition, but the top captures it only at the register port in the west (``u_regs.west_data``), up to about 400 um from ``u_group3``; the port-budget check of run top-signoff-1 read up to 409 ps of top path there at SS (``u_group3/cfg_rdata[23]``). The output maximum is therefore 500 ps, in the flow SDC as in the mode SDCs, and the partition keeps 415 ps from its register to the pin, where it needs about 100 ps.

Test pins
---------

The top budgets its test ports at 300 ps, and a test signal can travel up to about 500 um along the strip to the farthest partition, which takes about 200 ps with repeaters. The maximum is 300 + 200 + 30 + 38 = 568 ps, rounded up to 570 ps. The nearest partition may be reached through a single buffer, so the input minimum is −40 ps as on the north edge. In sign-off, ``scan_en`` and ``test_mode`` are held by case analysis, and their budgets only matter to the flow SDC, which leaves them free.


Configuration pins and the mask register
========================================

Every configuration input (``cfg_sel``, ``cfg_we``, the eight ``cfg_addr`` bits and the 32 ``cfg_wdata`` bits) carries its own setup and hold budget, whether or not logic reads it. Today the SCRATCH register loads every ``cfg_wdata`` bit, and the address decode reads every ``cfg_addr`` bit.

The dead-element mask adds a 32-bit register MASK behind ``cfg_wdata`` at offset 0x06, with the pins and the top unchanged. MASK sits at the south edge beside SCRATCH, so its input paths have one decode of ``cfg_addr``, ``cfg_sel`` and ``cfg_we`` and the same short wire as SCRATCH, well within the 715 ps that the budget leaves. The 8-bit copy in each lane, beside its macro at the north end, loads from MASK over up to about 140 um of wire, about 150 ps at SS. That path lies inside the partition and touches no pin. The partition kept this room by holding every configuration pin to the full budget, and by keeping at most one level of decode between a configuration pin and any register. MASK's inputs see the same −25 ps minimum as SCRATCH, so the ECO pads them in the same way. The read-back adds one term to the ``cfg_rdata`` select ahead of its register, and the register-to-pin path is unchanged.


ECO partition
=============

The mask ECO leaves the budgets unchanged. It adds no port, clock or timing exception and keeps the pins, the outline and the constraints, so the ECO partition must meet every budget of the table above, in all four contexts and in both modes, as the frozen partition does.

What the ECO adds behind the pins is described in the previous section. On the configuration pins it adds the decode and clock gate of MASK beside those of SCRATCH and 32 MASK flops loaded from ``cfg_wdata``, and on the read side one term of the ``cfg_rdata`` select. Behind MASK it adds the lane copies and the clearing gates at the read-data registers, which touch no pin. The table lists these paths with the nearest path of the frozen partition. Both columns were measured with OpenSTA in mode ``func`` on a sign-off netlist and its extraction, of group-signoff-9 for the frozen partition and of eco-signoff-2 for the ECO partition, except the last row. Each figure is the worst slack over the pins named, setup at SS and hold at FF.

.. list-table:: Paths added by the ECO
   :header-rows: 1
   :widths: 30 20 26 24

   * - path
     - budget or room
     - frozen partition
     - ECO partition
   * - ``cfg_sel``, ``cfg_we``, ``cfg_addr`` to the enable of ``u_regs.u_mask_gate``, setup at SS
     - 715 ps left by the 200 ps input maximum
     - +246.3 ps to the enable of ``u_regs.u_scratch_gate``
     - +231.5 ps
   * - ``cfg_wdata`` to MASK, setup at SS
     - 715 ps left by the 200 ps input maximum
     - +423.6 ps to SCRATCH
     - +393.4 ps
   * - ``cfg_wdata`` to MASK, hold at FF
     - −25 ps input minimum
     - +20.7 ps to SCRATCH
     - +30.0 ps
   * - MASK to the ``cfg_rdata`` register, setup at SS
     - one cycle inside the partition
     - +256.1 ps from ``cfg_addr``
     - +584.7 ps, and +232.9 ps from ``cfg_addr``
   * - ``cfg_rdata`` register to pin, setup at SS
     - 500 ps output maximum
     - +253.0 ps
     - +255.4 ps
   * - MASK to the lane copies, setup at SS
     - one cycle inside the partition
     - new path
     - +599.1 ps
   * - keep signal through the clearing gate to the read-data register
     - one cycle inside the partition
     - ``rd_out`` to the read-data register +617.1 ps at SS, hold +172.1 ps at FF
     - +394.1 ps at SS from ``u_readseq.read_word``, hold +60.0 ps at FF from a lane copy, and ``rd_out`` through the gate +592.3 ps at SS, hold +182.7 ps at FF
   * - every partition port in the four contexts, worst margin at SS
     - the budget table
     - −54.3 ps, ``u_group0/ps_valid`` output maximum (``make budget-check-top`` on top-signoff-2)
     - not run yet

The ECO figures come from eco-signoff-2, the sign-off run of eco-layout-6, which is the ECO on the partition signed off in group-signoff-9. That run gives SIGNOFF PASS. Every added path passes. The tightest are the hold of MASK's data inputs at FF, with +30.0 ps, and the setup of the MASK gate's enable at SS, with +231.5 ps. Inside the partition the keep select from ``u_readseq.read_word`` to the read-data registers of lane 3 is the tightest at SS, and the clearing gate costs the worst ``rd_out`` path 24.8 ps.

The ECO also slows some frozen paths behind the configuration pins. MASK loads from the same gated ``cfg_wdata`` nets as SCRATCH for most bits, so the hold buffers that the ECO added on them leave ``cfg_wdata`` to SCRATCH with +364.1 ps at SS, 59.5 ps less than before. The longer read select costs the paths from ``cfg_addr`` to the ``cfg_rdata`` register 23.2 ps. The partition's worst setup path after the ECO runs from ``rst_n`` to the ``cfg_rdata`` register, with +6.7 ps at SS against +158.2 ps in the frozen partition. The ECO rebuilt the read enable of that register, and its new gate takes the inverted reset from far along the partition's reset tree, where the frozen gate took ``rst_n`` a few buffers from the pin.

The last row needs the assembled design with the ECO partition, which is not built yet. It will come from ``make budget-check-top`` on that design, with the ECO partition's netlist and extraction (``GROUP_OUT`` set to the folder of its sign-off run).

Clock shares
============

The specification splits the clock between the levels (section Clock): at most 300 ps from the ``clk`` pin to a partition clock pin and 220 ps inside a partition, and of the 100 ps of skew, 30 ps inside a partition, 10 ps between partition pins, 20 ps for the top's own registers and 40 ps for OCV. The project's clock report (``scripts/clock_report.tcl``) gives insertion with the late derate and pairwise skew with the early and late derates on the unshared parts of the two paths, so its skew figure inside a partition holds the partition's share of OCV as well.

.. list-table:: Partition clock, routed (group-route-3, sign-off extraction, ``make clock-report-group``)
   :header-rows: 1

   * - figure at SS
     - group-route-2
     - group-route-3
     - share
   * - insertion, latest register, derated
     - 243.2 ps
     - 205.8 ps
     - 220 ps
   * - spread of late arrivals over the registers
     - 41 ps (flow estimate)
     - 25.5 ps
     - 30 ps
   * - pairwise skew with OCV on the unshared paths
     - 59.0 ps
     - 43.2 ps
     - 30 ps + OCV

The tree builder gave every clock gate two buffer levels behind the weak ``ICGx1`` of the gate wrapper and padded the other branches with delay buffers to match. The flow now puts one level of buffers behind each gate, each serving at most 24 registers, sizes the gate by the buffers it drives, and builds the tree only above the gates. The registers' spread without OCV is then within the 30 ps share. The pairwise figure adds about 2 × 0.05 × 150 ps of derate on paths that part after the tree's first levels, which the 40 ps of OCV in the split covers. The mask ECO adds 64 flops on the existing tree, for which the insertion keeps 14 ps and the spread 4.5 ps of room.

The top's trunk reached the partition pins at 334 ps at SS (top-signoff-1), because its ``BUFx24`` repeaters stood 67 to 76 um apart, a second buffer sat behind the last leg buffer under each pin, and each fork drove both long wires from one buffer. The trunk now has ``BUFx16f`` about every 100 um, one buffer for each wire that leaves a fork, and runs on M6 and M7. The partition pins then come at 296 to 301 ps in the tree stage's estimate, but the top's own registers still lag a partition's registers (pin plus view latency), so the balance delays the partition pins to 344 ps. A trial that buffers the top's clock gates as the partition does brought the top's registers forward by 45 ps and the pins back to 297 to 299 ps, with no delay at the pins. Neither is routed yet. The top's gates are now ICGx5, whose enable setup suits the near-sum gates behind ``ps_valid``. In the fourth closure run (commit 1e1e545) the partition pins came at 319.8 to 321.0 ps at the global-route estimate, but at 287.3 to 292.2 ps on the routed layout (the flow's extraction, read in ``runs/top-clock-trim.rst``), within the 300 ps share. Its flat skew at SS was 107.7 ps, over the 100 ps limit. The latest registers hung below a second buffer level that the long-leaf split puts under a clock gate's buffer, 25 to 50 ps after the rest of their gate, and the routed trim had taken a whole net's delay buffers out at once and brought its registers about 30 ps earlier than it counted. The routed repair stage of the top now reads every clock arrival before its first edit, lifts early leaf nets toward the upper quartile, takes out gate buffers that drive only split buffers, and repairs once more on the routed layout after those edits. On the fourth closure run's routed top this gave a flat skew of 89.5 ps at SS (trial clock-trim-2). The sixth closure run (commit d588768) gave 89.1 ps at SS from a clean build, with the partition clock entries at 288.4 to 292.8 ps in the flat clock report.

Checking the four contexts
==========================

Each partition is signed off alone against these budgets. The flat timing of the assembled design then shows that the top keeps its side in every context. For each of ``u_group0`` to ``u_group3``, at SS and at FF and in both modes:

- the latest arrival at each input pin, counted from that instance's mean register clock, is at most the input maximum,
- the earliest arrival at each input pin is at least the input minimum,
- the top's part of each output path, from the pin to its capturing register or port, fits within the output maximum, and that register or port meets hold.

Every configuration pin is listed in this check by name, the unloaded ones included.

The check is ``scripts/budget_check.tcl`` (``make budget-check-top``, one session a corner and mode). It counts from the mean clock arrival M of the instance's own registers, with the partition's period T and uncertainty U, and an arrival A or a required time R at the instance pin. The margins are max − (A − M) and (A − M) − min for an input, and max − (T + M − U − R) and (M + U − R) − min for an output. Each is the flat slack less the partition's own share, so a negative margin means the top uses part of the partition's budget even where the flat path passes. The wire that crosses the boundary counts against the top. The check also reports the offset of each instance's mean register clock from the mean of the top's own registers, which these budgets assume to be within 30 ps.
