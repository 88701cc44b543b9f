# Plumbago-PCF

Plumbago-PCF is the phase coherence factor (PCF) combiner of a 128-channel ultrasound receive beamformer. Four hardened channel-group partitions (`pcf_group`, four 256x64 SRAMs each) buffer the aligned IQ samples, find each sample's phase with a pipelined CORDIC and send one partial-sum record per focal point to the top level (`pcf_top`). The top adds the four records, forms the circular variance against a programmed channel count, turns it into a clamped weight, weights the coherent sum and buffers one line of records in two SRAMs for the scan converter. It is built in the ASAP7 PDK at 1.06 GHz (943 ps) and delivers one weighted focal point every 8 cycles.

![pcf_group after routing](runs/pcf_group_routed.png)

One `pcf_group` partition after detailed routing (the sixth closure run, commit d588768, whose partition databases are byte for byte those of group-route-5 to 7): the four sample SRAMs stand at the north ends of their lane columns with their pin edges facing the lane logic, and the partial sums leave along the south edge. The top level of the same run (top-route-8) is pictured in `runs/pcf_top_routed.png`: the four partitions in a row along the north edge, and the strip of top logic below them with the two line-buffer SRAMs at its east end. The partition after the mask ECO of the same run (eco-layout-9) is in `runs/pcf_group_eco_routed.png`.

## Status

Main carries the work of release 1.1, which takes the logic power down by 15% at both levels with the same function, clock, outline and limits. It is not released. Its first full run, the seventh closure run (`make signoff` from a fresh clone at commit 70f4233, `runs/closure-run-7.rst`), met both power goals with room (12.332 mW against 16.1 mW in the partition, 4.610 mW against 6.7 mW in the top) and failed on clock slew in the partition, on setup in the mask ECO and on clock slew and port skew in the top. The partition and ECO failures are fixed at commit c4c2599, which no full run has built yet; the top's are open. Release 1.0 stands at commit f63b67c, from which `make signoff` rebuilds it, and the figures in this README that name the sixth closure run are release 1.0's.

### Release 1.1 so far

