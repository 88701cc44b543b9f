# Plumbago-PCF

Plumbago-PCF is the phase coherence factor (PCF) combiner of a 128-channel ultrasound receive beamformer. Four hardened channel-group partitions (`pcf_group`, four 256x64 SRAMs each) buffer the aligned IQ samples, find each sample's phase with a pipelined CORDIC and send one partial-sum record per focal point to the top level (`pcf_top`). The top adds the four records, forms the circular variance against a programmed channel count, turns it into a clamped weight, weights the coherent sum and buffers one line of records in two SRAMs for the scan converter. It is built in the ASAP7 PDK at 1.06 GHz (943 ps) and delivers one weighted focal point every 8 cycles.

![pcf_group after routing](runs/pcf_group_routed.png)

One `pcf_group` partition of release 1.1 after detailed routing (the eighth closure run, commit c39dd0a): the four sample SRAMs stand at the north ends of their lane columns with their pin edges facing the lane logic, and the partial sums leave along the south edge. The top level of the same run is pictured in `runs/pcf_top_routed.png`: the four partitions in a row along the north edge, and the strip of top logic below them with the two line-buffer SRAMs at its east end. The partition after the mask ECO of the same run is in `runs/pcf_group_eco_routed.png`. Release 1.0's pictures are those of commit f63b67c.

## Status

Main builds release 1.1, which takes the logic power down at both levels with the same function, clock, outline and limits as release 1.0. Release 1.1 is the build of commit c39dd0a; the commits after it add only its records. The eighth closure run, `make signoff NUM_THREADS=10` from a fresh clone at commit c39dd0a with an empty build folder (`runs/closure-run-8.rst`, 4 h 13 min, exit code 0), built both levels and the mask ECO to GDS, ran all four sign-off configurations, the project's checks on both assemblies and the hand-off:

- `SIGNOFF PASS pcf_group: 27 passed` (group-signoff-14): logic power 12.329 mW against the 16.1 mW goal (18.976 mW in release 1.0, 35.0% less), setup +28.6 ps at SS, hold +1.5 ps at FF. Its database is the new frozen base of the mask ECO.
- `SIGNOFF PASS pcf_group_eco: 28 passed` (eco-signoff-7, the mask ECO on that partition, 876 cells added and 53 removed): logic power 12.451 mW against 16.1 mW (19.14 mW in release 1.0).
- `SIGNOFF PASS pcf_top: 28 passed` (top-signoff-10): the top's own logic power 4.447 mW against the 6.7 mW goal (7.922 mW in release 1.0, 43.9% less), the die 152.79 mW (182.93 mW, 16.5% less), setup +11.7 ps at SS, hold +7.4 ps at FF.
- `SIGNOFF PASS pcf_top_eco: 28 passed` (top-eco-signoff-5), on the GDS streamed with the ECO partition: the die 153.29 mW.
- Project checks: 45 of 45 passed with the frozen partition and 39 of 39 with the ECO partition, flat timing, flat skew (84.9 ps at SS), port budgets and the gate-level runs of the top included.
- The hand-off: 42 files in `build/handoff`, listed with their sha256, with the partition GDS before and after the ECO.

`signoff run --release` then ran to its end on all four configurations of the same build, each with its own `--out` (`runs/closure-run-8.rst`): `SIGNOFF PASS pcf_group: 28 passed` (2,367 s at 2 jobs), `SIGNOFF PASS pcf_group_eco: 29 passed` (2,429 s at 2 jobs), `SIGNOFF PASS pcf_top: 29 passed` (3,344 s at 5 jobs) and `SIGNOFF PASS pcf_top_eco: 29 passed` (3,355 s at 5 jobs), the four side by side.

Release 1.0 stands at commit f63b67c, from which `make signoff` rebuilds it (sixth closure run, `runs/closure-run-6.rst`: the four configurations SIGNOFF PASS, checks 45 of 45 and 39 of 39; `signoff run --release` passed on the frozen and ECO partition and on `pcf_top`, and was not run to its end on `pcf_top_eco`).

