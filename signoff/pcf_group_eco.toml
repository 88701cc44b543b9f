include = "signoff/pcf_group.limits.toml"
design = "build/eco/src/designs/pcf_group.json"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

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
