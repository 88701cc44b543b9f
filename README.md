# Plumbago-PCF

Plumbago-PCF is the phase coherence factor (PCF) combiner of a 128-channel ultrasound receive beamformer. Four hardened channel-group partitions (`pcf_group`, four 256x64 SRAMs each) buffer the aligned IQ samples, find each sample's phase with a pipelined CORDIC and send one partial-sum record per focal point to the top level (`pcf_top`). The top adds the four records, forms the circular variance against a programmed channel count, turns it into a clamped weight, weights the coherent sum and buffers one line of records in two SRAMs for the scan converter. It is built in the ASAP7 PDK at 1.06 GHz (943 ps) and delivers one weighted focal point every 8 cycles.

![pcf_group after routing](runs/pcf_group_routed.png)

One `pcf_group` partition after detailed routing (run group-route-3): the four sample SRAMs stand at the north ends of their lane columns with their pin edges facing the lane logic, and the partial sums leave along the south edge. The top level of top-route-3, after its routed repair, is pictured in `runs/pcf_top_routed.png`: the four partitions in a row along the north edge, and the strip of top logic below them with the two line-buffer SRAMs at its east end.

## Status

The design is not signed off. Figures below come from the runs named beside them, and `runs/runs.rst` gives the commit of each run. The RTL is frozen (see the specification, section RTL freeze). The late change of the requirements, the dead-element mask, is specified, reviewed and written as RTL and testbench patches that pass on RTL; its layout ECO is not yet through routing.

The partition was rebuilt in this round with a shorter clock tree (group-route-3, commit 3349381 and the flow of 8571db9). Its sign-off run 6 passes 27 checks and misses static IR drop on VSS, 0.536% against 0.5%, so `pcf_group` is not signed off either.

The top was rebuilt on that partition (top-route-3, commit 20ac111): a faster trunk on M6 and M7, long clock leaves split, a new power grid and rails kept out of the partitions. A trial of the full sign-off command on its routed database before the routed-repair stage (top-signoff-2) passes clocks, ir (1.40% and 1.32% against 1.5%) and routing, which failed in top-signoff-1, and misses hold by 2.6 ps at 4 endpoints and slew at 5 pins, which the repair stage then fixed in the flow's own figures. On the repaired top, the sign-off run started at the end of the session (top-signoff-3) passes clocks, ir, routing and electrical and misses hold by 2.1 ps at one endpoint; the run was stopped during drc to land between runs, and levels fails on the partition's ir miss. The flat checks of the trial pass clock insertion (520.9 ps against 600) and skew (93.9 ps against 100) and miss the partition port budgets, for two faults that this round brought in.

Closed:
- Specification, interface, integration notes, port budgets and design review (`doc/`), with the mask added and its review findings M-1 to M-8.
- Bit-exact model with floating-point reference and error budget; testbench cases generated from it, the mask included.
- Full-size RTL of both levels, frozen. `signoff run --only lock,design,bench,coverage,mutants` passes at both levels. The partition's three silent mutants are now caught by a clock-gate monitor bench (30/30 and 20/20).
- One block flow for both levels (`flow/lib/block.mk` and the stage scripts of `flow/lib`), with a routed-repair stage on extracted parasitics between route and final. The top's copies of the place, clock, route and make files are gone.
- `pcf_group` of group-route-3: routed with no router markers, setup +18.3 ps at SS and hold +8.8 ps at sign-off, power 41.0 mW at TT, clock insertion 205.8 ps at SS against its 220 ps share, register arrival spread 25.5 ps against 30 ps (group-signoff-6, `make clock-report-group`). Its own checks pass: scan shift through 16 chains, four-state run, Vt share 13.0%, utilisation 59.6%, flat timing at SS, TT and FF in both modes.
- The four-state run's unknown record data after reset is pessimism: the routed netlists started from random flop states (8 seeds) give every record exactly (`make random-init-sim`).
- The mask's patched design passes design, bench, coverage and mutants at both levels (partition 30/30 and 19/20, top 26/30 and 18/20), and CI runs them beside the frozen design.
- CI (`make ci`): lock, model tests and cases, design, bench, coverage and mutants at both levels for the frozen and the patched design, the partition flow through placement with its floorplan and scan check and early sign-off, and the top's early sign-off on its synthesised netlist.

