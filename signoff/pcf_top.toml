include = "signoff/pcf_top.limits.toml"
design = "design.json"

[files]
synth = "build/pcf_top/synth.v"
odb = "build/pcf_top/final.odb"
gds = "build/pcf_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pcf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcf_top.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[macro]]
name = "pcf_group"
lef = "build/pcf_group/views/pcf_group.lef"
gds = "build/pcf_group/views/pcf_group.gds"
lib = { slow = "build/pcf_group/views/pcf_group_slow.lib", typical = "build/pcf_group/views/pcf_group_typical.lib", fast = "build/pcf_group/views/pcf_group_fast.lib" }

# TIMING
[timing]
max_delay_ns = 0.943           # raw reset to the synchroniser

[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Functional ports keep their budgets in shift mode, so hold is the same in both modes.
[[timing.port]]
name = ["in*"]
modes = ["shift"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["clk", "rst_n", "in*", "out_*", "cfg_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# RESET
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset is asynchronous to clk and enters u_rst_sync, two plain flops outside the scan chains"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the reset still passes only through u_rst_sync, whose flops are left out of the chains"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own 16 chains are swapped in and stitched after placement, and the partition chains pass through it"

# POWER
# Bump model: VDD and VSS bumps on M9 in alternating columns 25 um apart, so each rail's bumps are
# 50 um apart both ways, and each bump is a 16 um pad fed as four points along the M9 straps under
# it. The list of points is generated once the die outline and the M9 straps are fixed.
[power]
mode = "func"
