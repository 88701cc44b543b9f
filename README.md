# Plumbago-PCF

Plumbago-PCF is the phase coherence factor (PCF) combiner of a 128-channel ultrasound receive beamformer. Four hardened channel-group partitions (`pcf_group`, four 256x64 SRAMs each) buffer the aligned IQ samples, find each sample's phase with a pipelined CORDIC and send one partial-sum record per focal point to the top level (`pcf_top`). The top adds the four records, forms the circular variance against a programmed channel count, turns it into a clamped weight, weights the coherent sum and buffers one line of records in two SRAMs for the scan converter. It is built in the ASAP7 PDK at 1.06 GHz (943 ps) and delivers one weighted focal point every 8 cycles.

![pcf_group after routing](runs/pcf_group_routed.png)

One `pcf_group` partition after detailed routing (group-route-5, the second closure run, started at commit 1220ad2): the four sample SRAMs stand at the north ends of their lane columns with their pin edges facing the lane logic, and the partial sums leave along the south edge. The top level of the first closure run (top-route-4, after its routed repair) is pictured in `runs/pcf_top_routed.png`: the four partitions in a row along the north edge, and the strip of top logic below them with the two line-buffer SRAMs at its east end.

## Status

The design is not signed off as a whole yet. The partition and the mask ECO partition are: in the second closure run, `pcf_group` gave `SIGNOFF PASS pcf_group: 27 passed` (group-signoff-9), and the mask ECO on that run's routed partition gave `SIGNOFF PASS pcf_group_eco: 29 passed` (eco-signoff-2), with equivalence to the patched RTL and the frozen table passing. The top of the same run passed its routed repair with the clock trim, and its sign-off run was under way and had failed electrical on 8 pins of slew when the session landed, so the top, the flat checks and the assembly with the ECO partition are not signed off. Figures below come from the runs named beside them, and `runs/runs.rst` gives the commit of each run.

The second closure run is `make signoff NUM_THREADS=10` from a fresh clone with an empty build folder, started at commit 1220ad2 (`runs/closure-run-2.rst`). During the partition's DRC repair stage, before any sign-off began, the clone was moved to commit 06f2edb, whose only changes for `make signoff` are three rows taken out of `signoff/pending`. The partition's database from that run is the frozen base of the mask ECO.

Changes in this round:
- The partition's one DRC marker (V1.S.2) lay between a cut inside a clock gate's `CLK` pin and a router cut on that pin's M1 finger. The DRC repair stage now routes the marked nets again under a V1 obstruction beside the marker, away from the pin's own cut, and removes the obstruction afterwards. The marker is gone in a trial and in group-signoff-9.
- The top's routed-repair stage trims the clock tree on the extracted layout before repair: delay chains above the latest registers lose buffers, down to the median and never below 10 ps of setup slack, and clock gates whose registers are all early gain buffers. A trial of the first version on the first closure run's top gave 96.6 ps of flat skew against 101.6 ps (`runs/top-clock.rst`).
- The mask ECO stage holds every net with a frozen driver during repair, buffers the new loads of those drivers, and times the new nets with their placement estimate. No frozen cell is moved or resized.
- Mutant survivors got better tests: the gate monitor checks that every gate is open in reset, the top configurations run the gate monitor, and `reset_min` writes N across resets.
- The project's checks run four at a time (`CHECK_JOBS`).

