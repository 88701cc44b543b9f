# Plumbago-PCF

Plumbago-PCF is the phase coherence factor (PCF) combiner of a 128-channel ultrasound receive beamformer. Four hardened channel-group partitions (`pcf_group`, four 256x64 SRAMs each) buffer the aligned IQ samples, find each sample's phase with a pipelined CORDIC and send one partial-sum record per focal point to the top level (`pcf_top`). The top adds the four records, forms the circular variance against a programmed channel count, turns it into a clamped weight, weights the coherent sum and buffers one line of records in two SRAMs for the scan converter. It is built in the ASAP7 PDK at 1.06 GHz (943 ps) and delivers one weighted focal point every 8 cycles.

![pcf_group after routing](runs/pcf_group_routed.png)

One `pcf_group` partition after detailed routing (group-route-4, the closure run at commit 47bfaae): the four sample SRAMs stand at the north ends of their lane columns with their pin edges facing the lane logic, and the partial sums leave along the south edge. The top level of the closure run (top-route-4, after its routed repair) is pictured in `runs/pcf_top_routed.png`: the four partitions in a row along the north edge, and the strip of top logic below them with the two line-buffer SRAMs at its east end.

## Status

The design is not signed off yet. Figures below come from the runs named beside them, and `runs/runs.rst` gives the commit of each run. The RTL is frozen (see the specification, section RTL freeze). The late change of the requirements, the dead-element mask, is specified, reviewed and written as RTL and testbench patches that pass on RTL. Its layout ECO runs on the routed partition of group-route-3, the development base, and passes 28 sign-off checks with equivalence and the frozen table; it fails only the base's own IR drop and has no record row yet (`runs/eco-layout.rst`).

The closure run (`make signoff` from a clean checkout and an empty build folder) started at commit 3a23a36. Its partition met the IR drop that the previous round missed (0.225% and 0.238% against 0.5%, group-signoff-7) and failed sign-off on one DRC marker (V1.S.2, the corner spacing of two V1 cuts) and on a pending row that no longer had a miss under it. Its top stopped in the tree stage, where the tree builder's dummy loads left floating clock buffers that the leaf split could not follow. Both were fixed (a DRC repair stage for the sign-off's markers, a top tree without dummy loads, commit 47bfaae), and the run was resumed in the same build folder at that commit: the partition's stages through routing were reused, since their inputs had not changed, and everything from the routed repair on was run again. The partition's sign-off run 8 then passed every check but drc, whose V1.S.2 marker came back at the same place after its two nets were routed again; moving the gate at the marker by a site, in a trial of the repair stage, moved the marker to the gate's other end, so the cause is that gate's pin access and is open. The top of the run (top-route-4) routed with no router markers, and after its routed repair (49 cells, every net routed again, no markers) its sign-off run (top-signoff-4) passes every check but two: slack, whose 36 timing items all pass (setup +4.9 ps, hold +2.3 ps), failed only on a pending row that no longer had a miss under it, and levels fails on the partition's DRC marker; `runs/closure-run.rst` records what had ended.

