==========================
Plumbago-PCF design review
==========================

The architecture plan was reviewed against the requirements before any design work. Each finding came with a concrete case that breaks the plan, and the plan was fixed before the specification was written. Rows DR-1 to DR-12 are that review. Rows R2-1 to R2-3 are a second pass over the fixed plan, made in the project, and they changed the line buffer, the reset and the partition's register block. Rows M-1 to M-8 are the review of the dead-element mask, made on its specification before the RTL patch was written. Rows P-1 onwards are findings on release 1.0 and on the power changes of release 1.1. Rows O-1 to O-9 are the review of release 1.2's outlines, made on the changed Floorplan, Clock and Power sections of the specification with the requirements alone.

The cover column names the testbench run (``test=NAME``), script or sign-off check that shows the fix holds. A cover marked planned does not exist yet or has not run on a routed layout. Every testbench run named below passes in ``signoff run --only design,bench`` at both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - DR-1
     - All channels in phase at 45 degrees give rounded phasors longer than the unit, so the root operand goes negative and the brightest point gets w = 0 (N = 0 had no result).
     - high
     - R16 is clamped at 65536, which floors V at zero before the second root. N = 0 gives W15 = 0.
     - ``test=coherence`` with all channels at 0.5 and 45 degrees, N = 0, 1 and 128 and N below the contributing count. With 12-bit phasors the 45 degree phasor is shorter than the unit, so the floor is reached by the 0.5 degree point and by N = 1 and N = 100
   * - DR-2
     - A write to G during line k reaches its last four points, which pass the gain stage after line k + 1 has started.
     - medium
     - N, RECIP, GAIN and LINE_LEN are banked at a line's first ``fp_start``, and the bank bit travels with every point.
     - ``test=midline_writes``
   * - DR-3
     - With one-point lines and a long stall of ``out_ready``, lines 0 and 2 both write entry 0 of one half, and a fill write meets a drain read.
     - high
     - An entry is written only once its previous record has been read out (per-address rule of R2-1). A write goes ahead of a drain read, which waits one cycle.
     - ``test=backpressure``, ``test=short_lines``
   * - DR-4
     - One-point lines run at about 25 cycles a point, and lines under 6 or 7 points miss the rate across line starts.
     - medium
     - LINE_LEN is clamped to 8 to 256 when written.
     - ``test=workload`` at 8 and 256 points a line, ``test=short_lines``
   * - DR-5
     - Half the channels at 0 degrees and half at 90 degrees give 0.5 from the planned 1 − R² instead of the circular variance 0.293.
     - low
     - V = 1 − R with R = sqrt(C² + S²) / N, at the cost of a second square root. The latency was planned again at 43 cycles.
     - ``model/error_budget.py`` against its floating-point reference, ``test=coherence`` with that case
   * - DR-6
     - Synchronous resets act one or two edges after ``rst_n`` falls, so a stream, record or register transfer still completes while ``rst_n`` is low.
     - medium
     - Each of these outputs is gated with the earliest reset behind it. R2-2 changed which reset that is.
     - ``test=reset_traffic``, reset in every cycle of a beat, a record and an access
   * - DR-7
     - Registers behind a clock gate that is shut in reset keep their start state, so N reads 255 after reset from an all-ones start.
     - high
     - The gate wrapper opens the clock while its reset is asserted, and the minimum reset length counts the gate.
     - ``test=reset_min`` on the netlists from all-ones and random starts, and the four-state simulation after reset
   * - DR-8
     - A reset of this block alone after beat 4 merges beats 5 to 7 with the next focal point, and every later record mixes two points.
     - medium
     - The first beat after reset is beat 0 and the first record opens line 0. The neighbours restart with the block, as the integration notes say.
     - ``test=reset_traffic``, streams restarted at a focal-point boundary and an access in the first cycle after reset
   * - DR-9
     - A west flop and a flop in ``u_group3`` share about 110 ps of trunk, and the 5% derates on the rest leave 14 ps of the planned 55 ps for real skew.
     - medium
     - OCV is a separate 40 ps term, and the other 60 ps are split as 30 ps inside a partition, 10 ps between partition pins and 20 ps for the top.
     - ``scripts/clock_report.tcl`` on the flat timing, pairwise with reconvergence pessimism removed, every corner (planned)
   * - DR-10
     - The 520 north ports lie over the partitions, where the top has only M7, so the buffers that sign-off needs cannot be placed.
     - high
     - A band of about 3 um along the north edge holds the port buffers.
     - sign-off electrical check of the top, ``scripts/check_floorplan.py`` (planned)
   * - DR-11
     - The top grid fed from bumps 50 um apart drops about 1.6% against a 1.2% share, while a partition uses about 0.2% of its 0.8%.
     - medium
     - 0.5% inside a partition and 1.5% in the top, with the bump model stated in the specification.
     - sign-off ``ir`` at both levels
   * - DR-12
     - A 14-iteration CORDIC beyond the phasor's resolution costs about 8,000 cells a partition and 3 cycles, and pushes it to about 37,000 cells.
     - medium
     - 10 iterations, one a stage with the last two folded into one, confirmed by the error budget. The outlines are derived from the first synthesis.
     - ``model/error_budget.py``, cell counts of the first synthesis
   * - R2-1
     - With halves busy until drained, 8-point lines and a two-entry queue, a scan converter taking one record every 8 cycles gets about 9.1 cycles a point.
     - medium
     - Each entry is freed when its record is read, ``fp_start`` waits only for its own entry, writes go ahead of drain reads, and a draining line keeps its length until its ``out_last``.
     - ``test=backpressure`` with a phase of one acceptance every 8 cycles, ``test=short_lines``
   * - R2-2
     - The synchronizer asserted its output at once, so ``out_valid`` and ``cfg_ack`` fell asynchronously and broke the neighbours' setup and hold.
     - high
     - A plain two-flop synchronizer, which asserts and releases on clock edges. Every reset and port gate comes from its clocked output, and the minimum reset length counts the added edges.
     - ``test=reset_min``, ``test=reset_traffic``, sign-off ``crossings`` check
   * - R2-3
     - No partition register loaded ``cfg_wdata``, so the pins that the late mask needs had no load and no timing arcs.
     - medium
     - SCRATCH loads every ``cfg_wdata`` bit, so every configuration pin has setup and hold arcs in the partition's timing view and in all four contexts. The partition's input budgets cover every configuration pin.
     - sign-off timing of the top, flat timing (planned), ``test=registers`` for the read-back
   * - R3-1
     - Found by the error budget: with integer CORDIC x and y, a sample of 4 LSB had 10.7 degrees of rms phase error and pulled the weight of a coherent point down by up to 0.15.
     - medium
     - The CORDIC input is shifted up until its larger magnitude reaches bit 14, which leaves the angle unchanged. The rms phase error is now 0.09 to 0.12 degrees at any amplitude.
     - ``model/error_budget.py`` (amplitude table), ``model/test_model.py`` against the reference down to 8 LSB, ``test=workload`` (about 10% of its samples are below 64 LSB)
   * - R3-2
     - Found at placement: the north inputs arrive 500 ps into the cycle, and ``in_valid`` fanned out to 384 hold muxes before the data registers (slack -8.0 ps before the clock tree).
     - medium
     - ``in_valid`` and ``in_data`` are registered at the north pins, and ``in_ready`` is computed from registered state only. The idle port latency grew from 60 to 61 cycles.
     - placed timing of ``pcf_group`` (slack of that path +264 ps), ``test=stream_rates`` for the ``in_ready`` rule
   * - R3-3
     - Found at placement: the single-cycle sine-table lookup drove a 60-load phase net through 14 levels (slack -0.4 ps before the clock tree).
     - medium
     - The lookup takes two cycles, and the lane combiner is one carry-save add, so ``ps_valid`` stays at R+16.
     - placed timing of ``pcf_group`` (lookup arrival 712 ps, was 882.6 ps), every testbench run
   * - M-1
     - The host stops the streams after point 100 of a 256-point line with N = 128, masks 8 channels and writes N = 120. Points 100 to 255 of that line use the new mask with the banked N = 128, so a coherent point gets w = 0.75 instead of 1.0 at G = 256 for 156 points.
     - high
     - MASK and N apply together only from a line boundary. The interface gives the sequence (stop after the line's last focal point, wait for its ``out_last`` record, write, resume after the last ack) and the bound of LINE_LEN − 1 mixed points otherwise.
     - ``test=mask_line_start``, ``test=mask_midline`` on the patched design (planned)
   * - M-2
     - N was defined as 128 less the masked channels. With an aperture of 64 channels and one of them masked, that gives N = 127 and w = 0.29 for a coherent point, where N = 63 gives 1.0.
     - high
     - N is the number of channels that carry signal on the line, less the masked channels among them. A masked channel outside the aperture is not subtracted again.
     - ``test=mask_aperture``, ``test=mask_count`` (planned)
   * - M-3
     - The lane copy could be loaded by the read sequencer's start or by a decode of the macro inputs. With the raw start, an ignored ``fp_start`` loads the copy and the decode does not, so an RTL patch and an ECO that chose differently fail the flop-matched equivalence check.
     - medium
     - One enable: ``ce_in`` high, ``we_in`` low and ``addr_in[1:0]`` zero on the lane's own macro, which equals the qualified start. The RTL patch and the ECO both use it.
     - equivalence of the patched RTL against the ECO netlist in the ECO partition's sign-off, ``test=mask_phase`` (planned)
   * - M-4
     - The tap points of the five new clock gates were not given. A lane gate hung on the leaf net of the read-data flops puts the copies one gate delay behind their neighbours, while a gate on the net above the read-data gate does not, so two ECOs differ and the first can fail the pairwise skew check.
     - medium
     - Each lane gate takes its clock from the net that drives the lane's read-data gate, and MASK's gate from the net that drives SCRATCH's gate. The new flops count in the partition's insertion and skew figures and stay within the frozen insertion range.
     - ``scripts/clock_report.tcl`` on the ECO partition and on the flat timing (planned)
   * - M-5
     - A read strobe for MASK at a partition edge with ``rst_n`` low had no stated outcome, since the read formula ignored the reset.
     - low
     - ``cfg_rdata`` is 0 in the cycle after every edge at which ``rst_n`` is low, whatever the strobe. The frozen RTL already behaves so.
     - the ``cfg_rdata`` check in ``test=reset_traffic``, ``test=reset_min`` and ``test=mask_reset_read``, equivalence check (planned)
   * - M-6
     - The reset case presented a MASK read and a MASK write in the first cycle after reset and expected both to have t0 = B3, but the second access waits for the first.
     - low
     - Two runs, one with the read and one with the write at B3. In the second, the first focal point after the reset already uses the new value.
     - ``test=mask_reset_read``, ``test=mask_reset_write`` (planned)
   * - M-7
     - Stale text: the budgets still placed one mask register at the north end (130 um, about 300 ps), the specification's Configuration section left MASK out and kept the spare addresses for it, and the existing runs were to pass unchanged while the register model had to change.
     - low
     - The budget paragraph gives MASK at the south edge with the lane copies, Configuration lists MASK, and the existing runs pass with the register-model change only.
     - every existing testbench run on the patched design (planned)
   * - M-8
     - The new chain lengths, the order of the new flops in the chains, the free room beside SCRATCH, and the budget check and flat timing of the assembled design with the ECO partition were not given.
     - low
     - The chains grow to 213 and 214 flops in a fixed order, 102 um² are free within 5 um of SCRATCH against about 20 um² needed, and the verification of the mask lists the budget check and the flat timing.
     - scan shift simulation of the ECO partition, ``make budget-check-top`` and flat timing with the ECO partition's views (planned)
   * - P-1
     - ``pcf_group`` elaborated with ``LANES`` = 2 or 3, which the plan accepts, though only the four-lane partition is built. Its combiner and read sequencer assume four lanes, so such a build gives a wrong partition without a message.
     - low
     - Any ``LANES`` other than 4 is refused at elaboration with an error.
     - elaboration of ``pcf_group`` with ``LANES`` = 2 and 3 in Yosys (read_slang), Icarus and Verilator, run by hand: each reports the error
   * - P-2
     - The CORDIC's stages carry direction bits in place of the 14-bit angle, and the last stage forms the angle from them (a power change of release 1.1). A base constant, rounding term, iteration 9 term or bit index that is off by one gives a wrong phase, and the new sum lengthens the last stage. No failing case was found: the base 11852, the half turn 8192, the rounding 8 and the iteration 9 term 10 were recomputed modulo 2^14, and the fields of stages 0 to 7 neither overlap nor leave gaps.
     - none
     - No fix. The angle sum is within 8 ps of the y-sign path of the same stage in synthesis at SS, and the routed run reads the ``out_phase`` endpoints.
     - enumeration of all 2,048 combinations of half turn, direction bits and iteration 9 sign; the old and new CORDIC side by side in simulation (10 million valid outputs, and 12.6 million with resets in mid-traffic, 0 mismatches) and a bounded proof of 22 cycles (abc bmc3) of the angle and direction logic with free inputs, the two copies sharing their x and y logic; ``signoff run --only design,bench,coverage,mutants`` at both levels and on the ECO partition; the routed partition's setup report
   * - O-1
     - The top's 1.5% IR share rests on release 1.0's trial (1.47% on VDD, 0.21 mV of margin) with 19 M6 pins a rail. The shorter partition has two fewer pins a rail, so each pin carries 5.6 to 11.8% more at the same partition power, and the local drop at a pin (about 5.5 mV) grows by 0.3 to 0.65 mV.
     - medium
     - The outline is named among the changes that call for a new drop analysis. Release 1.1's partitions draw less than release 1.0's, and its top read 1.167% on VDD, so the margin is larger than the trial's, but it is measured again on the release 1.2 layout.
     - ``ir`` in the top's sign-off run of release 1.2 (planned)
   * - O-2
     - The 54% start counts the cells before the scan flops and tie cells go in, 2,763 um². With them (2,997 um²) the start is 56.3%, and the same rule would give a core of 10,752 um².
     - medium
     - No change. The starting utilisation is that of the synthesised netlist, as at the freeze of release 1.0 (3,807 um² then, read before the swap as well), and the specification now says so where it said the scan flops were in. The placed utilisation, 57.2% with scan flops, ties and taps, is held by the floorplan check at 70%.
     - ``make floorplan-check-group``
   * - O-3
     - The text left the strip at 28.08 − 16.72 − 2 = 9.36 um, which gives the SRAMs no keep-out on their east side, where column j + 1's rows would abut macro j.
     - medium
     - The section now gives the east keep-out (rows start under the first VSS strap at least 1 um away, 1.0 to 3.7 um) and the strips as built, 9.3 um beside the first macro and 5.8 to 7.5 um beside the others.
     - ``make floorplan-check-group`` (rows and cells kept out, 1 um east), ``placement`` and ``drc`` in sign-off
   * - O-4
     - The OCV term is 2 × 0.05 × 410 = 41 ps, so 41 + 30 + 10 + 20 = 101 ps against the 100 ps allowed.
     - low
     - OCV takes 41 ps and the top's own spread and balance 19 ps.
     - flat skew in ``make clock-report-*`` at every corner
   * - O-5
     - The trees were said to be built to the limit less 15%, 69.6 ps, where 80 × 0.85 = 68.0 ps.
     - low
     - The target is the limit divided by 1.15 (69.6 ps), as the flow computes it, and the specification now says so, with the routed growth over the estimate (up to 1.12 times) that the margin covers.
     - ``make clock-report-*`` on the routed layout (planned)
   * - O-6
     - One step of the core height on the 2.16 um grid moves the start by about 1.3 points (54.04% at 91.80 um, 52.80% at 93.96 um), not two.
     - low
     - Corrected.
     - none needed, text
   * - O-7
     - The strip's rounding was said to put the partitions' M5 pins on the top's tracks, but M5 runs north to south, so the partitions' height above the die edge cannot move them across tracks.
     - low
     - The strip ends on a multiple of 2.16 um so that the partitions' rows and M4 tracks line up with the top's.
     - ``flow/pcf_top/check.py`` (row position), ``routing`` in the top's sign-off
   * - O-8
     - The planned height added a 3 um channel between the row and the strip, while the built height (147.69 um) has none, and 22 rows are 5.94 um, not 6 um.
     - low
     - The section says that the built dies do without the channel, since the partitions' south halo rows keep the strip's cells off their edge, and gives 5.94 um.
     - none needed, text
   * - O-9
     - Four SRAMs at 2.5 mW on the 10,311 um² core are 0.97 W/mm², not about 0.9.
     - low
     - Corrected, with 0.82 W/mm² for the earlier core.
     - none needed, text