Closed:
- Specification, interface, integration notes (the mask, the partition views' clock latency, power per partition, bump model and reset order), port budgets and design review (`doc/`), with the mask's review findings M-1 to M-8.
- Bit-exact model with floating-point reference and error budget; testbench cases generated from it, the mask included.
- Full-size RTL of both levels, frozen. `signoff run --only lock,design,bench,coverage,mutants` passes at both levels, for the frozen and the patched design.
- `pcf_group` signed off from a clean build (group-signoff-9): setup +16.6 ps, hold +10.2 ps, IR drop 0.225% and 0.238%, no judged DRC marker, mutants 100%.
- The mask ECO on that partition, signed off (eco-signoff-2): 650 cells added and 60 removed, no frozen cell moved or resized, the new flops on the scan chains (213 and 214 flops) and the clock tree, setup +6.7 ps, equivalence and frozen checks passing (`runs/eco-layout.rst`).
- One block flow for both levels (`flow/lib/block.mk`), with a routed-repair stage on extracted parasitics and a DRC repair stage for sign-off's markers between routing and fill. `make eco-layout`, `make signoff-eco` and `make signoff-top-eco` run the ECO and its sign-off after the frozen build.
- Each level's timing views are written one corner a session.

Open:
- `pcf_top` from the second closure run: its sign-off run (top-signoff-5) had passed 22 checks, slack among them, and failed electrical on 8 pins over the 0.32 ns slew limit at SS (worst 0.344 ns) when the session landed, because the routed repair sizes for slew before it routes every net again and nothing repairs after that route. Its other sign-off checks, flat timing and skew, the partition budgets in four contexts, and the scan shift, four-state and random-start runs on its netlists were not reached, and the run stops with the session. After its routed repair and clock trim, the top read setup +1.1 ps at SS and hold +3.4 ps at FF in the flow's own extraction, and the project's clock report on that database gave 86.9 ps of flat skew at SS (OpenROAD's extraction at the top, `runs/closure-run-2.rst`). The first closure run's top (top-signoff-4) passed 26 sign-off checks; its flat skew was 101.6 ps at SS against 100 ps.
- The assembly of the top with the ECO partition (`signoff/pcf_top_eco.toml`), flat timing and budgets with it, the hand-off (`make handoff`) and release 1.0.
- The ECO moves the partition's latest register (a frozen one) 0.4 ps later at SS, from the load of the new branches on the shared tree, where the specification asks it to move neither end of the insertion range.
- `make signoff` does not run the ECO; the ECO of eco-layout-6 was run by its own target on the second closure run's partition.
- The partition clock pins came at 303.1 to 305.2 ps at the second closure run's global-route estimate, against the 300 ps share; the routed figure is not measured yet.
- The partition's register arrival spread read 36.2 ps at global route, against its 30 ps share; the sign-off port skew is 18.3 ps.
- The DRC repair stage reads a committed marker list that belongs to one layout; a layout that changes needs the list written again from its own sign-off run.
- Sign-off's drc runs its deck on 36 of the partition's 143 windows (its default seed); the other windows were not checked.
- Two mutants survive in the top configurations (7 in both, 0 in the patched top). No run that starts from reset can reach them: `LINE_LEN` is at least 8, and `read_word` is read only with `read_done`, which resets to 0. They are listed, not killed.
- The gate monitor's runs do not count at a release, where only the design's own testbench is counted: there the frozen top is at 93.3% and 90%, the patched top at 90% and 90%, and mutant 102 of the patched partition survives.
- Sign-off builds the bench with Verilator without assertions, so the RTL's latency assertion runs only in the project's own latency check (`make latency`, 43 cycles over 2,520 points).
- The simulation-only assertion guard is repeated in five top RTL files.
- `LANES` is a parameter of `pcf_group` with 4 as the built value, but only 4 is implemented: a build with 2 lanes is not supported and nothing in the RTL refuses it.
- Planned cell counts were low: `pcf_group` synthesises to 30,078 cells (plan 26,000) and the top's own logic to 19,375 (plan 15,000).

## Targets and measured results

The partition's and the ECO partition's figures come from the second closure run (group-signoff-9, started at commit 1220ad2) and from the ECO run on it (eco-signoff-2, commit 3c86d0f). The top's figures come from the first closure run (top-signoff-4, commit 47bfaae), and the flat figures, the budgets and the scan runs of the assembled design from the top of the run named in each row, since the second closure run's top had not been signed off when this was written.

| target | limit | measured | run |
|---|---|---|---|
| timing, routed `pcf_group` (sign-off extraction) | WNS >= 0, hold >= 0, every corner and mode | setup +16.6 ps at SS, hold +10.2 ps; ECO partition +6.7 ps and +10.2 ps | group-signoff-9, eco-signoff-2 |
| timing, routed `pcf_top` | WNS >= 0, hold >= 0 | setup +4.9 ps, hold +2.3 ps, every corner and mode | top-signoff-4 (commit 47bfaae) |
| flat timing of both levels | WNS >= 0, hold >= 0, every corner and mode | setup +3.9 ps at SS; hold +8.6 / +3.2 / -1.0 ps at SS / TT / FF (missed); 5 pins over the slew limit | `make checks-top` on top-signoff-2 |
| throughput | at most 8 cycles per point | 8.00 | bench `test=workload`, `test=backpressure`, `test=short_lines` |
| latency, last SRAM read to line-buffer write | at most 48 cycles, fixed | 43 over 2,520 points (idle port latency 61) | `make latency` |
| clock insertion | at most 600 ps | flat 480.3 ps at SS; `pcf_group` alone 215.1 ps at SS | `make clock-report-*` on the first closure run |
| skew across the hierarchy | at most 100 ps | flat 101.6 ps at SS (missed); `pcf_group` alone 49.3 ps; 86.9 ps on the second closure run's routed repair, with OpenROAD's extraction at the top | as above; `runs/closure-run-2.rst` |
| SLVT share | at most 28% per level | `pcf_group` 13.1%, `pcf_top` 5.8% | `make vt-share-*` on the first closure run |
| static IR drop | 2% per rail: 0.5% partition, 1.5% top | `pcf_group` 0.225% VDD, 0.238% VSS (ECO partition 0.226%, 0.239%); `pcf_top` 1.39% VDD, 1.32% VSS | group-signoff-9, eco-signoff-2, top-signoff-4 |
| port budgets in four contexts | every port | missed: `ps_valid` output maximum and `ps_data` output minimums | `make budget-check-top-*` on top-signoff-2 |
| DRC, partition | no judged marker | none, on 36 of 143 windows; none on the ECO partition | group-signoff-9, eco-signoff-2 |
| die area | 12,633 um² partition, 88,000 um² top | 12,632 um²; 562.90 x 156.33 um (87,998 um²) | group-signoff-9, top floorplan |
| partition starting utilisation | 54% | 54.5% | `make floorplan-check-group` |
| top outline | about 3.6:1 | 3.60:1 | top floorplan |
| channels between partitions | at most 12 um | 10.8 um | `flow/pcf_top/check.py` |
| scan chains | at most 400 flops | 80 chains of 209 to 218 flops, shifted through the routed netlists without error; ECO partition chains of 213 and 214 flops | `make scan-sim-top` on the first closure run, eco-layout-6 |
| coverage | 90% lines and branches | top 99.9% / 99.8%, partition 99.8% / 99.7% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 control | partition 100% and 100%, ECO partition 100% and 100%; top 96.7% and 100%, patched top 93.3% and 100% (with the gate monitor runs) | group-signoff-9, eco-signoff-2, `signoff --only mutants` on the top configurations |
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
