# Plumbago-PCF

Plumbago-PCF is the phase coherence factor (PCF) combiner of a 128-channel ultrasound receive beamformer. Four hardened channel-group partitions (`pcf_group`, four 256x64 SRAMs each) buffer the aligned IQ samples, find each sample's phase with a pipelined CORDIC and send one partial-sum record per focal point to the top level (`pcf_top`). The top adds the four records, forms the circular variance against a programmed channel count, turns it into a clamped weight, weights the coherent sum and buffers one line of records in two SRAMs for the scan converter. It is built in the ASAP7 PDK at 1.06 GHz (943 ps) and delivers one weighted focal point every 8 cycles.

![pcf_group after routing](runs/pcf_group_routed.png)

One `pcf_group` partition after detailed routing (group-route-6, the third closure run, commit 9d6c4f5; the same layout as group-route-5): the four sample SRAMs stand at the north ends of their lane columns with their pin edges facing the lane logic, and the partial sums leave along the south edge. The top level of the same run (top-route-6) is pictured in `runs/pcf_top_routed.png`: the four partitions in a row along the north edge, and the strip of top logic below them with the two line-buffer SRAMs at its east end.

## Status

The design is not signed off as a whole. The third closure run, `make signoff NUM_THREADS=10` from a fresh clone at commit 9d6c4f5 with an empty build folder (`runs/closure-run-3.rst`, 4 h 42 min), built both levels and the mask ECO to GDS, ran all four sign-off configurations, the project's checks on both assemblies and the hand-off:

- `SIGNOFF PASS pcf_group: 27 passed` (group-signoff-10). Its database is the frozen base of the mask ECO; it is byte for byte the second closure run's.
- `SIGNOFF PASS pcf_group_eco: 28 passed` (eco-signoff-3, the mask ECO on that partition).
- `SIGNOFF FAIL pcf_top: 27 passed; failed: slack` (top-signoff-6): setup -0.66 ps at SS and hold -2.84 ps at FF, on one and two endpoints.
- `SIGNOFF FAIL pcf_top_eco: 25 passed; failed: drc, lvs, slack` (top-eco-signoff-1): slack as for the top. drc and lvs failed because the configuration named the frozen top's GDS; this is fixed since (commit a464a1d), and lvs passed on the new GDS in a separate run, while drc has not been run on it.
- Project checks: 38 passed and 7 failed with the frozen partition, 32 passed and 7 failed with the ECO partition. The failures: the top's verdict; flat setup -0.7 ps at SS and hold -2.8 ps at FF; one flat-only slew pin (0.3225 ns at a `cfg_rdata` load); and the `ps_valid` output budget at SS (-56.1 ps, -57.3 ps with the ECO partition).

Release 1.0 is not made. Figures below come from the runs named beside them, and `runs/runs.rst` gives the commit of each run.

Changes in this round:
- `make signoff` now also runs the mask ECO, signs off all four configurations, runs the checks on both assemblies (`make checks-eco`) and writes the hand-off.
- The top's routed repair sizes for slew with 20% margin: sign-off's electrical check, which failed on 8 pins in the second closure run, passed in the third (`runs/top-budget.rst`, trial 6).
- After the run, these changes were committed but have not been through a full build:
  - The top's routed repair repairs setup to 5 ps and hold to 10 ps, since routing every net again after the repair moved setup from 0 to -0.7 ps and hold from +5 to -2.8 ps.
  - The top's flow times partition outputs at their budget for setup as well as hold (`scripts/budget_view.py`, `flow/lib/setup.tcl`).
  - The top's clock gates are ICGx5 in place of the duty-cycle ICGx6p67DC, which needs 77 ps of enable setup at SS.
  - A trial of the routed repair with the budget views and ICGx5 gates gave +2.1 ps on the `ps_valid` budget at SS (top trial 7, `runs/top-budget.rst`).
  - `make gds-top-eco` streams the top with the ECO partition's GDS for its sign-off and the hand-off.
  - A build of the top alone at commit 575028d on the third closure run's partition views (top trial 8) was started and had not finished at the landing.

