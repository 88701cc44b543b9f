{
  "top": "pcf_group",
  "files": [
    "rtl/pcf_accum.sv",
    "rtl/pcf_clock_gate.sv",
    "rtl/pcf_combiner.sv",
    "rtl/pcf_cordic.sv",
    "rtl/pcf_cordic_stage.sv",
    "rtl/pcf_group_regs.sv",
    "rtl/pcf_lane.sv",
    "rtl/pcf_phasor.sv",
    "rtl/pcf_read_reg.sv",
    "rtl/pcf_read_seq.sv",
    "rtl/pcf_serializer.sv",
    "rtl/pcf_sine_table.sv",
    "rtl/pcf_sram_256x64.sv",
    "rtl/pcf_write_path.sv",
    "rtl/pcf_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pcf_top_tb",
    "files": [
      "rtl/pcf_adder_tree.sv",
      "rtl/pcf_coh.sv",
      "rtl/pcf_csa_tree.sv",
      "rtl/pcf_line_buffer.sv",
      "rtl/pcf_out_queue.sv",
      "rtl/pcf_recip.sv",
      "rtl/pcf_regs.sv",
      "rtl/pcf_reset_sync.sv",
      "rtl/pcf_sched.sv",
      "rtl/pcf_sqrt_norm.sv",
      "rtl/pcf_sqrt_stage.sv",
      "rtl/pcf_top.sv",
      "tb/pcf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=stream_rates",
      "+test=midline_writes",
      "+test=short_lines",
      "+test=coherence",
      "+test=reset_traffic",
      "+test=reset_min",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcf_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tests/models/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcf_group/config.mk",
    "sdc": [
      "constraints/pcf_group.flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
