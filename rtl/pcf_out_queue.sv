// Two-entry output queue toward the scan converter.
module pcf_out_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        pop,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last
);

  logic        head_valid;
  logic        tail_valid;
  logic [63:0] tail_data;
  logic        tail_last;

  logic        head_free;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;

  // HANDSHAKE
  // out_valid is dropped as soon as the synchronized reset is asserted, so no
  // record is taken while the queue is being cleared.
  assign out_valid = head_valid & rst_n;
  assign pop       = out_valid & out_ready;

  // OCCUPANCY
  // The line buffer pushes only with a free credit, so a push never meets a
  // full queue that is not popped.
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (tail_valid | push);
  assign tail_load = push & ((head_valid & ~tail_valid & ~pop) | (tail_valid & pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= tail_valid | push;
      end
      if (tail_valid) begin
        tail_valid <= ~pop | push;
      end else begin
        tail_valid <= head_valid & ~pop & push;
      end
    end
  end

  // HEAD, driving the output pins
  pcf_clock_gate u_head_gate (
    .clk       (clk),
    .en        (head_load),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      out_data <= tail_data;
    end else begin
      out_data <= push_data;
    end
  end

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (tail_valid) begin
      out_last <= tail_last;
    end else begin
      out_last <= push_last;
    end
  end

  // TAIL
  pcf_clock_gate u_tail_gate (
    .clk       (clk),
    .en        (tail_load),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= push_data;
    tail_last <= push_last;
  end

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

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(push && tail_valid && !pop));
    end
  end
`endif

endmodule
