# Plumbago-PCF

Plumbago-PCF is the phase coherence factor combiner of a 128-channel ultrasound receive beamformer, in ASAP7 at 1.06 GHz (943 ps). Four hardened partitions (`pcf_group`, four 256x64 SRAMs each) find each sample's phase with a pipelined CORDIC and send one partial sum per focal point to the top (`pcf_top`). The top turns the circular variance of the four sums into a clamped weight, weights the coherent sum and buffers one line in two SRAMs, one focal point every 8 cycles.

<img src="runs/pcf_top_routed.png" alt="pcf_top routed in the twelfth closure run" width="480">

## Targets and measured results

Release 1.2 is commit 1c0e573, and the commits after it add its records. Its figures are from the twelfth closure run (`make signoff NUM_THREADS=10` from a fresh clone of 1c0e573, exit code 0, [runs/closure-run-12.rst](runs/closure-run-12.rst)) unless a row names another run. Sign-off passes at all four levels, in `make signoff` and at a release, and every line of the project's checks passes. An earlier build of release 1.2, commit 6c17ba4, missed one line of those checks ([runs/closure-run-11.rst](runs/closure-run-11.rst)). Release 1.1 is commit c39dd0a and release 1.0 is commit f63b67c. [runs/releases.rst](runs/releases.rst) keeps every release in full.

