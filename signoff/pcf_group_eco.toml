include = ["signoff/pcf_group.limits.toml", "$exceptions"]
design = "build/eco/src/designs/pcf_group.json"

# ECO LAYOUT
# eco/layout.mk builds the ECO partition on a copy of the frozen database. Give the folders with
# -D eco=... -D frozen=... when they are not the default ones.
[vars]
eco = "build/pcf_group_eco"
frozen = "build/pcf_group"
exceptions = "signoff/pcf_group_eco.except.toml"

[files]
synth = "$eco/synth/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# The exceptions stand in the included list (see signoff/pcf_group_eco.except.toml).
[frozen]
start = "$frozen/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M7", "M8", "M9"]
reason = "the dead-element mask lands on the routed partition, where outline, pins, macros and every kept cell stay in place and the new flops join the clock tree at the taps that the specification gives"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pcf_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcf_group.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

# PORT BUDGETS
# As for the frozen partition, from the note Partition port budgets.
[[timing.port]]
name = ["in_*"]
input_ns = [-0.040, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["fp_*", "ps_*", "cfg_sel", "cfg_we", "cfg_addr*", "cfg_wdata*", "rst_n"]
input_ns = [-0.025, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["cfg_rdata*"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [-0.040, 0.570]
output_ns = [0.0, 0.570]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement, and the ECO adds its flops to those chains"

# MASK RUNS
# The patched design's own runs are the frozen design's and mask_all, which takes every mask case
# in turn. Each case also runs on its own here, under the name that the specification gives it.
[[extra_bench]]
top = "pcf_top_tb"
files = ["build/eco/src/rtl/pcf_adder_tree.sv", "build/eco/src/rtl/pcf_coh.sv", "build/eco/src/rtl/pcf_csa_tree.sv",
         "build/eco/src/rtl/pcf_line_buffer.sv", "build/eco/src/rtl/pcf_out_queue.sv", "build/eco/src/rtl/pcf_recip.sv",
         "build/eco/src/rtl/pcf_regs.sv", "build/eco/src/rtl/pcf_reset_sync.sv", "build/eco/src/rtl/pcf_sched.sv",
         "build/eco/src/rtl/pcf_sqrt_norm.sv", "build/eco/src/rtl/pcf_sqrt_stage.sv", "build/eco/src/rtl/pcf_top.sv",
         "build/eco/src/tb/pcf_top_tb.sv"]
plusargs = ["+test=mask_channels", "+test=mask_partition", "+test=mask_four", "+test=mask_full_scale",
            "+test=mask_count", "+test=mask_aperture", "+test=mask_line_start", "+test=mask_midline",
            "+test=mask_phase", "+test=mask_reset_read", "+test=mask_reset_write", "+test=mask_registers"]

[[extra_bench]]
top = "pcf_top_tb"
files = ["build/eco/src/rtl/pcf_adder_tree.sv", "build/eco/src/rtl/pcf_coh.sv", "build/eco/src/rtl/pcf_csa_tree.sv",
         "build/eco/src/rtl/pcf_line_buffer.sv", "build/eco/src/rtl/pcf_out_queue.sv", "build/eco/src/rtl/pcf_recip.sv",
         "build/eco/src/rtl/pcf_regs.sv", "build/eco/src/rtl/pcf_reset_sync.sv", "build/eco/src/rtl/pcf_sched.sv",
         "build/eco/src/rtl/pcf_sqrt_norm.sv", "build/eco/src/rtl/pcf_sqrt_stage.sv", "build/eco/src/rtl/pcf_top.sv",
         "build/eco/src/tb/pcf_top_tb.sv"]
plusargs = ["+test=mask_workload"]

# GATE MONITORS
# As for the frozen partition, with the five new clock gates watched as well.
[[extra_bench]]
top = "pcf_top_tb"
files = ["build/eco/src/rtl/pcf_adder_tree.sv", "build/eco/src/rtl/pcf_coh.sv", "build/eco/src/rtl/pcf_csa_tree.sv",
         "build/eco/src/rtl/pcf_line_buffer.sv", "build/eco/src/rtl/pcf_out_queue.sv", "build/eco/src/rtl/pcf_recip.sv",
         "build/eco/src/rtl/pcf_regs.sv", "build/eco/src/rtl/pcf_reset_sync.sv", "build/eco/src/rtl/pcf_sched.sv",
         "build/eco/src/rtl/pcf_sqrt_norm.sv", "build/eco/src/rtl/pcf_sqrt_stage.sv", "build/eco/src/rtl/pcf_top.sv",
         "build/eco/src/tb/pcf_top_tb.sv", "tests/gate_check/pcf_gate_monitor.sv"]
plusargs = ["+test=workload +gate_check", "+test=stream_rates +gate_check", "+test=mask_workload +gate_check"]