Closed:
- Specification, interface, integration notes (the mask, the partition views' clock latency, power per partition, bump model and reset order), port budgets and design review (`doc/`), with the mask's review findings M-1 to M-8.
- Bit-exact model with floating-point reference and error budget; testbench cases generated from it, the mask included.
- Full-size RTL of both levels, frozen. `signoff run --only lock,design,bench,coverage,mutants` passes at both levels, for the frozen and the patched design.
- `pcf_group` signed off from a clean `make signoff` (group-signoff-10): setup +16.6 ps, hold +10.2 ps, IR drop 0.225% and 0.238%, no judged DRC marker, mutants 100%.
- The mask ECO on that partition, signed off within the same run (eco-signoff-3): 650 cells added and 60 removed, no frozen cell moved or resized, the new flops on the scan chains (213 and 214 flops) and the clock tree, setup +6.7 ps, equivalence and frozen checks passing (`runs/eco-layout.rst`).
- The top's slew limit and clock: sign-off's electrical check passes, and the flat clock report passes at every corner (insertion 482.2 ps, skew 87.0 ps at SS).
- One block flow for both levels (`flow/lib/block.mk`), with a routed-repair stage on extracted parasitics and a DRC repair stage for sign-off's markers between routing and fill.
- `make handoff` writes GDS, LEF, Liberty for each corner, netlists, SPEF for each corner and the SDC of each mode for the frozen partition, the ECO partition and the top, and the assembled top GDS with the ECO partition. The third closure run wrote 42 files.

Open:
- `pcf_top` and `pcf_top_eco` are not signed off: setup -0.66 ps at SS (`u_tree.sum_c[18]` to `u_coh.square_rows1[20]`) and hold -2.84 ps at FF (a scan join into `u_regs.gen_bank[1]`), in sign-off and in flat timing. The margins committed since have not been through a full build.
- The `ps_valid` output budget at SS, -56.1 ps at `u_group0`. `ps_valid` enables the top's near-sum clock gates, which are clocked about 100 ps before the partition's mean register clock, and the flow timed the partition's real output rather than its budget. The fix is committed, with a trial at +2.1 ps (`runs/top-budget.rst`), not yet in a full build.
- In the top's build with those changes (top trial 8, unfinished at the landing), the ICGx5 gates come later than the duty-cycle gates. The partition clock pins then came 16 ps later at global route (319.6 to 320.9 ps, against the 300 ps share).
- Flat timing at SS reads one top load of a partition's `cfg_rdata` at 0.3225 ns against 0.32 ns. The partition's BUFx2 output drives about 35 fF of top wire. The partition's timing view, which the flow and sign-off use, reads it under the limit. A trial showed four such pins.
- `pcf_top_eco`'s drc has not been run on the GDS streamed with the ECO partition.
- Release 1.0: `make signoff` has not given `SIGNOFF PASS` at all four configurations from one clean run.
- The ECO moves the partition's latest register (a frozen one) 0.4 ps later at SS, from the load of the new branches on the shared tree, where the specification asks it to move neither end of the insertion range.
- The partition clock pins came at 303.1 to 305.2 ps at the global-route estimate, against the 300 ps share; the routed figure is not measured.
- The partition's register arrival spread read 36.2 ps at global route, against its 30 ps share; the sign-off port skew is 18.3 ps.
- The DRC repair stage reads a committed marker list that belongs to one layout; a layout that changes needs the list written again from its own sign-off run.
- Sign-off's drc runs its deck on 36 of the partition's 143 windows (its default seed); the other windows were not checked.
- Two mutants survive in the top configurations (7 in both, 0 in the patched top). No run that starts from reset can reach them: `LINE_LEN` is at least 8, and `read_word` is read only with `read_done`, which resets to 0. They are listed, not killed.
- The gate monitor's runs do not count at a release, where only the design's own testbench is counted: there the frozen top is at 93.3% and 90%, the patched top at 90% and 90%, and mutant 102 of the patched partition survives.
- Sign-off builds the bench with Verilator without assertions, so the RTL's latency assertion runs only in the project's own latency check (`make latency`, 43 cycles over 2,541 points).
- The simulation-only assertion guard is repeated in five top RTL files.
- `LANES` is a parameter of `pcf_group` with 4 as the built value, but only 4 is implemented: a build with 2 lanes is not supported and nothing in the RTL refuses it.
- Planned cell counts were low: `pcf_group` synthesises to 30,078 cells (plan 26,000) and the top's own logic to 19,369 (plan 15,000).

## Targets and measured results

All figures come from the third closure run (`make signoff` at commit 9d6c4f5), on sign-off's extraction, unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| timing, routed `pcf_group` | WNS >= 0, hold >= 0, every corner and mode | setup +16.6 ps at SS, hold +10.2 ps at FF; ECO partition +6.7 ps and +10.2 ps | group-signoff-10, eco-signoff-3 |
| timing, routed `pcf_top` | WNS >= 0, hold >= 0 | setup -0.66 ps at SS, hold -2.84 ps at FF (missed) | top-signoff-6 |
| flat timing of both levels | WNS >= 0, hold >= 0, every corner and mode | setup -0.7 ps at SS (missed), +115.1 ps at TT, +153.2 ps at FF; hold +10.4 / +2.9 / -2.8 ps at SS / TT / FF (missed at FF); one slew pin at SS (missed); the same with the ECO partition | `make checks`, `make checks-eco` |
| throughput | at most 8 cycles per point | 8.00 | bench `test=workload`, `test=backpressure`, `test=short_lines` |
| latency, last SRAM read to line-buffer write | at most 48 cycles, fixed | 43 over 2,541 points (idle port latency 61) | `make latency` |
| clock insertion | at most 600 ps | flat 482.2 ps at SS; `pcf_group` alone 215.1 ps | `make clock-report-*` |
| skew across the hierarchy | at most 100 ps | flat 87.0 ps at SS; `pcf_group` alone 48.8 ps | `make clock-report-*` |
| clock-tree slew | sign-off's limit at every pin | flat 143.0 ps at SS in the project's report; sign-off clock checks pass | `make clock-report-*`, top-signoff-6 |
| SLVT share | at most 28% per level | `pcf_group` 13.1% (ECO partition 12.9%), `pcf_top` 5.9% | `make vt-share-*` |
| static IR drop | 2% per rail: 0.5% partition, 1.5% top | `pcf_group` 0.225% VDD, 0.238% VSS (ECO partition 0.239%); `pcf_top` 1.39% VDD, 1.32% VSS (1.40% with the ECO partition) | group-signoff-10, eco-signoff-3, top-signoff-6 |
| port budgets in four contexts | every port, every corner and mode | TT and FF pass (worst margin +15.8 ps); SS misses `ps_valid` output max by 56.1 ps (57.3 ps with the ECO partition) | `make budget-check-top-*` |
| DRC | no judged marker | none at any level; the top with the ECO partition was judged on the wrong GDS | group-signoff-10, eco-signoff-3, top-signoff-6 |
| die area | 12,633 um² partition, 88,000 um² top | 12,632 um²; 87,998 um² (562.90 x 156.33 um) | group-signoff-10, top-signoff-6 |
| partition starting utilisation | 54% | 54.5% | `make floorplan-check-group` |
| top outline | about 3.6:1 | 3.60:1 | top floorplan |
| channels between partitions | at most 12 um | 10.8 um | `flow/pcf_top/check.py` |
| scan chains | at most 400 flops | 80 chains of 209 to 218 flops (213 to 218 with the ECO partition), shifted through the routed netlists without error | `make scan-sim-top` |
| four-state and random start | first record exact after reset | pass: 0 unknown controls; 8 seeds, 256 records, 0 failing | `make x-sim-*`, `make random-init-sim` |
| coverage | 90% lines and branches | top 99.9% / 99.8%, partition 99.8% / 99.7% | top-signoff-6, group-signoff-10 |
| mutants | 85% of 30, 70% of 20 control | partition 100% and 100%, ECO partition 100% and 100%; top 96.7% and 100%, patched top 93.3% and 100% (with the gate monitor runs) | group-signoff-10, eco-signoff-3, top-signoff-6, top-eco-signoff-1 |
| cells | plan 26,000 and 15,000 | 30,078 and 19,369 after synthesis | synthesis reports |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python model, floating-point reference, error budget, case generator |
| `tests/cases/` | testbench cases written by `model/gen_cases.py` |
| `tests/models/` | simulation models of the SRAM macro and the clock-gate cell |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow variants |
| `flow/` | Tcl flow library (`flow/lib`) and per-block settings and scripts |
| `scripts/` | scan swap and stitch, floorplan check, CI driver and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the open-items list (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, port budgets, design review |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The flow needs the tools of this machine image: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`, used in place, never copied). Sign-off is the machine's `signoff` command, which the project needs and does not contain. Only a `SIGNOFF PASS` from it counts as signed off.

## Building and testing

- Test command (CI): `make ci`. It runs the lock check, the model's tests and cases, the design, bench, coverage and mutant checks at both levels for the frozen design and for the mask's patched copy (`make eco-src`), the partition flow through placement with its floorplan and scan check and early sign-off, and the top's early sign-off on its synthesised netlist against the partition's placed views. Its last line is `ci: N passed, M failed`. From a clean clone at commit f56642d it gave `ci: 10 passed, 0 failed` in 18.4 minutes beside a 10-thread top build (18 minutes at commit 20ac111 beside a 10-thread route).
- Both levels run one block flow, `flow/lib/block.mk` (`make <stage>-group`, `make <stage>-top`), with stages synth, floorplan, place, cts, grt, route, eco (repair on extracted parasitics), drc (the nets at the markers of the block's last sign-off run, listed in `flow/<block>/drc_markers.txt`, routed again), final and gds. `make gds-group` routes the partition and writes its GDS and routed views into `build/pcf_group/views/final` (the placed views of `make views-group` go to `views/placed`). `make gds-top-routed` builds the top on the routed views, `make views-top-routed` writes the top's own views, and `make signoff-group` and `make signoff-top` sign each level off. `make handoff` gathers the hand-off views of the frozen partition, the ECO partition and the top into `build/handoff` and fails on any missing file.
- Runs are made at 10 threads (`NUM_THREADS=10`). The routed-repair stage gave different results at 8 and 10 threads on the same database.
- `make checks` runs the project's own checks (scan shift, four-state runs, the random-start run of the routed netlists, Vt share, utilisation, latency, clock report, flat timing and the partition port budgets in every context) and lists each result in `build/checks/summary.txt`.
- `make checks-eco` runs the same checks on the ECO partition and the top assembled with it. It leaves out the floorplan checks, since the ECO partition has no placed database, and the top's own utilisation and Vt share, which are unchanged.
- `make signoff` rebuilds both levels from a clean checkout to GDS and runs the mask ECO on the routed partition. It signs off the frozen partition, then builds the ECO partition and signs it off, beside the top's build. Then it signs off the top and the top with the ECO partition side by side. The project's checks run on both assemblies (`build/checks/summary.txt` with the frozen partition, `build/checks-eco/summary.txt` with the ECO partition), and `make handoff` follows. It fails unless every line of both summaries passes, each holding its sign-off verdicts, and the hand-off is written. It takes hours and runs outside CI.
- `make eco-layout` runs the mask ECO stage on the frozen partition in `build/pcf_group` (at `ECO_THREADS`, 4 by default), `make signoff-eco` signs the ECO partition off, and `make signoff-top-eco` signs off the top with the ECO partition's views. `make -f eco/layout.mk eco-group FROZEN_DIR=<folder>` runs the stage on another frozen build.
- The project's checks run `CHECK_JOBS` at a time (4 by default).
- `make eco-src` writes the mask's patched RTL and testbench to `build/eco/src`, and `signoff/pcf_group_eco.toml` and `signoff/pcf_top_eco.toml` judge that copy.
- `build/` is a local folder, never committed. Every stage is redone when the content of its inputs changes.
