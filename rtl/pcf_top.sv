// Top level of the phase coherence factor combiner.
module pcf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [79:0]  scan_in,
  output logic [79:0]  scan_out,

  input  logic         in0_valid,
  output logic         in0_ready,
  input  logic [127:0] in0_data,
  input  logic         in1_valid,
  output logic         in1_ready,
  input  logic [127:0] in1_data,
  input  logic         in2_valid,
  output logic         in2_ready,
  input  logic [127:0] in2_data,
  input  logic         in3_valid,
  output logic         in3_ready,
  input  logic [127:0] in3_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_last,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  logic             rst_sync_n;
  logic [3:0]       group_rst_n;

  logic [3:0]       group_start;
  logic [3:0]       group_avail;
  logic [3:0]       group_ps_valid;
  logic [3:0][75:0] group_ps_data;

  logic [3:0]       group_cfg_sel;
  logic [3:0]       group_cfg_we;
  logic [3:0][7:0]  group_cfg_addr;
  logic [3:0][31:0] group_cfg_wdata;
  logic [3:0][31:0] group_cfg_rdata;

  logic             point_issue;
  logic             point_bank;
  logic             line_open;
  logic [8:0]       line_length;
  logic [1:0]       drain_line;
  logic [7:0]       drain_index;

  logic [7:0]       n_bank0;
  logic [7:0]       n_bank1;
  logic [21:0]      recip_bank0;
  logic [21:0]      recip_bank1;
  logic [11:0]      gain_bank0;
  logic [11:0]      gain_bank1;

  logic             sum_valid;
  logic             sum_bank;
  logic [22:0]      sum_i;
  logic [22:0]      sum_q;
  logic [18:0]      sum_c;
  logic [18:0]      sum_s;

  logic             record_valid;
  logic [63:0]      record_data;

  logic             read_valid;
  logic [63:0]      read_data;
  logic             read_last;
  logic             queue_pop;

  // RESET
  pcf_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  // One register per partition, placed beside its south pins. The keep
  // attribute stops synthesis from merging the four copies.
  for (genvar g = 0; g < 4; g++) begin : gen_group_reset
    (* keep *)
    always_ff @(posedge clk) begin
      group_rst_n[g] <= rst_sync_n;
    end
  end

  // PARTITIONS
  pcf_group u_group0 (
    .clk       (clk),
    .rst_n     (group_rst_n[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:0]),
    .scan_out  (scan_out[15:0]),
    .in_valid  (in0_valid),
    .in_ready  (in0_ready),
    .in_data   (in0_data),
    .ps_valid  (group_ps_valid[0]),
    .ps_data   (group_ps_data[0]),
    .fp_start  (group_start[0]),
    .fp_avail  (group_avail[0]),
    .cfg_sel   (group_cfg_sel[0]),
    .cfg_we    (group_cfg_we[0]),
    .cfg_addr  (group_cfg_addr[0]),
    .cfg_wdata (group_cfg_wdata[0]),
    .cfg_rdata (group_cfg_rdata[0])
  );

  pcf_group u_group1 (
    .clk       (clk),
    .rst_n     (group_rst_n[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[31:16]),
    .scan_out  (scan_out[31:16]),
    .in_valid  (in1_valid),
    .in_ready  (in1_ready),
    .in_data   (in1_data),
    .ps_valid  (group_ps_valid[1]),
    .ps_data   (group_ps_data[1]),
    .fp_start  (group_start[1]),
    .fp_avail  (group_avail[1]),
    .cfg_sel   (group_cfg_sel[1]),
    .cfg_we    (group_cfg_we[1]),
    .cfg_addr  (group_cfg_addr[1]),
    .cfg_wdata (group_cfg_wdata[1]),
    .cfg_rdata (group_cfg_rdata[1])
  );

  pcf_group u_group2 (
    .clk       (clk),
    .rst_n     (group_rst_n[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[47:32]),
    .scan_out  (scan_out[47:32]),
    .in_valid  (in2_valid),
    .in_ready  (in2_ready),
    .in_data   (in2_data),
    .ps_valid  (group_ps_valid[2]),
    .ps_data   (group_ps_data[2]),
    .fp_start  (group_start[2]),
    .fp_avail  (group_avail[2]),
    .cfg_sel   (group_cfg_sel[2]),
    .cfg_we    (group_cfg_we[2]),
    .cfg_addr  (group_cfg_addr[2]),
    .cfg_wdata (group_cfg_wdata[2]),
    .cfg_rdata (group_cfg_rdata[2])
  );

  pcf_group u_group3 (
    .clk       (clk),
    .rst_n     (group_rst_n[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[63:48]),
    .scan_out  (scan_out[63:48]),
    .in_valid  (in3_valid),
    .in_ready  (in3_ready),
    .in_data   (in3_data),
    .ps_valid  (group_ps_valid[3]),
    .ps_data   (group_ps_data[3]),
    .fp_start  (group_start[3]),
    .fp_avail  (group_avail[3]),
    .cfg_sel   (group_cfg_sel[3]),
    .cfg_we    (group_cfg_we[3]),
    .cfg_addr  (group_cfg_addr[3]),
    .cfg_wdata (group_cfg_wdata[3]),
    .cfg_rdata (group_cfg_rdata[3])
  );

  // Top chains are stitched after synthesis
  assign scan_out[79:64] = 16'd0;

  // REGISTER PORT
  pcf_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_mode   (test_mode),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .group_sel   (group_cfg_sel),
    .group_we    (group_cfg_we),
    .group_addr  (group_cfg_addr),
    .group_wdata (group_cfg_wdata),
    .group_rdata (group_cfg_rdata),
    .line_open   (line_open),
    .line_bank   (point_bank),
    .line_length (line_length),
    .n_bank0     (n_bank0),
    .n_bank1     (n_bank1),
    .recip_bank0 (recip_bank0),
    .recip_bank1 (recip_bank1),
    .gain_bank0  (gain_bank0),
    .gain_bank1  (gain_bank1)
  );

  // READ SCHEDULER
  pcf_sched u_sched (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .group_avail (group_avail),
    .group_start (group_start),
    .line_length (line_length),
    .drain_line  (drain_line),
    .drain_index (drain_index),
    .point_issue (point_issue),
    .point_bank  (point_bank),
    .line_open   (line_open)
  );

  // ADDER TREE
  pcf_adder_tree u_tree (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_mode   (test_mode),
    .group_valid (group_ps_valid),
    .group_data  (group_ps_data),
    .point_issue (point_issue),
    .point_bank  (point_bank),
    .sum_valid   (sum_valid),
    .sum_bank    (sum_bank),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .sum_c       (sum_c),
    .sum_s       (sum_s)
  );

  // COHERENCE AND WEIGHTING
  pcf_coh u_coh (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_mode   (test_mode),
    .in_valid    (sum_valid),
    .in_bank     (sum_bank),
    .in_sum_i    (sum_i),
    .in_sum_q    (sum_q),
    .in_sum_c    (sum_c),
    .in_sum_s    (sum_s),
    .n_bank0     (n_bank0),
    .n_bank1     (n_bank1),
    .recip_bank0 (recip_bank0),
    .recip_bank1 (recip_bank1),
    .gain_bank0  (gain_bank0),
    .gain_bank1  (gain_bank1),
    .out_valid   (record_valid),
    .out_record  (record_data)
  );

  // LINE BUFFER
  pcf_line_buffer u_linebuf (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .test_mode    (test_mode),
    .line_open    (line_open),
    .line_length  (line_length),
    .record_valid (record_valid),
    .record_data  (record_data),
    .queue_pop    (queue_pop),
    .drain_line   (drain_line),
    .drain_index  (drain_index),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_last    (read_last)
  );

  // OUTPUT QUEUE
  pcf_out_queue u_outq (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .test_mode (test_mode),
    .push      (read_valid),
    .push_data (read_data),
    .push_last (read_last),
    .pop       (queue_pop),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last)
  );

`ifndef SYNTHESIS
  // ASSERTIONS
  // Checks start once reset has been seen at three edges in a row, which the
  // power-up state of the synchronizer alone cannot produce.
  logic       checking;
  logic [1:0] reset_seen;

  initial begin
    checking   = 1'b0;
    reset_seen = 2'b00;
  end

  always @(posedge clk) begin
    reset_seen <= {reset_seen[0], ~rst_sync_n};
    if (!rst_sync_n && reset_seen == 2'b11) begin
      checking <= 1'b1;
    end
  end

  // A partition reads a point's last word 7 edges after it samples fp_start,
  // and the line buffer takes the record LATENCY edges after that read.
  localparam int READ_OFFSET = 7;
  localparam int LATENCY     = 43;
  localparam int WRITE_DELAY = READ_OFFSET + LATENCY;

  logic [WRITE_DELAY-1:0] start_history;
  logic                   line_write;

  // The history is cleared by reset, which also drops every point in flight.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start_history <= '0;
    end else begin
      start_history <= {start_history[WRITE_DELAY-2:0], group_start[0]};
    end
  end

  assign line_write = |(u_linebuf.bank_ce & u_linebuf.bank_we);

  always @(posedge clk) begin
    if (rst_sync_n && checking) begin
      assert (line_write == start_history[WRITE_DELAY-1]);
      assert ((group_start == 4'b0000) || (group_start == 4'b1111));
    end
  end
`endif

endmodule