Closed:
- Specification, interface, integration notes (the mask, the partition views' clock latency, power per partition, bump model and reset order), port budgets and design review (`doc/`), with the mask's review findings M-1 to M-8.
- Bit-exact model with floating-point reference and error budget; testbench cases generated from it, the mask included.
- Full-size RTL of both levels, frozen. `signoff run --only lock,design,bench,coverage,mutants` passes at both levels, for the frozen and the patched design.
- One block flow for both levels (`flow/lib/block.mk`), with a routed-repair stage on extracted parasitics and a DRC repair stage for sign-off's markers between routing and fill.
- Partition IR drop: the rows east of each SRAM now start under a VSS strap, and the grid script fails when a rail runs more than 2 um past its last via (`runs/group-ir.rst`).
- Top clock: the top's clock gates drive one buffer level each and are sized by load, as the partition's are; the balance no longer delays the partition pins (`runs/top-clock.rst`).
- Top hold against the partition budgets: the top's hold repair reads, for min delays only, a copy of each partition view whose outputs change at the budget (`scripts/budget_view.py`), and the pin buffers are left to repair.
- The mask ECO stage (`eco/layout.mk`, `flow/lib/run_mask_eco.tcl`): the patched RTL's cones copied into the routed partition, 604 cells added and 60 removed with no frozen cell moved, the new flops on the scan chains (213 and 214 flops) and the clock tree, routed, filled, with GDS and views; sign-off's equivalence and frozen checks pass on group-route-3's partition.
- CI (`make ci`): 10 passed, 0 failed from a clean clone at commit 3a23a36, in 29 minutes at low priority beside a 10-thread build (18 minutes on an idle machine at commit 20ac111).

Open:
- SIGNOFF PASS at both levels from one `make signoff`: the run in progress was resumed once, so it is not one run from an empty folder.
- `pcf_group` DRC: one V1.S.2 marker at (94.88, 23.93), on a north-edge pin of an `ICGx6p67DC` gate beside the row above (group-signoff-8); neither routing its nets again nor moving the gate by a site removed it (`runs/group-signoff.rst`).
- The partition clock pins come at 296.8 to 299.0 ps at the closure run's tree stage and at 303.0 to 304.8 ps at its global-route estimate, against the 300 ps share; the routed figure is not measured yet.
- The mask ECO on the closure run's partition: the stage stopped at its legality check, because slew repair upsized a frozen flop in place into its neighbour (`runs/eco-layout.rst`, eco-layout-4); then its `--record` run, the assembly with the ECO partition (`signoff/pcf_top_eco.toml`), flat timing and the port budgets with it, the hand-off (`make handoff`, which fails while the ECO partition's files are missing) and release 1.0. `make signoff` does not run the ECO yet.
- The ECO's latest register moved by 2 ps (205.8 to 207.8 ps at SS), where the specification asks it to move neither end of the insertion range, and one mutant on a new lane gate's reset term survives in the patched partition.
- Flat skew across the hierarchy is 101.6 ps at SS against 100 ps on the closure run (insertion 480.3 ps): the top's own register spread widened to 55 ps at the tree stage, against its 20 ps share, when its clock gates were buffered.
- The closure run's flat timing, its clock reports at TT and FF and the partition budgets in the four contexts had not run when this was written.
- The partition's register arrival spread read 36.2 ps at global route in the closure run, against its 30 ps share (28.4 ps in group-route-3).
- The tree walk in `flow/lib/clock_balance.tcl` now passes over a clock buffer with a floating output; that change comes after the closure run, whose partition and top were built without it.
- The DRC repair stage reads a committed marker list that belongs to one layout; a layout that changes needs the list written again from its own sign-off run.
- Sign-off builds the bench with Verilator without assertions, so the RTL's latency assertion runs only in the project's own latency check (`make latency`, 43 cycles over 2,520 points).
- The simulation-only assertion guard is repeated in five top RTL files.
- `LANES` is a parameter of `pcf_group` with 4 as the built value, but only 4 is implemented: a build with 2 lanes is not supported and nothing in the RTL refuses it.
- Planned cell counts were low: `pcf_group` synthesises to 30,078 cells (plan 26,000) and the top's own logic to 19,375 (plan 15,000).

## Targets and measured results

The partition's and the top's sign-off figures come from the closure run (group-signoff-8 and top-signoff-4, commit 47bfaae). The flat figures, the budgets and the scan runs of the assembled design are those of the previous round's top (top-route-3, commits 20ac111 and ee89256) unless marked, since the closure run's own checks had not ended when this was written.