Open:
- `pcf_group` VSS drop 0.536% against 0.5% (group-signoff-6) at a `BUFx16f` of the clock tree legalised at a row end beside an SRAM keep-out, where the drop analysis shows no VSS M5 strap within 2.5 um. Fixing the grid or the placement there rebuilds the partition.
- `pcf_top` after its routed repair (top-signoff-3): hold -2.1 ps at FF from `cfg_wdata[6]` to `u_regs.request_wdata[6]`, because the repair stage worked to a 0 ps margin and the flow reads hold about 3 ps better than sign-off; that run was stopped during drc, and its flat checks were not run.
- Partition port budgets in the assembled design (top-signoff-2): `u_group0/ps_valid` output maximum 54.3 ps over at SS, taken to be the new pin buffer (a `BUFx4f` that repair may not resize) driving the long wire; and `ps_data` output minimums up to 14.2 ps short at SS, since the top pads hold to the views' clock-to-output rather than to the budget's 0 ps. Flat hold -1.0 ps at FF and slew at 5 adder-tree pins (0.343 ns) in the same trial, which the repair addresses.
- The trunk reaches the partition pins at 344 ps at the tree stage's estimate against the plan's 300 ps, because the partition's shorter tree left the top's own registers behind and the balance delays the pins. A trial that buffers the top's clock gates as the partition does gives 297 to 299 ps but a wider register spread (55.6 ps); it is not routed (`runs/top-route.rst`). The top's own register spread is 45 ps against a 20 ps share; flat skew is within 100 ps.
- The mask ECO layout stage (`eco/layout.mk`, `flow/lib/run_mask_eco.tcl`) adds 562 cells to the frozen partition with no frozen cell moved, but its first detailed route, which kept the unchanged wires, stopped while reading the guides. The equivalence, sign-off, hand-off views and release are not done.
- `make signoff` has not been run from a clean checkout in this round; the levels were built by its parts (`make gds-group`, `make gds-top-routed`).
- The routed-repair stage found 3 slew and 7 hold misses on the partition at 8 threads and none at 10 on the same database (`runs/group-route.rst`). Builds are run at 10 threads (`NUM_THREADS=10`), and the cause is not known.
- Sign-off builds the bench with Verilator without assertions, so the RTL's latency assertion runs only in the project's own latency check (`make latency`, 43 cycles over 2,520 points).
- The simulation-only assertion guard is repeated in five top RTL files.
- Repeated code found by a duplicate search of this round's change: the buffer placed at the centre of a group of clock sinks is written three times (`flow/lib/clock_gates.tcl`, `flow/lib/clock_balance.tcl`, `flow/lib/run_mask_eco.tcl`), the extraction of all corners twice (`run_eco.tcl`, `run_final.tcl`), and the random-start bench repeats the main bench's stimulus readers. The first two are in the partition's clock and route stamps and are left until the partition is rebuilt for its IR drop.
- `LANES` is a parameter of `pcf_group` with 4 as the built value, but only 4 is implemented: a build with 2 lanes is not supported and nothing in the RTL refuses it.
- Planned cell counts were low: `pcf_group` synthesises to 30,078 cells (plan 26,000) and the top's own logic to 19,375 (plan 15,000).

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| timing, routed `pcf_group` (sign-off extraction) | WNS >= 0, hold >= 0, every corner and mode | setup +18.3 ps at SS, hold +8.8 ps | group-signoff-6 |
| timing, routed `pcf_top` | WNS >= 0, hold >= 0 | hold -2.1 ps at FF at 1 endpoint (missed), setup met; before the routed repair -2.6 ps at 4 endpoints | top-signoff-3, top-signoff-2 |
| flat timing of both levels | WNS >= 0, hold >= 0, every corner and mode | setup +3.9 ps at SS; hold +8.6 / +3.2 / -1.0 ps at SS / TT / FF (missed); 5 pins over the slew limit | `make checks-top` on top-signoff-2 |
| throughput | at most 8 cycles per point | 8.00 | bench `test=workload`, `test=backpressure`, `test=short_lines` |
| latency, last SRAM read to line-buffer write | at most 48 cycles, fixed | 43 over 2,520 points (idle port latency 61) | `make latency` |
| clock insertion | at most 600 ps | flat 520.9 ps at SS, 403.4 at TT, 340.5 at FF; `pcf_group` alone 205.8 ps at SS | `make clock-report-*`, top-signoff-2, group-signoff-6 |
| skew across the hierarchy | at most 100 ps | flat 93.9 ps at SS, 73.1 at TT, 62.5 at FF; `pcf_group` alone 43.2 ps | as above |
| SLVT share | at most 28% per level | `pcf_group` 13.0%, `pcf_top` 6.6% | `make vt-share-*` |
| static IR drop | 2% per rail: 0.5% partition, 1.5% top | `pcf_group` 0.26% VDD, 0.54% VSS (missed); `pcf_top` 1.39% VDD, 1.32% VSS | group-signoff-6, top-signoff-3 |
| port budgets in four contexts | every port | missed: `ps_valid` output maximum and `ps_data` output minimums | `make budget-check-top-*` on top-signoff-2 |
| die area | 12,633 um² partition, 88,000 um² top | 12,632 um²; 562.90 x 156.33 um (87,998 um²) | group-signoff-6, top floorplan |
| partition starting utilisation | 54% | 54.5% | `make floorplan-check-group` |
| top outline | about 3.6:1 | 3.60:1 | top floorplan |
| channels between partitions | at most 12 um | 10.8 um | `flow/pcf_top/check.py` |
| scan chains | at most 400 flops | 80 chains of 209 to 218 flops, shifted through the routed netlists without error | `make scan-sim-top` on top-signoff-2 |
| coverage | 90% lines and branches | top 99.9% / 99.8%, partition 99.8% / 99.7% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 control | partition 30/30 and 20/20, top pass | group-signoff-6, top-signoff-2 |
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

