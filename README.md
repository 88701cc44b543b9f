# Plumbago-PCF

Plumbago-PCF is the phase coherence factor (PCF) combiner of a 128-channel ultrasound receive beamformer. Four hardened channel-group partitions (`pcf_group`, four 256x64 SRAMs each) buffer the aligned IQ samples, find each sample's phase with a pipelined CORDIC and send one partial-sum record per focal point to the top level (`pcf_top`). The top adds the four records, forms the circular variance against a programmed channel count, turns it into a clamped weight, weights the coherent sum and buffers one line of records in two SRAMs for the scan converter. It is built in the ASAP7 PDK at 1.06 GHz (943 ps) and delivers one weighted focal point every 8 cycles.

![pcf_group after routing](runs/pcf_group_routed.png)

One `pcf_group` partition after detailed routing (run group-route-2): the four sample SRAMs stand at the north ends of their lane columns with their pin edges facing the lane logic, and the partial sums leave along the south edge. The routed top level is pictured in `runs/pcf_top_routed.png`: the four partitions in a row along the north edge, and the strip of top logic below them with the two line-buffer SRAMs at its east end.

## Status

Figures below come from the runs named beside them, and `runs/runs.rst` gives the commit of each run. The RTL is frozen (see the specification, section RTL freeze). `pcf_group` is signed off alone: its sign-off runs 3 and 4 give `SIGNOFF PASS pcf_group` (27 checks, figures in `runs/signoff.csv`). The top is routed to GDS but not signed off, and neither is the assembled design.

Closed:
- Specification, interface, integration notes, port budgets and design review (`doc/`).
- Bit-exact model with floating-point reference and error budget; testbench cases generated from it.
- Full-size RTL of both levels, frozen. `signoff run --only lock,design,bench,coverage,mutants` passes at both levels (11 bench runs, 8.00 cycles per point).
- `pcf_group` placed, clocked, routed with no router markers, GDS and views written (group-route-2), and signed off (group-signoff-3, and group-signoff-4 with the revised `cfg_rdata` budget): setup +13.3 ps at SS, hold +9.9 ps at FF, IR drop 0.28% against its 0.5% share, power 43.3 mW at TT on the workload.
- The project's own checks pass on the routed partition: scan shift through its 16 chains, four-state simulation, Vt share, utilisation, latency, clock report and flat timing at SS, TT and FF in both modes (`make checks-group`).
- CI (`make ci`): lock, model tests, design, bench, coverage and mutants at both levels, the partition flow through placement with its floorplan and scan check and early sign-off, and the top's early sign-off on its synthesised netlist.