### Power, release 1.0 against release 1.1

Logic power on the workload at TT, by kind, from sign-off's power tables broken down by `make power-breakdown-group` and `make power-breakdown-top` (sixth closure run against eighth; `runs/power-1.0.rst`, `runs/power-1.1.rst`, which also gives the figures by unit):

| kind | `pcf_group` 1.0 | `pcf_group` 1.1 | `pcf_top` 1.0 | `pcf_top` 1.1 |
|---|---|---|---|---|
| sequential | 6.687 | 5.495 | 1.157 | 1.164 |
| clock network | 3.193 | 1.975 | 5.473 | 2.039 |
| combinational logic | 7.304 | 3.777 | 0.533 | 0.532 |
| hold buffers | 0.626 | 0.734 | 0.260 | 0.217 |
| slew buffers | 0.943 | 0.193 | 0.044 | 0.038 |
| port and wire buffers | 0.208 | 0.152 | 0.451 | 0.452 |
| scan enable and repair buffers | 0.015 | 0.002 | 0.004 | 0.006 |
| total (mW) | 18.976 | 12.328 | 7.922 | 4.447 |

By unit (mW, 1.0 to 1.1): the partition's CORDIC (four lanes) 10.435 to 6.328, phasor 2.102 to 1.094, accumulators 2.266 to 1.258, serializer 0.977 to 0.765, write path 1.853 to 1.724; the top's delay chains 3.667 to 0.642 (896 `BUFx12f` to 1,064 `BUFx2`), its `u_regs` 1.094 to 0.566, `u_coh` 2.777 to 1.748, `u_linebuf` 0.807 to 0.414.

What release 1.1 changed:
- Flow: the partition is mapped for area with the kit's fractional-drive cells, inside its frozen outline; its gate buffers and gates are sized by load, within a clock slew limit, and balanced to a common arrival after the tree; hold repair uses the kit's LVT delay cells first; slew repair stops at `BUFx6f`; power recovery runs at global route. The top's delay chains are made of `BUFx2`, the tree builder's leaf buffers move to their registers' centroid, and the top's routed clock trim counts the moves of its own edits (`runs/top-clock-trim.rst`). Every detailed route keeps V1 off a cell's own pin cuts, in place of the DRC marker list of one old layout (`runs/drc-prevention.rst`); the DRC repair stage now finds no list and leaves the layout as routed. The mask ECO repairs setup on its own cells and buffers the new loads of weak frozen drivers at the driver.
- RTL: the CORDIC carries direction bits in place of the angle (160 flops fewer a partition, the same phase for every input, review row P-2), and `pcf_group` refuses any `LANES` but 4 (row P-1). The latency stays 43 cycles and the design bit-exact with the model.
- Documents: the power of release 1.0 by unit and kind (specification section Logic power), integration notes at release 1.1's figures, each with its run.

Closed:
- Specification, interface, integration notes, port budgets and design review (`doc/`), with the review rows of both releases.
- Bit-exact model with floating-point reference and error budget; testbench cases generated from it, the mask included. The locked testbench and workload of release 1.0 run unchanged.
- `SIGNOFF PASS` for `pcf_group`, `pcf_group_eco`, `pcf_top` and `pcf_top_eco`, the power goals included, and every project check passing, from one clean `make signoff` (eighth closure run, commit c39dd0a), and `signoff run --release` passing on all four configurations of that build.
- Flat setup and hold at SS, TT and FF in both modes, insertion, skew across the hierarchy, Vt share, IR drop and the port budgets in four contexts, on both assemblies, as in release 1.0.

