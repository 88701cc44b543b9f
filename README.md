# Plumbago-PCF

Plumbago-PCF is the phase coherence factor combiner of a 128-channel ultrasound receive beamformer, in ASAP7 at 1.06 GHz (943 ps). Four hardened partitions (`pcf_group`, four 256x64 SRAMs each) find each sample's phase with a pipelined CORDIC and send one partial sum per focal point to the top (`pcf_top`). The top turns the circular variance of the four sums into a clamped weight, weights the coherent sum and buffers one line in two SRAMs, one focal point every 8 cycles.

<img src="runs/pcf_top_routed.png" alt="pcf_top routed in the eighth closure run" width="480">

## Targets and measured results

Release 1.1 (commit c39dd0a, records up to fcd0404) is signed off against the limits below. Figures are from its eighth closure run (`make signoff` at c39dd0a, [runs/closure-run-8.rst](runs/closure-run-8.rst)) unless a row names another run. Release 1.0 is commit f63b67c, with figures from the sixth closure run at d588768. [runs/releases.rst](runs/releases.rst) keeps both in full.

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
| clock-tree slew | sign-off's 60 ps at TT at register clock pins; the SDC's 80 ps at every tree pin, every corner (from release 1.2) | sign-off clock checks pass: 46.75 ps at TT in `pcf_group` (46.85 ps ECO partition), 34.79 ps in `pcf_top`; flat 114.4 ps at SS in the top, over the SDC's 80 ps (partition 68.6 ps) | group-signoff-14, eco-signoff-7, top-signoff-10, `make clock-report-*` ([runs/clock-slew.rst](runs/clock-slew.rst)) |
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

## Status

Main is release 1.2 in progress and is not signed off. Release 1.1 (commit c39dd0a) is the signed-off release, and the table above gives its figures. Release 1.0 is commit f63b67c.

Release 1.2 on main, run as trials in a working build folder (not a clean `make signoff`):
- The partition outline is derived again at 54% starting utilisation: 114.48 x 93.96 um, 10,757 um² against the 10,850 um² limit (12,632 um² in release 1.1). Its own sign-off run on trial H gives logic power 12.285 mW against 13.0 mW, setup +29.1 ps and hold +7.2 ps ([runs/outline-1.2.rst](runs/outline-1.2.rst)).
- The top's die follows it: 531.79 x 147.69 um, 78,540 um² against 80,500 um² (87,998 um² in release 1.1). Sign-off's timing of the routed top on trial H's partition passes (setup +6.4 ps, hold +5.3 ps).
- The SDCs limit clock slew to 80 ps at every tree pin, the flat clock report judges it, and the flow builds both trees to it ([runs/clock-slew.rst](runs/clock-slew.rst)).
- Global route, the routed repair and the final report read the constraints again once parasitics are in, and the routed repair keeps an 18 ps hold margin ([runs/hold-margin.rst](runs/hold-margin.rst)). Trial I, the partition with the slew limit and the hold change (margin 15 ps), reads setup +19.3 ps and hold +13.6 ps at FF in sign-off's timing, with logic power 12.307 mW.
- The mask ECO keeps its new wires off the frozen clock wires ([runs/eco-clock-range.rst](runs/eco-clock-range.rst)).
- The outlines were reviewed (design review rows O-1 to O-9).

Open ([signoff/pending](signoff/pending)):
- No clean `make signoff` and no `signoff run --release` of release 1.2 has run. The top's die-area goal stays listed until the top's sign-off run measures it, and the flat clock report has not run on a layout built with the slew limit.
- The mask ECO still moves the partition's insertion range by 0.6 ps (latest) and 0.2 ps (earliest) at SS on release 1.1's base (eco-signoff-9), where the specification asks for no move.
- One sign-off routing marker (M1 spacing at a router patch) on trial H's partition, which the router did not see.
- The top's delay chains stay (1,011 `BUFx2` at 0.752 mW on trial H's top, 1,064 at 0.642 mW in release 1.1), sign-off's drc checks 36 of the partition's 143 windows, and some mutants survive at a release (release-1.1).

## Tools

The `signoff` command is the project's sign-off, and only its `SIGNOFF PASS` is signed off. The flow also needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`, used in place, never copied).

## Building and testing

`make ci` is the test command of `.ci/run` and CI (at 0d9a26e, `ci: 10 passed, 0 failed` in 892 s from a fresh clone with an empty HOME). `make signoff NUM_THREADS=10` rebuilds every level and the mask ECO to GDS, signs them off, runs the project's checks and writes the hand-off, in hours. Other targets are `<stage>-group`, `<stage>-top`, `gds-group`, `views-group`, `gds-top-routed`, `views-top-routed`, `signoff-group`, `signoff-top`, `eco-src`, `eco-layout`, `signoff-eco`, `signoff-top-eco`, `checks`, `checks-eco`, `handoff`, `stage-power-group`, `stage-power-top`, `power-breakdown-group` and `power-breakdown-top`.
