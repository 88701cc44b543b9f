`timescale 1ns/1ps

module pcf_top_x_tb;

  localparam int X_EDGES = 3;                 // edges with rst_n unknown before the reset
  localparam int RESET_EDGES = 4;             // minimum reset length from the specification
  localparam int POINTS = 8;
  localparam int BEATS = 8 * POINTS;
  localparam int LINE_LENGTH = 8;
  localparam int ACCESSES = 5;
  localparam int TIMEOUT_CYCLES = 3000;
  localparam int MAX_REPORTS = 20;

  // DUT
  // Every input starts unknown. Data inputs stay unknown whenever they are
  // not qualified by their valid or request.
  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         scan_en = 1'bx;
  logic         test_mode = 1'bx;
  logic [3:0]   in_valid = 'x;
  logic [127:0] in_data [4];
  wire  [3:0]   in_ready;
  logic         out_ready = 1'bx;
  wire          out_valid;
  wire  [63:0]  out_data;
  wire          out_last;
  logic         cfg_req = 1'bx;
  logic         cfg_we = 1'bx;
  logic [15:0]  cfg_addr = 'x;
  logic [31:0]  cfg_wdata = 'x;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [79:0]  scan_out;

  pcf_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({80{scan_en}}),
    .scan_out  (scan_out),
    .in0_valid (in_valid[0]),
    .in0_ready (in_ready[0]),
    .in0_data  (in_data[0]),
    .in1_valid (in_valid[1]),
    .in1_ready (in_ready[1]),
    .in1_data  (in_data[1]),
    .in2_valid (in_valid[2]),
    .in2_ready (in_ready[2]),
    .in2_data  (in_data[2]),
    .in3_valid (in_valid[3]),
    .in3_ready (in_ready[3]),
    .in3_data  (in_data[3]),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // PARTITION CONTROL OUTPUTS
  wire [3:0] group_ps_valid = {dut.u_group3.ps_valid, dut.u_group2.ps_valid,
                               dut.u_group1.ps_valid, dut.u_group0.ps_valid};
  wire [3:0] group_fp_avail = {dut.u_group3.fp_avail, dut.u_group2.fp_avail,
                               dut.u_group1.fp_avail, dut.u_group0.fp_avail};
  wire [3:0] group_in_ready = {dut.u_group3.in_ready, dut.u_group2.in_ready,
                               dut.u_group1.in_ready, dut.u_group0.in_ready};

  always #0.5 clk = ~clk;

  // UNKNOWN CHECK
  // From the falling edge after the last reset edge on, every control output
  // must be 0 or 1 in every cycle.
  int cycle = 0;
  int checked = 0;
  int unknown = 0;
  int records = 0;
  int lasts = 0;
  int acks = 0;
  bit checking = 1'b0;

  // Unknown data in a transfer is counted apart. A gate-level model can show
  // it where reconverging logic hides a known value (X pessimism).
  int data_unknown = 0;

  task automatic note(string what);
    data_unknown++;
    if (data_unknown <= MAX_REPORTS)
      $display("DATA UNKNOWN %s in cycle %0d", what, cycle);
  endtask

  task automatic report(string what);
    unknown++;
    if (unknown <= MAX_REPORTS)
      $display("UNKNOWN %s in cycle %0d", what, cycle);
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked++;
      if ($isunknown(in_ready)) report($sformatf("in_ready %b", in_ready));
      if ($isunknown(out_valid)) report("out_valid");
      if ($isunknown(out_last)) report("out_last");
      if ($isunknown(cfg_ack)) report("cfg_ack");
      if ($isunknown(group_in_ready)) report($sformatf("partition in_ready %b", group_in_ready));
      if ($isunknown(group_ps_valid)) report($sformatf("partition ps_valid %b", group_ps_valid));
      if ($isunknown(group_fp_avail)) report($sformatf("partition fp_avail %b", group_fp_avail));
      if (out_valid === 1'b1 && $isunknown(out_data)) note("out_data of a record");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) note("cfg_rdata in an ack cycle");
    end
  end

  always @(posedge clk) begin
    if (checking && out_valid === 1'b1 && out_ready === 1'b1) begin
      records++;
      lasts += out_last === 1'b1;
    end
    if (checking && cfg_ack === 1'b1)
      acks++;
  end

  // SAMPLE STREAMS
  // Each stream sends BEATS beats as fast as it is allowed, with known samples.
  bit streaming = 1'b0;
  int sent [4];

  always @(posedge clk) begin
    for (int g = 0; g < 4; g++)
      if (in_valid[g] === 1'b1 && in_ready[g] === 1'b1)
        sent[g]++;
  end

  always @(negedge clk) begin
    if (streaming) begin
      for (int g = 0; g < 4; g++) begin
        if (sent[g] < BEATS) begin
          in_valid[g] = 1'b1;
          for (int slot = 0; slot < 4; slot++)
            in_data[g][32 * slot +: 32] = {16'(1000 * g + 97 * sent[g] + 13 * slot), 16'(300 - 41 * sent[g] + slot)};
        end else begin
          in_valid[g] = 1'b0;
          in_data[g] = 'x;
        end
      end
    end
  end

  // REGISTER PORT
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 'x;
    do @(posedge clk); while (cfg_ack !== 1'b1 && cycle < TIMEOUT_CYCLES);
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_we = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
  endtask

  // SEQUENCE
  initial begin
    for (int g = 0; g < 4; g++) begin
      in_data[g] = 'x;
      sent[g] = 0;
    end
    repeat (X_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    in_valid = '0;
    out_ready = 1'b0;
    cfg_req = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (8) @(negedge clk);
    out_ready = 1'b1;
    access(1'b1, 16'h0003, LINE_LENGTH);
    access(1'b0, 16'h0000, 'x);
    access(1'b0, 16'h0100, 'x);
    access(1'b1, 16'h0301, 32'h1234_5678);
    streaming = 1'b1;
    while (records < POINTS && cycle < TIMEOUT_CYCLES)
      @(negedge clk);
    access(1'b0, 16'h0301, 'x);
    repeat (16) @(negedge clk);

    // The traffic must have run for the second check to mean anything.
    $display("X_CHECK %s: %0d cycles checked, %0d unknown controls, %0d unknown data, %0d records, %0d with out_last, %0d acks",
             unknown == 0 && records == POINTS && lasts == POINTS / LINE_LENGTH && acks == ACCESSES ? "PASS" : "FAIL",
             checked, unknown, data_unknown, records, lasts, acks);
    $finish;
  end

endmodule
