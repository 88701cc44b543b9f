include = ["signoff/pcf_top.limits.toml", "signoff/pcf_top.assembly.toml"]
design = "build/eco/src/design.json"

# The frozen top's layout with the ECO partition's views, GDS and sign-off run. CI judges the
# patched RTL alone, against the frozen partition's placed views
# (-D partition=build/pcf_group -D views=placed).
[vars]
views = "final"
partition = "build/pcf_group_eco"
partition_run = "pcf_group_eco"
# The top's own layout streamed with the ECO partition's GDS (make gds-top-eco). The frozen top's GDS
# holds the frozen partition's drawing, which the ECO partition's abstract does not match.
top_gds = "build/pcf_top_eco/final.gds"

# The patched design's own runs are the frozen design's and mask_all, which takes every mask case
# in turn. The partition's configuration runs each case on its own as well.

# GATE MONITORS
# As for the frozen top, with the patched partition's new clock gates watched as well.
[[extra_bench]]
top = "pcf_top_tb"
files = ["build/eco/src/tb/pcf_top_tb.sv", "tests/gate_check/pcf_gate_monitor.sv"]
plusargs = ["+test=workload +gate_check", "+test=stream_rates +gate_check", "+test=mask_workload +gate_check"]