Open:
- In release 1.1 the ECO moves both ends of the partition's insertion range later at SS (latest 210.6 to 213.3 ps, earliest 150.0 to 150.4 ps), where the specification asks it to move neither end. Most of it was coupling of new nets onto the frozen clock trunk, and the ECO stage now keeps its new wires off the kept clock wires: on the same base it moves them by 0.6 and 0.2 ps at SS, and the latest register at FF 0.8 ps earlier (`runs/eco-clock-range.rst`, `signoff/pending`).
- The flat clock report reads 114.4 ps of slew at SS at a clock tree pin (179.6 ps in release 1.0). The SDC sets no clock transition limit, so the report gives it without judging it; sign-off's clock checks pass (34.8 ps at TT in the top).
- The top's delay chains (1,064 `BUFx2`, 0.642 mW) stay; a register tree balanced against the partitions' clock pins without chains has not been built. The top's datapath RTL is unchanged in this release.
- Sign-off's drc runs its deck on 36 of the partition's 143 windows (its default seed); the other windows were not checked.
- Mutants survive at a release, where only the design's own testbench counts (`runs/closure-run-8.rst`): in the partition clock gate reset and test terms and valid bits stuck at 1 (90% and 80%; ECO partition 90% and 75%), in the top `u_sched.point_index[1]` in the line-length test and the same partition kinds (93.3% and 90%; patched top 90% and 90%, with the reset constant of `read_word`). Each configuration passes its bars. The testbench is locked while power is pushed, so no test was added for them; they are listed, not killed.
- Sign-off builds the bench with Verilator without assertions, so the RTL's latency assertion runs only in the project's own latency check (`make latency`, 43 cycles over 2,541 points).
- The simulation-only assertion guard is repeated in five top RTL files.
- Planned cell counts were low: `pcf_group` synthesises to 28,200 cells (plan 26,000) and the top's own logic to 19,369 (plan 15,000).

## Targets and measured results

