// Channel-group partition of 32 channels: sample buffer, phase lanes and lane combiner.
module pcf_group #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  output logic         ps_valid,
  output logic [75:0]  ps_data,
  input  logic         fp_start,
  output logic         fp_avail,
  input  logic         cfg_sel,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  // LANE COUNT
  // Only the four-lane build is implemented. The plan allows two to four lanes, and a
  // build with another count would elaborate into a wrong partition, so it is refused here.
  if (LANES != 4) begin : gen_lanes_refused
    $error("pcf_group: LANES = %0d, only 4 lanes are implemented", LANES);
  end

  // SCAN
  // Chains are stitched into the netlist after synthesis.
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = 16'd0;

  // WRITE PATH
  logic                   write_pending;
  logic [7:0]             write_addr;
  logic [LANES-1:0][63:0] write_data;
  logic                   write_taken;
  logic                   slot_free;
  logic [6:0]             slots_in_use;

  pcf_write_path #(
    .LANES (LANES)
  ) u_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .write_taken   (write_taken),
    .slot_free     (slot_free),
    .write_pending (write_pending),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .slots_in_use  (slots_in_use)
  );

  // READ SEQUENCER
  logic       sram_ce;
  logic       sram_we;
  logic [7:0] sram_addr;
  logic       read_done;
  logic       word_valid;
  logic       word_first;
  logic       word_last;
  logic [6:0] slots_complete;

  pcf_read_seq u_readseq (
    .clk            (clk),
    .rst_n          (rst_n),
    .fp_start       (fp_start),
    .fp_avail       (fp_avail),
    .write_pending  (write_pending),
    .write_addr     (write_addr),
    .write_taken    (write_taken),
    .slot_free      (slot_free),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .read_done      (read_done),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .word_last      (word_last),
    .slots_complete (slots_complete)
  );

  // LANES
  logic [LANES-1:0][18:0] lane_sum_i;
  logic [LANES-1:0][18:0] lane_sum_q;
  logic [LANES-1:0][14:0] lane_sum_cos;
  logic [LANES-1:0][14:0] lane_sum_sin;

  // The lanes run in lockstep, so lane 0's flags time the combiner for all of them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]       lane_iq_ready;
  logic [LANES-1:0]       lane_phase_last;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [63:0] rdata;
    logic [63:0] word;

    pcf_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (write_data[lane]),
      .rdata (rdata)
    );

    pcf_read_reg u_rdreg (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (read_done),
      .rdata     (rdata),
      .word      (word)
    );

    pcf_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .word_valid   (word_valid),
      .word_first   (word_first),
      .word_last    (word_last),
      .word         (word),
      .sum_i        (lane_sum_i[lane]),
      .sum_q        (lane_sum_q[lane]),
      .iq_ready     (lane_iq_ready[lane]),
      .sum_cos      (lane_sum_cos[lane]),
      .sum_sin      (lane_sum_sin[lane]),
      .phase_last   (lane_phase_last[lane])
    );
  end

  // COMBINER
  pcf_combiner u_combiner (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .lane_sum_i   (lane_sum_i),
    .lane_sum_q   (lane_sum_q),
    .lane_sum_cos (lane_sum_cos),
    .lane_sum_sin (lane_sum_sin),
    .iq_ready     (lane_iq_ready[0]),
    .phase_last   (lane_phase_last[0]),
    .ps_valid     (ps_valid),
    .ps_data      (ps_data)
  );

  // CONFIGURATION
  pcf_group_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .cfg_sel        (cfg_sel),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .slots_complete (slots_complete),
    .slots_in_use   (slots_in_use)
  );

endmodule