| target | limit | measured | run |
|---|---|---|---|
| logic power on the workload, TT | `pcf_group` at most 13.0 mW (the ECO partition too), `pcf_top` at most 4.8 mW | 12.512 mW, ECO partition 12.621 mW; top 4.468 mW (release 1.1: 12.329, 12.451 and 4.447 mW) | sign-off, twelfth closure run |
| die area | `pcf_group` at most 10,850 um², `pcf_top` at most 80,500 um² | 10,757 um² (114.48 x 93.96 um); 78,540 um² (531.79 x 147.69 um). Release 1.1: 12,632 um² and 87,998 um² | sign-off goals |
| partition utilisation | 54% at the start | 54.0% at the start, 60.6% placed with the SRAMs | `make floorplan-check-group`, `make utilization-group` |
| timing, routed `pcf_group` | WNS >= 0, hold >= 0, every corner and mode | setup +22.7 ps at SS, hold +16.6 ps at FF; ECO partition +3.0 ps and +14.1 ps | sign-off |
| timing, routed `pcf_top` | WNS >= 0, hold >= 0 | setup +10.3 ps at SS, hold +8.6 ps at FF; the same with the ECO partition | sign-off |
| flat timing of both levels | WNS >= 0, hold >= 0, every corner and mode | setup +10.3 / +131.2 / +171.2 ps at SS / TT / FF, hold +16.8 / +15.1 / +8.6 ps; with the ECO partition setup +10.3 / +130.6 / +171.8 ps, hold +18.0 / +15.1 / +8.6 ps | `make checks`, `make checks-eco` |
| throughput | at most 8 cycles per point | 8.00 | bench `test=workload`, `test=backpressure`, `test=short_lines` |
| latency, last SRAM read to line-buffer write | at most 48 cycles, fixed | 43 over 2,541 points (idle port latency 61) | `make latency` |
| clock insertion | at most 600 ps | flat 497.9 ps at SS; `pcf_group` alone 213.2 ps (ECO partition 216.6 ps) | `make clock-report-*` |
| skew across the hierarchy | at most 100 ps | flat 98.4 ps at SS (1.6 ps inside the limit), 74.6 ps at TT, 62.6 ps at FF; sign-off's register skew in `pcf_group` 24.5 ps (ECO partition 28.1 ps) against the 30 ps share | `make clock-report-*`, sign-off |
| clock-tree slew | sign-off's 60 ps at TT at register clock pins; the SDC's 80 ps at every tree pin, every corner | sign-off: 48.31 ps in `pcf_group` (48.73 ps ECO partition), 31.69 ps in `pcf_top`. Flat: 72.2 ps at SS at `clock_slew_15/A`, 69.4 ps at TT, 70.4 ps at FF; partition 70.5 ps at SS | sign-off, `make clock-report-*` |
| SLVT share | at most 28% per level | `pcf_group` 0.3% (ECO partition 0.3%), `pcf_top` 5.7% | `make vt-share-*` |
| static IR drop, worst rail | 0.5% partition, 1.5% top | `pcf_group` 0.380% (ECO partition 0.382%); `pcf_top` 1.263% (1.267% with the ECO partition) | sign-off |
| port budgets in four contexts | every port, every corner and mode | worst margin +13.7 ps at `u_group0/ps_valid` (output max) at SS, +12.8 ps with the ECO partition | `make budget-check-top-*` |
| flow SDC port delays | no looser than the func and shift SDCs | pass on both levels | `make check`, CI |
| DRC | no judged marker | none at any level, the top with the ECO partition on its own GDS | sign-off |
| top outline | about 3.6:1, channels at most 12 um | 3.60:1, channels 10.8 um | `flow/pcf_top/check.py` |
| scan chains | at most 400 flops | 80 chains of 199 to 218 flops, shifted through the routed netlists with 0 mismatches | `make scan-sim-top` |
| four-state and random start | first record exact after reset | 0 unknown controls; 8 seeds, 256 records, 0 failing; on both assemblies | `make x-sim-*`, `make random-init-sim` |
| coverage | 90% lines and branches | top 99.9% / 99.8%, partition 99.8% / 99.7%, by the design's own testbench alone | sign-off |
| mutants | 85% of 30, 70% of 20 control | partition 100% and 100%, ECO partition 100% and 100%; top 96.7% and 100%, patched top 93.3% and 100% (with the gate monitor runs); at a release (design's own testbench only), partition 90% and 80%, ECO partition 90% and 75%, top 93.3% and 90%, patched top 90% and 90% | sign-off, `signoff run --release` |
| cells | plan 26,000 and 15,000 | 28,200 and 19,369 after synthesis | synthesis reports |

## Status

Closed in release 1.2 (twelfth closure run, commit 1c0e573):
- `SIGNOFF PASS` at all four levels in `make signoff` (27, 28, 28 and 28 checks passed), with the area and power goals, and every line of the project's checks (45 and 39 lines), so `make signoff` ends with exit code 0. `signoff run --release` on the same build gives `SIGNOFF PASS` on `pcf_group` (28 passed), `pcf_group_eco`, `pcf_top` and `pcf_top_eco` (29 passed each).
- The partition outline is derived at 54% starting utilisation, and the top's die around it ([runs/outline-1.2.rst](runs/outline-1.2.rst)).
- The SDCs limit clock slew to 80 ps at every tree pin, the flat clock report judges it, the flow builds both trees to it, and the routed repair resizes a clock gate whose extracted net reads over 76.2 ps ([runs/clock-slew.rst](runs/clock-slew.rst)).
- The constraints are read again once parasitics are in, and the partition's routed repair keeps an 18 ps hold margin ([runs/hold-margin.rst](runs/hold-margin.rst)).
- The partition's flow SDC times `cfg_rdata` against 500 ps as the mode SDCs do, and a check holds every flow SDC port delay to the mode SDCs ([runs/port-delays.rst](runs/port-delays.rst)).
- The partition's DRC repair stage removes the one M1 spacing marker that the router leaves at the same place in every run of this layout ([runs/closure-run-10.rst](runs/closure-run-10.rst)).

Open (the first in [signoff/pending](signoff/pending), the others listed here and in the run records):
- The mask ECO moves the partition's latest register at SS by 3.4 ps (213.2 to 216.6 ps), where the specification asks for no move. The best figure, 0.6 ps, came from a trial on release 1.1's base.
- Flat skew at SS passes by 1.6 ps (98.4 ps against 100 ps). The top's balance and routed trim level arrivals without regard to the register pairs that paths join, and a trial that changed the tree stage's slew target read 115.9 ps ([runs/closure-run-12.rst](runs/closure-run-12.rst)).
- The top keeps 1,222 `BUFx2` delay buffers in its clock tree, 0.788 mW or 17.6% of its logic power (1,064 and 0.642 mW in release 1.1).
- Sign-off's drc checks 36 of the partition's 120 windows. Some mutants survive at a release, where only the design's own testbench counts.

## Tools

The `signoff` command is the project's sign-off, and only its `SIGNOFF PASS` is signed off. The flow also needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, Tcl (`tclsh`), and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`, used in place, never copied).

## Building and testing

`make ci` is the test command of `.ci/run` and CI (at 1c0e573, `ci: 10 passed, 0 failed` in 632 s from a fresh clone with an empty HOME). `make signoff NUM_THREADS=10` rebuilds every level and the mask ECO to GDS, signs them off, runs the project's checks and writes the hand-off, in hours. Other targets are `<stage>-group`, `<stage>-top`, `gds-group`, `views-group`, `gds-top-routed`, `views-top-routed`, `signoff-group`, `signoff-top`, `eco-src`, `eco-layout`, `signoff-eco`, `signoff-top-eco`, `checks`, `checks-eco`, `handoff`, `stage-power-group`, `stage-power-top`, `power-breakdown-group` and `power-breakdown-top`.
