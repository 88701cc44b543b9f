include = ["signoff/pcf_top.limits.toml", "signoff/pcf_top.assembly.toml"]
design = "design.json"

# The routed partition's views, or its placed ones (-D views=placed) for the early run in CI.
[vars]
views = "final"
partition = "build/pcf_group"
partition_run = "pcf_group"
top_gds = "build/pcf_top/final.gds"

# GATE MONITORS
# The main bench sees only the top's ports. These runs bind a monitor into every clock gate cell,
# which the main bench may not do, to catch gates that run while their unit is idle or stop in reset.
[[extra_bench]]
top = "pcf_top_tb"
files = ["tb/pcf_top_tb.sv", "tests/gate_check/pcf_gate_monitor.sv"]
plusargs = ["+test=workload +gate_check", "+test=stream_rates +gate_check"]