Release 1.1 adds two goals to the locked limits, on the logic power of the workload at TT (sign-off's power less its macro power): at most 16.1 mW for `pcf_group`, which binds the ECO partition too, and 6.7 mW for the top's own logic. Release 1.0 gives 18.976 mW and 7.922 mW. Both goals pass in the seventh closure run, and their pending rows are removed.

Done on main, each with its run record:
- The power of release 1.0 by unit and kind (`runs/power-1.0.rst`, specification section Logic power): the CORDIC takes 55% of the partition, and 896 `BUFx12f` delay buffers 46% of the top.
- A power report for any flow stage on the workload's activity (`make stage-power-group`, `make stage-power-top`), within 0.3% and 0.7% of sign-off on release 1.0's routed databases.
- Flow: the partition is mapped for area with the kit's fractional-drive cells, inside its frozen outline; its gate buffers and gates are sized by load, within a clock slew limit, and balanced to a common arrival after the tree; hold repair uses the kit's LVT delay cells first; slew repair stops at `BUFx6f`; power recovery runs at global route. The top's delay chains are made of `BUFx2`. Every detailed route keeps V1 off a cell's own pin cuts, in place of the DRC marker list of one old layout (`runs/drc-prevention.rst`). The mask ECO repairs setup on its own cells and buffers the new loads of weak frozen drivers at the driver.
- RTL: the CORDIC carries direction bits in place of the angle (160 flops fewer a partition, the same phase for every input, review row P-2), and `pcf_group` refuses any `LANES` but 4 (row P-1).
- Integration notes give release 1.0's figures with their runs.

Measured in the seventh closure run (commit 70f4233, 5 h 23 min, exit code 2, `runs/closure-run-7.rst`):
- `SIGNOFF FAIL pcf_group (not signed off): 25 passed; failed: clocks, goals`. Logic power 12.332 mW against the 16.1 mW goal (18.976 mW in release 1.0, 35% less), setup +23.9 ps at SS, hold +6.3 ps at FF. `clocks` failed on 60.056 ps of clock slew at TT behind one `BUFx2` gate buffer with 22 registers, against 60 ps; `goals` failed only because the goal's pending row had nothing left to cover, and the row is removed.
- `SIGNOFF FAIL pcf_group_eco (not signed off): 24 passed; failed: slack, clocks, electrical, goals`. Logic power 12.457 mW. The ECO, which had no setup repair, missed setup by 58.7 ps on the register read-back through the area-mapped base's fractional-drive cells and left a 554 ps slew on a frozen `NOR4xp25`.
- The mask ECO of commit c4c2599 on the same partition database passes sign-off's slack and electrical checks (`--only`): setup +23.7 ps, the frozen partition's own path, and hold +8.2 ps.

- `SIGNOFF FAIL pcf_top (not signed off): 25 passed; failed: clocks, levels, goals`, and the same for `pcf_top_eco`. The top's own logic power is 4.610 mW against the 6.7 mW goal (7.922 mW in release 1.0, 42% less), the die 152.96 mW (182.93 mW), setup +7.6 ps at SS, hold +2.7 ps at FF, IR drop 1.17%; `levels` fails on the partition's verdict, and `goals` only on the pending row, which is removed. The top fails sign-off's clock checks: a port register 66 ps early at SS after the routed trim took out its gate's buffer (port skew limit 47 ps), and 71.6 ps of clock slew at TT at the far end of a leaf whose `BUFx12f` stands some 50 um west of its registers (limit 60 ps).

- The project's checks of the same run: flat setup and hold pass at SS, TT and FF (+7.6 ps setup at SS, +2.7 ps hold at FF), the port budgets pass (worst margin +12.5 ps), SLVT stands at 0.3% and 5.6%, latency at 43 cycles; the flat skew at SS fails with 125.8 ps against 100 ps (88.6 ps at TT, 73.0 ps at FF), from the top's routed trim, which spread the top's registers over 338.8 to 507.6 ps at SS.

Open for release 1.1:
- The top's routed clock trim: count the gate buffers that it takes out and the gate lifts in its leaf lifts; and the place of the leaf buffer that stands 50 um from its registers, whose cause has not been read. Not yet changed or run.
- One clean `make signoff` at or after commit c4c2599 with every sign-off configuration passing, the goals included, and `signoff run --release` on all four configurations.
- The partition with the slew limit in the gate branch balance has been built at 4 threads only (trial E): sign-off reads 46.75 ps of clock slew at TT there, and its clocks, slack, electrical and power checks pass (`--only`).

### Release 1.0

The sixth closure run, `make signoff NUM_THREADS=10` from a fresh clone at commit d588768 with an empty build folder (`runs/closure-run-6.rst`, 4 h 45 min, exit code 0), built both levels and the mask ECO to GDS, ran all four sign-off configurations, the project's checks on both assemblies and the hand-off:

- `SIGNOFF PASS pcf_group: 27 passed` (group-signoff-12). Its database is the frozen base of the mask ECO; it is byte for byte that of the second to fourth closure runs.
- `SIGNOFF PASS pcf_group_eco: 28 passed` (eco-signoff-5, the mask ECO on that partition).
- `SIGNOFF PASS pcf_top: 28 passed` (top-signoff-8): setup +8.9 ps at SS, hold +8.0 ps at FF.
- `SIGNOFF PASS pcf_top_eco: 28 passed` (top-eco-signoff-3), on the GDS streamed with the ECO partition.
- Project checks: 45 of 45 passed with the frozen partition and 39 of 39 with the ECO partition, the flat skew at SS (89.1 ps) and the gate-level runs of the top included.
- The hand-off: 42 files in `build/handoff`, listed with their sha256.

`signoff run --release` passed on the frozen and the ECO partition (release-preview-1, on the fourth closure run's partition databases, which are those of the sixth). `signoff run signoff/pcf_top.toml --release` passed on the sixth closure run's top later (29 passed, 9,967 s at 2 jobs, `runs/closure-run-6.rst`), with the top's mutants at 28 of 30 and 18 of 20. `pcf_top_eco` has not been run with `--release` to its end.

Closed:
- Specification, interface, integration notes (the mask, the partition views' clock latency, power per partition, bump model and reset order), port budgets and design review (`doc/`), with the mask's review findings M-1 to M-8.
- Bit-exact model with floating-point reference and error budget; testbench cases generated from it, the mask included.
- Full-size RTL of both levels, frozen. `signoff run --only lock,design,bench,coverage,mutants` passes at both levels, for the frozen and the patched design.
- `SIGNOFF PASS` for `pcf_group`, `pcf_group_eco`, `pcf_top` and `pcf_top_eco`, and every project check passing, from one clean `make signoff` (sixth closure run, commit d588768).
- Skew across the hierarchy: 89.1 ps at SS, 67.0 ps at TT and 57.4 ps at FF, after the top's routed clock trim (`runs/top-clock-trim.rst`).
- The mask ECO on the frozen partition (eco-layout-9, the same as eco-layout-8): 650 cells added and 60 removed, no frozen cell moved or resized, the new flops on the scan chains (213 and 214 flops) and the clock tree, equivalence and frozen checks passing (`runs/eco-layout.rst`).
- Flat timing at SS, TT and FF in both modes, and the partition port budgets in all four contexts, on both assemblies.
- One block flow for both levels (`flow/lib/block.mk`), with a routed-repair stage on extracted parasitics and a DRC repair stage for sign-off's markers between routing and fill.
- `make handoff` writes GDS, LEF, Liberty for each corner (one corner a session), netlists, SPEF for each corner and the SDC of each mode for the frozen partition, the ECO partition and the top, and the assembled top GDS with the ECO partition.

Open:
- The ECO moves the partition's latest register (a frozen one) 0.4 ps later at SS (215.1 to 215.5 ps), from the load of the new branches on the shared tree, where the specification asks it to move neither end of the insertion range (`signoff/pending`).
- The flat clock report reads 179.6 ps of slew at SS at `gclkbuf_0/A`, a gate buffer's input. The SDC sets no clock transition limit, so the report gives it without judging it; sign-off's clock checks pass. Its cause is an `ICGx5` driving ten `BUFx12f` inputs; on main the top's gate buffers are sized by load, which has not yet run on a routed top.
- The partition clock entries come at 288.4 to 292.8 ps at SS in the flat clock report, within the 300 ps share. The report gives them without judging them. At the top's global-route estimate they read 319.8 to 321.0 ps.
- The partition's register arrival spread read 36.2 ps at global route, against its 30 ps share; the sign-off register skew is 29.8 ps and the port skew 18.3 ps. On main the gate branches are balanced after the tree (24.7 to 31.3 ps at global route in the trials).
- The DRC repair stage reads a committed marker list that belongs to one layout; a layout that changes needs the list written again from its own sign-off run. On main the list is gone and every detailed route keeps V1 off the cells' own pin cuts (`runs/drc-prevention.rst`).
- Sign-off's drc runs its deck on 36 of the partition's 143 windows (its default seed); the other windows were not checked.
- Two mutants survive in the top configurations (7 in both, 0 in the patched top). No run that starts from reset can reach them: `LINE_LEN` is at least 8, and `read_word` is read only with `read_done`, which resets to 0. They are listed, not killed.
- The gate monitor's runs do not count at a release, where only the design's own testbench is counted. There the partition's mutants stand at 90% and 80% and the ECO partition's at 90% and 75%, with survivors in clock gate reset and test terms and in valid reset values (release-preview-1), and the frozen top at 93.3% and 90%, the patched top at 90% and 90%. The main testbench sees only the top's ports, where these mutants change nothing.
- Sign-off builds the bench with Verilator without assertions, so the RTL's latency assertion runs only in the project's own latency check (`make latency`, 43 cycles over 2,541 points).
- The simulation-only assertion guard is repeated in five top RTL files.
- `LANES` is a parameter of `pcf_group` with 4 as the built value, but only 4 is implemented: a build with 2 lanes is not supported and nothing in the RTL refuses it. On main any other value is refused at elaboration (review row P-1).
- Planned cell counts were low: `pcf_group` synthesises to 30,078 cells (plan 26,000) and the top's own logic to 19,369 (plan 15,000).

## Targets and measured results

All figures come from the sixth closure run (`make signoff` at commit d588768), on sign-off's extraction, unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| timing, routed `pcf_group` | WNS >= 0, hold >= 0, every corner and mode | setup +16.6 ps at SS, hold +10.2 ps at FF; ECO partition +6.7 ps and +10.2 ps | group-signoff-12, eco-signoff-5 |
| timing, routed `pcf_top` | WNS >= 0, hold >= 0 | setup +8.9 ps at SS, hold +8.0 ps at FF; the same with the ECO partition | top-signoff-8, top-eco-signoff-3 |
| flat timing of both levels | WNS >= 0, hold >= 0, every corner and mode | setup +8.9 ps at SS, +124.3 ps at TT, +162.2 ps at FF; hold +14.8 / +12.7 / +8.0 ps at SS / TT / FF; no slew or capacitance violation; with the ECO partition the same but for setup +125.5 ps at TT and +161.2 ps at FF | `make checks`, `make checks-eco` |
| throughput | at most 8 cycles per point | 8.00 | bench `test=workload`, `test=backpressure`, `test=short_lines` |
| latency, last SRAM read to line-buffer write | at most 48 cycles, fixed | 43 over 2,541 points (idle port latency 61) | `make latency` |
| clock insertion | at most 600 ps | flat 494.6 ps at SS; `pcf_group` alone 215.1 ps (ECO partition 215.5 ps) | `make clock-report-*` |
| skew across the hierarchy | at most 100 ps | flat 89.1 ps at SS, 67.0 ps at TT, 57.4 ps at FF; `pcf_group` alone 48.8 ps | `make clock-report-*` |
| clock-tree slew | sign-off's limit at every pin | flat 179.6 ps at SS in the project's report, not judged; sign-off clock checks pass | `make clock-report-*`, top-signoff-8 |
| SLVT share | at most 28% per level | `pcf_group` 13.1% (ECO partition 12.9%), `pcf_top` 5.6% | `make vt-share-*` |
| static IR drop | 2% per rail: 0.5% partition, 1.5% top | `pcf_group` 0.225% VDD, 0.238% VSS (ECO partition 0.226% and 0.239%); `pcf_top` 1.39% VDD, 1.32% VSS (1.40% and 1.33% with the ECO partition) | group-signoff-12, eco-signoff-5, top-signoff-8, top-eco-signoff-3 |
| port budgets in four contexts | every port, every corner and mode | pass: worst margin +12.0 ps at `u_group0/ps_valid` (output max) at SS, +10.8 ps with the ECO partition | `make budget-check-top-*` |
| DRC | no judged marker | none at any level, the top with the ECO partition on its own GDS | group-signoff-12, eco-signoff-5, top-signoff-8, top-eco-signoff-3 |
| die area | 12,633 um² partition, 88,000 um² top | 12,632 um²; 87,998 um² (562.90 x 156.33 um) | group-signoff-12, top-signoff-8 |
| partition starting utilisation | 54% | 54.5% | `make floorplan-check-group` |
| top outline | about 3.6:1 | 3.60:1 | top floorplan |
| channels between partitions | at most 12 um | 10.8 um | `flow/pcf_top/check.py` |
| scan chains | at most 400 flops | 80 chains of 209 to 218 flops (213 to 218 with the ECO partition), shifted through the routed netlists with 0 mismatches | `make scan-sim-top` |
| four-state and random start | first record exact after reset | 0 unknown controls; 8 seeds, 256 records, 0 failing; on both assemblies | `make x-sim-*`, `make random-init-sim` |
| coverage | 90% lines and branches | top 99.9% / 99.8%, partition 99.8% / 99.7%, by the design's own testbench alone | top-signoff-8, group-signoff-12 |
| mutants | 85% of 30, 70% of 20 control | partition 100% and 100%, ECO partition 100% and 100%; top 96.7% and 100%, patched top 93.3% and 100% (with the gate monitor runs); at a release, partition 90% and 80%, ECO partition 90% and 75% | group-signoff-12, eco-signoff-5, top-signoff-8, top-eco-signoff-3, release-preview-1 |
| cells | plan 26,000 and 15,000 | 30,078 and 19,369 after synthesis | synthesis reports |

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

- Test command (CI): `make ci`. It runs the lock check, the model's tests and cases, the design, bench, coverage and mutant checks at both levels for the frozen design and for the mask's patched copy (`make eco-src`), the partition flow through placement with its floorplan and scan check and early sign-off, and the top's early sign-off on its synthesised netlist against the partition's placed views. Its last line is `ci: N passed, M failed`. At commit 7c5e172, `.ci/run` from a fresh clone with an empty HOME and only PATH set gave `ci: 10 passed, 0 failed` in 1,243 s, beside a top flow of 10 threads, a mask ECO of 4 and a sign-off run of 3 jobs, over the 20 minutes that CI is held to under that load; at commit a9ba48a the same gave 959 s beside two flow runs of 8 threads. From a clean clone at commit de94303, with an empty HOME and only PATH set, `.ci/run` gave `ci: 10 passed, 0 failed` in 1,215 s beside two sign-off runs of four jobs each, over the 20 minutes that CI is held to under that load.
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
