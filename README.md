# Plumbago-PCF

Plumbago-PCF is the phase coherence factor (PCF) combiner of a 128-channel ultrasound receive beamformer. Four hardened channel-group partitions (`pcf_group`, four 256x64 SRAMs each) buffer the aligned IQ samples, find each sample's phase with a pipelined CORDIC and send one partial-sum record per focal point to the top level (`pcf_top`). The top adds the four records, forms the circular variance against a programmed channel count, turns it into a clamped weight, weights the coherent sum and buffers one line of records in two SRAMs for the scan converter. It is built in the ASAP7 PDK at 1.06 GHz (943 ps) and delivers one weighted focal point every 8 cycles.

![pcf_group after routing](runs/pcf_group_routed.png)

One `pcf_group` partition after detailed routing (run group-route-1): the four sample SRAMs stand at the north ends of their lane columns with their pin edges facing the lane logic, and the partial sums leave along the south edge. The placed top level is pictured in `runs/pcf_top_placed.png`.

## Status

Figures below come from the runs named beside them, and `runs/runs.rst` gives the commit of each run. Nothing is signed off yet. The partition's first full `signoff run` fails only on IR drop and the missing record; the top has not had one, and flat timing has not run.

Closed:
- Specification, interface, integration notes, port budgets and design review (`doc/`).
- Bit-exact model with floating-point reference and error budget; testbench cases generated from it.
- Full-size RTL of both levels. `signoff run --only lock,design,bench,coverage,mutants` passes at both levels (11 bench runs, 8.00 cycles per point).
- SDC for both levels and modes; `--early` passes on the placed partition.
- Both levels placed at 943 ps within the bar of about -47 ps: `pcf_group` -0.5 ps, `pcf_top` +1.3 ps (SS, ideal clocks, scan flops, clock gates, 5% OCV, 28 ps uncertainty).
- CI (`make ci`): lock, model tests, design, bench, coverage and mutants at both levels, the partition flow through placement with its floorplan and scan check and early sign-off, and the top's early sign-off on its synthesised netlist.

Open:
- `pcf_group` is routed with no router markers and has its GDS and views (group-route-1), but its internal clock skew is 75 ps against a 30 ps share and its insertion 243 ps against 220 ps. Its first full sign-off run (group-signoff-1) passes every check except the IR drop (0.88% against the partition's 0.5% share) and the record of its figures, both listed in `signoff/pending`.
- `pcf_top`: a first clock tree and global route exist (top-clock-1), but the trunk takes 454 ps against 300 ps, the top's registers reach 613 ps against the 600 ps limit, and setup is -79 ps at SS after global route. Detailed routing, GDS, the bump feed points for the IR check and the top's sign-off run are open.
- Flat timing across both levels, the clock report, the scan shift simulation of the routed netlists and `make signoff`.
- The flow library holds two near copies for the top (`flow/pcf_top/flow.mk` beside `flow/lib/block.mk`, `flow/lib/top_place.tcl` beside `run_place.tcl`) because the scan stitch cannot yet start at a given scan bit. The top's floorplan check repeats part of `scripts/check_floorplan.py`.
- The simulation-only assertion guard is repeated in five top RTL files.
- A four-state gate-level run shows the partition's record data unknown after reset, because one accumulator restart bit reads its own unreset flop in the netlist. Control outputs are known. Data outputs are allowed to be unknown, but the cause is listed here.
- `scripts/clock_report.tcl` on the routed partition reads 133.6 ps of skew at SS (101.4 at TT, FF passes) against 100 ps. The worst pair is a flop driving a clock-gate enable (`gen_lane[0].u_lane.iq_ready` to `u_combiner.u_iq_pair_gate.u_icg/CLK`), where the gate's clock pin sits ahead of its own flops by construction. Register-to-register skew there is 85 ps. Whether gating checks belong in the skew figure is to be settled, and the miss stands until then.
- Hold inside the partition is +7.5 ps at FF at sign-off, and flat timing is expected to read a few picoseconds worse.
- `make views-group` (used by CI) writes placed views into the same folder as the routed views of `make final-group`, so running it after a routed build overwrites them.
- `LANES` is a parameter of `pcf_group` with 4 as the built value, but only 4 is implemented: a build with 2 lanes is not supported and nothing in the RTL refuses it.
- Planned cell counts were low: `pcf_group` synthesises to 30,082 cells (plan 26,000) and the top's own logic to 19,369 (plan 15,000).

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| clock, setup at SS after placement | 943 ps, WNS >= about -47 ps | `pcf_group` -0.5 ps; `pcf_top` +1.3 ps | group placement run 4, top placement run 3 |
| clock, routed `pcf_group` (sign-off extraction) | WNS >= 0, hold >= 0, every corner and mode | setup +4.8 ps at SS, hold +7.5 ps at FF | group-signoff-1 |
| throughput | at most 8 cycles per point | 8.00 | bench `test=workload`, `test=backpressure`, `test=short_lines` |
| latency, last SRAM read to line-buffer write | at most 48 cycles, fixed | 43 (idle port latency 61) | RTL assertion and bench, every run |
| clock insertion | at most 600 ps | `pcf_group` internal 168 to 243 ps at SS; top's registers 520 to 613 ps at SS (missed) | group-route-1, top-clock-1 |
| skew across the hierarchy | at most 100 ps (30 ps inside a partition) | `pcf_group` internal 75 ps at SS (over its share); flat not measured | group-route-1 |
| SLVT share | at most 28% per level | `pcf_group` 14.4%, `pcf_top` 7.0% (placed) | `scripts/vt_share.py`, placement |
| static IR drop | 0.5% partition, 1.5% top | `pcf_group` 0.88% (VDD), 0.72% (VSS): missed; top not run | group-signoff-1 |
| partition starting utilisation | 54% | 53.6% | group placement run 4 |
| top outline | about 3.6:1 | 570.67 x 158.49 um (3.60:1) | top placement run 3 |
| channels between partitions | at most 12 um | 10.8 um | `flow/pcf_top/check.py` |
| scan chains | at most 400 flops | `pcf_group` 16 chains of about 210; top 16 of 217 to 218 | stitch records |
| coverage | 90% lines and branches | top 99.9% / 99.8%, partition 99.8% / 99.7% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 control | top 90% / 95%, partition 87% / 90% | `signoff --only mutants` |
| cells | plan 26,000 and 15,000 | 30,082 and 19,369 after synthesis | synthesis reports |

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
- `make all` builds the partition to its views. `make place-top` places the top with the partition's views.
- `build/` is a local folder, never committed. Every stage is redone when the content of its inputs changes.
