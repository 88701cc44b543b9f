include = ["signoff/pcf_top.limits.toml", "signoff/pcf_top.assembly.toml"]
design = "design.json"

# The routed partition's views, or its placed ones (-D views=placed) for the early run in CI.
[vars]
views = "final"
partition = "build/pcf_group"
partition_run = "pcf_group"