| target | limit | measured | run |
|---|---|---|---|
| timing, routed `pcf_group` (sign-off extraction) | WNS >= 0, hold >= 0, every corner and mode | setup +16.6 ps at SS, hold +10.2 ps | group-signoff-8 (commit 47bfaae) |
| timing, routed `pcf_top` | WNS >= 0, hold >= 0 | setup +4.9 ps, hold +2.3 ps, every corner and mode | top-signoff-4 (commit 47bfaae) |
| flat timing of both levels | WNS >= 0, hold >= 0, every corner and mode | setup +3.9 ps at SS; hold +8.6 / +3.2 / -1.0 ps at SS / TT / FF (missed); 5 pins over the slew limit | `make checks-top` on top-signoff-2 |
| throughput | at most 8 cycles per point | 8.00 | bench `test=workload`, `test=backpressure`, `test=short_lines` |
| latency, last SRAM read to line-buffer write | at most 48 cycles, fixed | 43 over 2,520 points (idle port latency 61) | `make latency` |
| clock insertion | at most 600 ps | flat 480.3 ps at SS; `pcf_group` alone 215.1 ps at SS | `make clock-report-*` on the closure run |
| skew across the hierarchy | at most 100 ps | flat 101.6 ps at SS (missed); `pcf_group` alone 49.3 ps | as above |
| SLVT share | at most 28% per level | `pcf_group` 13.1%, `pcf_top` 5.8% | `make vt-share-*` on the closure run |
| static IR drop | 2% per rail: 0.5% partition, 1.5% top | `pcf_group` 0.225% VDD, 0.238% VSS; `pcf_top` 1.39% VDD, 1.32% VSS | group-signoff-8, top-signoff-4 |
| port budgets in four contexts | every port | missed: `ps_valid` output maximum and `ps_data` output minimums | `make budget-check-top-*` on top-signoff-2 |
| DRC, partition | no judged marker | 1 marker of V1.S.2 (missed) | group-signoff-8 |
| die area | 12,633 um² partition, 88,000 um² top | 12,632 um²; 562.90 x 156.33 um (87,998 um²) | group-signoff-8, top floorplan |
| partition starting utilisation | 54% | 54.5% | `make floorplan-check-group` |
| top outline | about 3.6:1 | 3.60:1 | top floorplan |
| channels between partitions | at most 12 um | 10.8 um | `flow/pcf_top/check.py` |
| scan chains | at most 400 flops | 80 chains of 209 to 218 flops, shifted through the routed netlists without error | `make scan-sim-top` on the closure run |
| coverage | 90% lines and branches | top 99.9% / 99.8%, partition 99.8% / 99.7% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 control | partition 90% of all and 80% of control by its own bench alone, pass; top pass | group-signoff-8, top-signoff-2 |
| cells | plan 26,000 and 15,000 | 30,078 and 19,375 after synthesis | synthesis reports |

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

- Test command (CI): `make ci`. It runs the lock check, the model's tests and cases, the design, bench, coverage and mutant checks at both levels for the frozen design and for the mask's patched copy (`make eco-src`), the partition flow through placement with its floorplan and scan check and early sign-off, and the top's early sign-off on its synthesised netlist against the partition's placed views. Its last line is `ci: N passed, M failed`. From clean clones it gave `ci: 10 passed, 0 failed` in 18 minutes at commit 20ac111 beside a 10-thread route, and in 29 minutes at commit 3a23a36 at low priority beside a 10-thread build.
- Both levels run one block flow, `flow/lib/block.mk` (`make <stage>-group`, `make <stage>-top`), with stages synth, floorplan, place, cts, grt, route, eco (repair on extracted parasitics), drc (the nets at the markers of the block's last sign-off run, listed in `flow/<block>/drc_markers.txt`, routed again), final and gds. `make gds-group` routes the partition and writes its GDS and routed views into `build/pcf_group/views/final` (the placed views of `make views-group` go to `views/placed`). `make gds-top-routed` builds the top on the routed views, `make views-top-routed` writes the top's own views, and `make signoff-group` and `make signoff-top` sign each level off. `make handoff` gathers the hand-off views of the frozen partition, the ECO partition and the top into `build/handoff` and fails on any missing file.
- Runs are made at 10 threads (`NUM_THREADS=10`). The routed-repair stage gave different results at 8 and 10 threads on the same database.
- `make checks` runs the project's own checks (scan shift, four-state runs, the random-start run of the routed netlists, Vt share, utilisation, latency, clock report, flat timing and the partition port budgets in every context) and lists each result in `build/checks/summary.txt`.
- `make signoff` rebuilds both levels from a clean checkout to GDS, runs sign-off on each (the partition's beside the top's build) and then the checks. It fails unless both levels give `SIGNOFF PASS` and every check passes. It takes hours and runs outside CI.
- `make eco-src` writes the mask's patched RTL and testbench to `build/eco/src`, and `signoff/pcf_group_eco.toml` and `signoff/pcf_top_eco.toml` judge that copy.
- `build/` is a local folder, never committed. Every stage is redone when the content of its inputs changes.
