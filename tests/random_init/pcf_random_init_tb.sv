`timescale 1ns/1ps

module pcf_random_init_tb;

  localparam int RESET_EDGES = 4;             // minimum reset length from the specification
  localparam int MAX_POINTS = 1024;
  localparam int MAX_LINES = 256;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int MAX_REPORTS = 10;
  localparam logic [7:0]  N_RESET = 8'd128;
  localparam logic [11:0] GAIN_RESET = 12'd256;
  localparam logic [8:0]  LINE_LEN_RESET = 9'd256;

  // RANDOM START
  // Every flop model draws its state from this generator at time 0, once
  // seeded is set, so a seed gives the same start on every run.
  integer seed = 1;
  integer run_seed = 1;                       // seed as given, since the draws advance seed
  bit seeded = 1'b0;
  int flops = 0;

  function automatic bit draw();
    flops++;
    return 1'($random(seed));
  endfunction

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   in_valid = '0;
  logic [127:0] in_data [4];
  wire  [3:0]   in_ready;
  logic         out_ready = 1'b1;
  wire          out_valid;
  wire  [63:0]  out_data;
  wire          out_last;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [79:0]  scan_out;

  pcf_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (80'd0),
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

  always #0.5 clk = ~clk;

  // CASE DATA
  string case_path = "tests/cases/workload";
  int points = 0;
  int lines = 0;
  logic [127:0] stim [MAX_POINTS * 32];
  logic [31:0]  line_word [MAX_LINES];
  logic [64:0]  expect_word [MAX_POINTS];
  logic [31:0]  count_word [2];

  // RECORD CHECK
  // Every record is compared with the case, unknown bits included.
  int cycle = 0;
  int records = 0;
  int mismatches = 0;
  bit first_exact = 1'b0;
  bit released = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (released && out_valid !== 1'b0 && out_ready) begin
      if (out_valid !== 1'b1 || records >= points
          || {out_last, out_data} !== expect_word[records]) begin
        mismatches++;
        if (mismatches <= MAX_REPORTS)
          $display("MISMATCH record %0d in cycle %0d: valid %b last %b data %h, expected last %b data %h", records,
                   cycle, out_valid, out_last, out_data, expect_word[records][64], expect_word[records][63:0]);
      end else if (records == 0) begin
        first_exact = 1'b1;
      end
      records++;
    end
  end

  // STREAMS
  bit streaming = 1'b0;
  int sent [4];

  always @(posedge clk)
    for (int g = 0; g < 4; g++)
      if (in_valid[g] && in_ready[g] === 1'b1)
        sent[g]++;

  always @(negedge clk)
    for (int g = 0; g < 4; g++) begin
      in_valid[g] = streaming && sent[g] < points * 8;
      in_data[g] = in_valid[g] ? stim[((sent[g] / 8) * 4 + g) * 8 + sent[g] % 8] : '0;
    end

  // REGISTER PORT
  task automatic write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    do @(posedge clk); while (cfg_ack !== 1'b1 && cycle < TIMEOUT_CYCLES);
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    int limit;
    int line;
    int kept;
    int length;

    limit = 0;
    for (int g = 0; g < 4; g++) begin
      in_data[g] = '0;
      sent[g] = 0;
    end
    void'($value$plusargs("seed=%d", seed));
    run_seed = seed;
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("points=%d", limit));
    seeded = 1'b1;

    $readmemh({case_path, ".count.hex"}, count_word);
    points = int'(count_word[0]);
    lines = int'(count_word[1]);
    $readmemh({case_path, ".lines.hex"}, line_word, 0, lines - 1);
    $readmemh({case_path, ".stim.hex"}, stim, 0, points * 32 - 1);
    $readmemh({case_path, ".expect.hex"}, expect_word, 0, points - 1);

    // The run keeps to the leading lines that share the settings of line 0,
    // whose records then depend on nothing else.
    line = 0;
    kept = 0;
    while (line < lines && line_word[line][28:0] == line_word[0][28:0]) begin
      length = line_word[line][28:20] < 9'd8 ? 8 : line_word[line][28:20] > 9'd256 ? 256 : line_word[line][28:20];
      kept += length;
      line++;
    end
    if (kept < points)
      points = kept;
    if (limit > 0 && limit < points)
      points = limit;

    // reset from power-up, released at a falling edge
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;

    if (line_word[0][7:0] != N_RESET)
      write(16'h0001, 32'(line_word[0][7:0]));
    if (line_word[0][19:8] != GAIN_RESET)
      write(16'h0002, 32'(line_word[0][19:8]));
    if (line_word[0][28:20] != LINE_LEN_RESET)
      write(16'h0003, 32'(line_word[0][28:20]));
    streaming = 1'b1;
    while (records < points && cycle < TIMEOUT_CYCLES)
      @(negedge clk);
    repeat (16) @(negedge clk);

    $display("RANDOM_INIT %s: seed %0d, %0d flops drawn, %0d of %0d records, %0d mismatches, first record %s",
             records == points && mismatches == 0 && first_exact ? "PASS" : "FAIL", run_seed, flops, records, points,
             mismatches, first_exact ? "exact" : "wrong");
    $finish;
  end

endmodule
