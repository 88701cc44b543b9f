// Ping-pong line buffer between the coherence datapath and the output queue.
module pcf_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        line_open,
  input  logic [8:0]  line_length,

  input  logic        record_valid,
  input  logic [63:0] record_data,

  input  logic        queue_pop,
  output logic [1:0]  drain_line,
  output logic [7:0]  drain_index,

  output logic        read_valid,
  output logic [63:0] read_data,
  output logic        read_last
);

  logic            length_clk;
  logic [1:0]      open_line;
  logic [3:0][8:0] length_queue;  // indexed by line number mod 4

  logic [1:0]      fill_line;
  logic [7:0]      fill_index;
  logic [8:0]      fill_length;
  logic            fill_end;
  logic            fill_bank;

  logic [8:0]      drain_length;
  logic            drain_end;
  logic            drain_bank;
  logic            pending;
  logic            read_blocked;
  logic            read_issue;
  logic [1:0]      credit;

  logic            write_clk;
  logic [63:0]     write_data;
  logic [1:0]      bank_ce;
  logic [1:0]      bank_we;
  logic [7:0]      bank_addr [2];
  logic [63:0]     bank_rdata [2];

  logic            issue_valid;
  logic            issue_bank;
  logic            issue_last;
  logic            macro_valid;
  logic            macro_bank;
  logic            macro_last;
  logic            capture_bank;
  logic [63:0]     capture_data [2];

  // LINE LENGTHS
  // Kept per line until its last record has drained, because the banked
  // LINE_LEN is reloaded two lines later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_line <= 2'd0;
    end else if (line_open) begin
      open_line <= open_line + 2'd1;
    end
  end

  pcf_clock_gate u_length_gate (
    .clk       (clk),
    .en        (line_open),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (!rst_n) begin
      length_queue <= {4{9'd256}};
    end else begin
      length_queue[open_line] <= line_length;
    end
  end

  // FILL SIDE
  assign fill_length = length_queue[fill_line];
  assign fill_end    = ({1'b0, fill_index} == fill_length - 9'd1);
  assign fill_bank   = fill_line[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_line  <= 2'd0;
      fill_index <= 8'd0;
    end else if (record_valid && fill_end) begin
      fill_line  <= fill_line + 2'd1;
      fill_index <= 8'd0;
    end else if (record_valid) begin
      fill_index <= fill_index + 8'd1;
    end
  end

  // DRAIN SIDE
  // A write takes its SRAM in the cycle it needs it and the read on that
  // SRAM waits one cycle. The credit counts reads that the output queue has
  // not yet passed on, so the queue never overflows.
  assign drain_length = length_queue[drain_line];
  assign drain_end    = ({1'b0, drain_index} == drain_length - 9'd1);
  assign drain_bank   = drain_line[0];
  assign pending      = (drain_line != fill_line) | (drain_index != fill_index);
  assign read_blocked = record_valid & (fill_bank == drain_bank);
  assign read_issue   = pending & (credit != 2'd2) & ~read_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_line  <= 2'd0;
      drain_index <= 8'd0;
    end else if (read_issue && drain_end) begin
      drain_line  <= drain_line + 2'd1;
      drain_index <= 8'd0;
    end else if (read_issue) begin
      drain_index <= drain_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 2'd0;
    end else begin
      credit <= credit + {1'b0, read_issue} - {1'b0, queue_pop};
    end
  end

  // SRAM PORT REGISTERS, R+42
  pcf_clock_gate u_write_gate (
    .clk       (clk),
    .en        (record_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= record_data;
  end

  for (genvar b = 0; b < 2; b++) begin : gen_port
    logic write_here;
    logic read_here;

    assign write_here = record_valid & (fill_bank == 1'(b));
    assign read_here  = read_issue & (drain_bank == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce[b]   <= 1'b0;
        bank_we[b]   <= 1'b0;
        bank_addr[b] <= 8'd0;
      end else begin
        bank_ce[b]   <= write_here | read_here;
        bank_we[b]   <= write_here;
        bank_addr[b] <= write_here ? fill_index : drain_index;
      end
    end
  end

  // SRAMS, write at R+43
  pcf_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  pcf_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      macro_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      issue_valid <= read_issue;
      macro_valid <= issue_valid;
      read_valid  <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank   <= drain_bank;
    issue_last   <= drain_end;
    macro_bank   <= issue_bank;
    macro_last   <= issue_last;
    capture_bank <= macro_bank;
    read_last    <= macro_last;
  end

  // Read-data registers sit at the macro pins with no logic in front.
  for (genvar b = 0; b < 2; b++) begin : gen_capture
    logic        capture_clk;
    logic [63:0] capture_word;

    pcf_clock_gate u_capture_gate (
      .clk       (clk),
      .en        (macro_valid & (macro_bank == 1'(b))),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gclk      (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_word <= bank_rdata[b];
    end

    assign capture_data[b] = capture_word;
  end

  assign read_data = capture_bank ? capture_data[1] : capture_data[0];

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
    reset_seen <= {reset_seen[0], ~rst_n};
    if (!rst_n && reset_seen == 2'b11) begin
      checking <= 1'b1;
    end
  end

  // A write into line n may only replace records of line n - 2 that have
  // been read, or indices past that line's end.
  logic [1:0] fill_distance;
  logic [8:0] two_back_length;
  logic       overwrite;

  assign fill_distance   = fill_line - drain_line;
  assign two_back_length = length_queue[fill_line - 2'd2];

  always_comb begin
    case (fill_distance)
      2'd2:    overwrite = (drain_index <= fill_index) && ({1'b0, fill_index} < two_back_length);
      2'd3:    overwrite = ({1'b0, fill_index} < two_back_length);
      default: overwrite = 1'b0;
    endcase
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      if (record_valid) begin
        assert (!overwrite);
      end
      assert (!(queue_pop && credit == 2'd0));
    end
  end
`endif

endmodule