Open:
- `pcf_top` is routed with no router markers and has its GDS with the four partitions merged in (top-route-2), after a first route stalled at 30 M5 RECTONLY markers on the trunk's double-width rule (top-route-1). Its first full sign-off run (top-signoff-1) passes 24 checks, drc, lvs, equiv and levels among them, and setup at every corner, and misses six: hold on scan inputs (worst -24.1 ps at SS, 6 to 10 endpoints), slew at 12 data pins (0.374 ns against 0.32 ns) and 26 clock pins (214 ps against 60 ps at TT), IR drop (3.51% against the top's 1.5% share) four VSS shorts on M2 at the partitions' clock pins, and the record of its figures. The hold, slew and shorts need an ECO on the routed top, and the drop a denser top grid or more feed points. All are in `signoff/pending`.
- The checks of the assembled design (`make checks-top`, top-signoff-1): scan shift through all 80 chains, the four-state run of both final netlists, Vt share and utilisation pass. Flat setup passes at every corner (+11.2 ps at SS). Flat hold misses on the same scan inputs (-9.2 ps at SS). Clock insertion reaches 616.5 ps at SS against 600 ps, at 5,160 clock pins, and skew is 93.5 ps (within 100 ps). The port budgets hold in all four contexts except `cfg_rdata`, whose budget assumed a capture register beside the pins that the design never had; it was revised to 500 ps (`doc/budgets.rst`).
- The top's trunk takes 334 ps against its 300 ps share (364 ps with the two delay buffers that meet the top's registers), and its own registers spread over 45 ps at SS against a 20 ps share (top-clock-2).
- The partition's clock insertion is 243 ps at its latest register against the plan's 220 ps share, and its register-pair skew 62 ps at SS against a 30 ps share (`make clock-report-group`). The totals across both levels (600 ps, 100 ps) are what the specification limits.
- The mutant check passes with three functionally silent survivors in the partition (a clock gate's reset term inverted, a clock gate's test enable stuck at 1, a CORDIC stage's valid reset value). No port-level test can see them.
- Sign-off builds the bench with Verilator without assertions, so the RTL's latency assertion runs only in the project's own latency check (`make latency`, 43 cycles over 2,520 points).
- The flow library holds near copies for the top (`flow/pcf_top/flow.mk` beside `flow/lib/block.mk`, `flow/lib/top_place.tcl` beside `run_place.tcl`, `flow/lib/top_route.tcl` beside `run_route.tcl`), and `flow/lib/clock_balance.tcl` walks the clock tree in two places. They are left as they are until the top is signed off, because a change to them rebuilds the top.
- The simulation-only assertion guard is repeated in five top RTL files.
- A four-state gate-level run shows the partition's record data unknown after reset, because one accumulator restart bit reads its own unreset flop in the netlist. Control outputs are known.
- `make views-group` (used by CI) writes placed views into the same folder as the routed views of `make final-group`, so running it after a routed build overwrites them.
- `LANES` is a parameter of `pcf_group` with 4 as the built value, but only 4 is implemented: a build with 2 lanes is not supported and nothing in the RTL refuses it.
- Planned cell counts were low: `pcf_group` synthesises to 30,082 cells (plan 26,000) and the top's own logic to 19,375 (plan 15,000).

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| clock, routed `pcf_group` (sign-off extraction) | WNS >= 0, hold >= 0, every corner and mode | setup +13.3 ps at SS, hold +9.9 ps at FF | group-signoff-3 |
| flat timing of both levels, sign-off extraction | WNS >= 0, hold >= 0, every corner and mode | setup +11.2 ps at SS; hold -9.2 ps at SS, -4.1 ps at FF (missed, scan inputs) | `make flat-timing-top-*`, top-signoff-1 |
| clock, routed `pcf_top` (flow extraction) | WNS >= 0, hold >= 0 | setup +11.2 ps at SS; hold -26.5 ps at SS, -13.7 ps at FF (missed, scan inputs) | top-route-2 |
| throughput | at most 8 cycles per point | 8.00 | bench `test=workload`, `test=backpressure`, `test=short_lines` |
| latency, last SRAM read to line-buffer write | at most 48 cycles, fixed | 43 over 2,520 points (idle port latency 61) | `make latency` |
| clock insertion | at most 600 ps | flat 616.5 ps at SS (missed), 484.3 at TT, 412.8 at FF; `pcf_group` alone 243 ps at SS | `make clock-report-top-*`, top-signoff-1 |
| skew across the hierarchy | at most 100 ps | flat 93.5 ps at SS, 75.5 at TT, 65.5 at FF; `pcf_group` alone 62 ps at SS | `make clock-report-top-*`, top-signoff-1 |
| SLVT share | at most 28% per level | `pcf_group` 13.2%, `pcf_top` 6.9% (routed) | `make vt-share-group`, `make vt-share-top` |
| static IR drop | 0.5% partition, 1.5% top | `pcf_group` 0.28% (VDD), 0.25% (VSS); `pcf_top` 3.51% (VDD), 3.41% (VSS): missed | group-signoff-3, top-signoff-1 |
| partition starting utilisation | 54% | 54.5% | `make floorplan-check-group` |
| top outline | about 3.6:1 | 562.90 x 156.33 um (3.60:1) | top floorplan at freeze |
| channels between partitions | at most 12 um | 10.8 um | `flow/pcf_top/check.py` |
| scan chains | at most 400 flops | 80 chains of 209 to 218 flops, shifted through the routed netlists without error | `make scan-sim-top` |
| coverage | 90% lines and branches | top 99.9% / 99.8%, partition 99.8% / 99.7% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 control | pass at both levels (partition: three silent survivors) | group-signoff-3 |
| cells | plan 26,000 and 15,000 | 30,082 and 19,375 after synthesis | synthesis reports |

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

- Test command (CI): `make ci`. It runs the lock check, the model's tests, the design, bench, coverage and mutant checks at both levels, the partition flow through placement with its floorplan and scan check and early sign-off, and the top's early sign-off on its synthesised netlist. Its last line is `ci: N passed, M failed`.
- `make all` builds the partition to its placed views. `make gds-group` routes it and writes its GDS and routed views, and `make signoff-group` signs it off. `make gds-top` builds the top on those views to its GDS, and `make signoff-top` signs it off.
- `make checks` runs the project's own checks (scan shift, four-state runs, Vt share, utilisation, latency, clock report, flat timing and the partition port budgets in every context) and lists each result in `build/checks/summary.txt`.
- `make signoff` rebuilds both levels from a clean checkout to GDS, runs sign-off on each and then the checks. It fails unless both levels give `SIGNOFF PASS` and every check passes. It takes hours and runs outside CI.
- `build/` is a local folder, never committed. Every stage is redone when the content of its inputs changes.