- Test command (CI): `make ci`. It runs the lock check, the model's tests and cases, the design, bench, coverage and mutant checks at both levels for the frozen design and for the mask's patched copy (`make eco-src`), the partition flow through placement with its floorplan and scan check and early sign-off, and the top's early sign-off on its synthesised netlist against the partition's placed views. Its last line is `ci: N passed, M failed`. From clean clones it gave `ci: 10 passed, 0 failed` in 18 minutes at commit 20ac111 beside a 10-thread route, and in 22 minutes at commit ee89256 at low priority beside a 10-core sign-off run.
- Both levels run one block flow, `flow/lib/block.mk` (`make <stage>-group`, `make <stage>-top`), with stages synth, floorplan, place, cts, grt, route, eco (repair on extracted parasitics), final and gds. `make gds-group` routes the partition and writes its GDS and routed views into `build/pcf_group/views/final` (the placed views of `make views-group` go to `views/placed`). `make gds-top-routed` builds the top on the routed views, and `make signoff-group` and `make signoff-top` sign each level off.
- Runs are made at 10 threads (`NUM_THREADS=10`). The routed-repair stage gave different results at 8 and 10 threads on the same database.
- `make checks` runs the project's own checks (scan shift, four-state runs, the random-start run of the routed netlists, Vt share, utilisation, latency, clock report, flat timing and the partition port budgets in every context) and lists each result in `build/checks/summary.txt`.
- `make signoff` rebuilds both levels from a clean checkout to GDS, runs sign-off on each and then the checks. It fails unless both levels give `SIGNOFF PASS` and every check passes. It takes hours and runs outside CI.
- `make eco-src` writes the mask's patched RTL and testbench to `build/eco/src`, and `signoff/pcf_group_eco.toml` and `signoff/pcf_top_eco.toml` judge that copy.
- `build/` is a local folder, never committed. Every stage is redone when the content of its inputs changes.
