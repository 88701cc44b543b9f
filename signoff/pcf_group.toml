include = "signoff/pcf_group.limits.toml"
design = "designs/pcf_group.json"

[files]
synth = "build/pcf_group/synth.v"
odb = "build/pcf_group/final.odb"
gds = "build/pcf_group/final.gds"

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
# Derived from the top floorplan in the note Partition port budgets, and held in every mode.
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

# The read data is captured at the register port in the west, up to about 400 um away.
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
reason = "scan flops are swapped in and stitched into 16 chains after placement, so the synthesised netlist has no chains"

# GATE MONITORS
# The main bench sees only the top's ports. This run binds a monitor into every clock gate cell,
# which the main bench may not do, to catch gates that run while their unit is idle.
[[extra_bench]]
top = "pcf_top_tb"
files = ["rtl/pcf_adder_tree.sv", "rtl/pcf_coh.sv", "rtl/pcf_csa_tree.sv", "rtl/pcf_line_buffer.sv",
         "rtl/pcf_out_queue.sv", "rtl/pcf_recip.sv", "rtl/pcf_regs.sv", "rtl/pcf_reset_sync.sv", "rtl/pcf_sched.sv",
         "rtl/pcf_sqrt_norm.sv", "rtl/pcf_sqrt_stage.sv", "rtl/pcf_top.sv", "tb/pcf_top_tb.sv",
         "tests/gate_check/pcf_gate_monitor.sv"]
plusargs = ["+test=workload +gate_check", "+test=stream_rates +gate_check"]