All figures come from the eighth closure run (`make signoff` at commit c39dd0a), on sign-off's extraction, unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| logic power on the workload, TT | `pcf_group` at most 16.1 mW (the ECO partition too), `pcf_top` at most 6.7 mW | 12.329 mW, ECO partition 12.451 mW; top 4.447 mW (release 1.0: 18.976, 19.14 and 7.922 mW) | group-signoff-14, eco-signoff-7, top-signoff-10 |
| timing, routed `pcf_group` | WNS >= 0, hold >= 0, every corner and mode | setup +28.6 ps at SS, hold +1.5 ps at FF; ECO partition +23.9 ps and +5.2 ps | group-signoff-14, eco-signoff-7 |
| timing, routed `pcf_top` | WNS >= 0, hold >= 0 | setup +11.7 ps at SS, hold +7.4 ps at FF; the same with the ECO partition | top-signoff-10, top-eco-signoff-5 |
| flat timing of both levels | WNS >= 0, hold >= 0, every corner and mode | setup +11.7 ps at SS, +125.4 ps at TT, +160.8 ps at FF; hold +22.1 / +14.4 / +5.4 ps at SS / TT / FF; with the ECO partition setup +11.7 / +127.1 / +161.6 ps and hold +22.1 / +14.3 / +5.2 ps | `make checks`, `make checks-eco` |
| throughput | at most 8 cycles per point | 8.00 | bench `test=workload`, `test=backpressure`, `test=short_lines` |
| latency, last SRAM read to line-buffer write | at most 48 cycles, fixed | 43 over 2,541 points (idle port latency 61) | `make latency` |
| clock insertion | at most 600 ps | flat 484.5 ps at SS; `pcf_group` alone 210.6 ps (ECO partition 213.3 ps) | `make clock-report-*` |
| skew across the hierarchy | at most 100 ps | flat 84.9 ps at SS, 62.4 ps at TT, 52.4 ps at FF (53.1 ps with the ECO partition); sign-off's register skew in `pcf_group` 26.0 ps (ECO partition 28.2 ps) against the 30 ps share | `make clock-report-*`, group-signoff-14, eco-signoff-7 |
| clock-tree slew | sign-off's limit at every pin | sign-off clock checks pass: 46.75 ps at TT in `pcf_group` (46.85 ps ECO partition), 34.79 ps in `pcf_top`; flat 114.4 ps at SS in the project's report, not judged | group-signoff-14, eco-signoff-7, top-signoff-10 |
| SLVT share | at most 28% per level | `pcf_group` 0.3% (ECO partition 0.3%), `pcf_top` 5.8% | `make vt-share-*` |
| static IR drop | 2% per rail: 0.5% partition, 1.5% top | `pcf_group` 0.233% VDD, 0.244% VSS (ECO partition 0.234% and 0.244%); `pcf_top` 1.167% VDD, 1.108% VSS (1.171% and 1.113% with the ECO partition) | group-signoff-14, eco-signoff-7, top-signoff-10, top-eco-signoff-5 |
| port budgets in four contexts | every port, every corner and mode | pass: worst margin +13.9 ps at `u_group0/ps_valid` (output max) at SS, +11.8 ps with the ECO partition | `make budget-check-top-*` |
| DRC | no judged marker | none at any level, the top with the ECO partition on its own GDS | group-signoff-14, eco-signoff-7, top-signoff-10, top-eco-signoff-5 |
| die area | 12,633 um² partition, 88,000 um² top | 12,632 um²; 87,998 um² (562.90 x 156.33 um) | group-signoff-14, top-signoff-10 |
| partition utilisation | frozen outline of release 1.0 | 45.9% at the start, 50.8% placed (54.5% at the start in release 1.0) | `make floorplan-check-group`, `make utilization-group` |
| top outline | about 3.6:1 | 3.60:1 | top floorplan |
| channels between partitions | at most 12 um | 10.8 um | `flow/pcf_top/check.py` |
| scan chains | at most 400 flops | 80 chains of 199 to 218 flops, shifted through the routed netlists with 0 mismatches | `make scan-sim-top` |
| four-state and random start | first record exact after reset | 0 unknown controls; 8 seeds, 256 records, 0 failing; on both assemblies | `make x-sim-*`, `make random-init-sim` |
| coverage | 90% lines and branches | top 99.9% / 99.8%, partition 99.8% / 99.7%, by the design's own testbench alone | top-signoff-10, group-signoff-14 |
| mutants | 85% of 30, 70% of 20 control | partition 100% and 100%, ECO partition 100% and 100%; top 96.7% and 100%, patched top 93.3% and 100% (with the gate monitor runs); at a release (design's own testbench only), partition 90% and 80%, ECO partition 90% and 75%, top 93.3% and 90%, patched top 90% and 90% | group-signoff-14, eco-signoff-7, top-signoff-10, top-eco-signoff-5, release-1.1 |
| cells | plan 26,000 and 15,000 | 28,200 and 19,369 after synthesis | synthesis reports |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python model, floating-point reference, error budget, case generator |
| `tests/cases/` | testbench cases written by `model/gen_cases.py` |
| `tests/models/` | simulation models of the SRAM macro and the clock-gate cell |
| `tests/power/` | the dump module of the stage power report |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow variants |
| `flow/` | Tcl flow library (`flow/lib`) and per-block settings and scripts |
| `scripts/` | scan swap and stitch, floorplan check, CI driver, the project's own checks, power breakdown and stage power report |
| `signoff/` | sign-off configurations, locked limits and the open-items list (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, port budgets, design review |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The flow needs the tools of this machine image: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`, used in place, never copied). Sign-off is the machine's `signoff` command, which the project needs and does not contain. Only a `SIGNOFF PASS` from it counts as signed off.

## Building and testing

- Test command (CI): `make ci`. It runs the lock check, the model's tests and cases, the design, bench, coverage and mutant checks at both levels for the frozen design and for the mask's patched copy (`make eco-src`), the partition flow through placement with its floorplan and scan check and early sign-off, and the top's early sign-off on its synthesised netlist against the partition's placed views. Its last line is `ci: N passed, M failed`. At commit 7efcb31, `.ci/run` from a fresh clone with an empty HOME and only PATH set gave `ci: 10 passed, 0 failed` in 751 s on an idle machine, within the 20 minutes that CI is held to. At commit 7c5e172, `.ci/run` from a fresh clone with an empty HOME and only PATH set gave `ci: 10 passed, 0 failed` in 1,243 s, beside a top flow of 10 threads, a mask ECO of 4 and a sign-off run of 3 jobs, over the 20 minutes that CI is held to under that load; at commit a9ba48a the same gave 959 s beside two flow runs of 8 threads. From a clean clone at commit de94303, with an empty HOME and only PATH set, `.ci/run` gave `ci: 10 passed, 0 failed` in 1,215 s beside two sign-off runs of four jobs each, over the 20 minutes that CI is held to under that load.
- Both levels run one block flow, `flow/lib/block.mk` (`make <stage>-group`, `make <stage>-top`), with stages synth, floorplan, place, cts, grt, route, eco (repair on extracted parasitics), drc (the nets at the markers of a sign-off run on the current layout, where a block lists them in `flow/<block>/drc_markers.txt`, routed again; no block lists any now), final and gds. Every detailed route keeps V1 cuts off the cells' own pin cuts while it runs. `make gds-group` routes the partition and writes its GDS and routed views into `build/pcf_group/views/final` (the placed views of `make views-group` go to `views/placed`). `make gds-top-routed` builds the top on the routed views, `make views-top-routed` writes the top's own views, and `make signoff-group` and `make signoff-top` sign each level off. `make handoff` gathers the hand-off views of the frozen partition, the ECO partition and the top into `build/handoff` and fails on any missing file.
- Runs are made at 10 threads (`NUM_THREADS=10`). The routed-repair stage gave different results at 8 and 10 threads on the same database.
- `make checks` runs the project's own checks (scan shift, four-state runs, the random-start run of the routed netlists, Vt share, utilisation, latency, clock report, flat timing and the partition port budgets in every context) and lists each result in `build/checks/summary.txt`.
- `make checks-eco` runs the same checks on the ECO partition and the top assembled with it. It leaves out the floorplan checks, since the ECO partition has no placed database, and the top's own utilisation and Vt share, which are unchanged.
- `make signoff` rebuilds both levels from a clean checkout to GDS and runs the mask ECO on the routed partition. It signs off the frozen partition, then builds the ECO partition and signs it off, beside the top's build. Then it signs off the top and the top with the ECO partition side by side. The project's checks run on both assemblies (`build/checks/summary.txt` with the frozen partition, `build/checks-eco/summary.txt` with the ECO partition), and `make handoff` follows. It fails unless every line of both summaries passes, each holding its sign-off verdicts, and the hand-off is written. It takes hours and runs outside CI.
- `make eco-layout` runs the mask ECO stage on the frozen partition in `build/pcf_group` (at `ECO_THREADS`, 4 by default), `make signoff-eco` signs the ECO partition off, and `make signoff-top-eco` signs off the top with the ECO partition's views. `make -f eco/layout.mk eco-group FROZEN_DIR=<folder>` runs the stage on another frozen build.
- The project's checks run `CHECK_JOBS` at a time (4 by default).
- `make stage-power-group STAGE=grt` (or `placed`, `cts`, `route` with `SPEF=...`) and `make stage-power-top` report the logic power of a flow stage on the testbench's workload, and `make power-breakdown-group` and `make power-breakdown-top` break sign-off's power tables down by unit and kind into `build/checks/power`.
- `make eco-src` writes the mask's patched RTL and testbench to `build/eco/src`, and `signoff/pcf_group_eco.toml` and `signoff/pcf_top_eco.toml` judge that copy.
- `build/` is a local folder, never committed. Every stage is redone when the content of its inputs changes.
