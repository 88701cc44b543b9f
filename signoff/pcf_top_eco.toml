include = "signoff/pcf_top.limits.toml"
design = "build/eco/src/design.json"

# The patched design's own runs are the frozen design's and mask_all, which takes every mask case
# in turn. The partition's configuration runs each case on its own as well.

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]
