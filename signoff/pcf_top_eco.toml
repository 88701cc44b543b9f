include = ["signoff/pcf_top.limits.toml", "signoff/pcf_top.assembly.toml"]
design = "build/eco/src/design.json"

# The frozen top's layout with the ECO partition's views, GDS and sign-off run. CI judges the
# patched RTL alone, against the frozen partition's placed views
# (-D partition=build/pcf_group -D views=placed).
[vars]
views = "final"
partition = "build/pcf_group_eco"
partition_run = "pcf_group_eco"

# The patched design's own runs are the frozen design's and mask_all, which takes every mask case
# in turn. The partition's configuration runs each case on its own as well.
