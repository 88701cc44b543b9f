// Pair of lane accumulators that restart on the first channel of a focal point.
module pcf_accum #(
  parameter int IN_WIDTH = 12,
  parameter int SUM_WIDTH = 15
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic signed [IN_WIDTH-1:0]  in_a,
  input  logic                        in_a_negative,
  input  logic signed [IN_WIDTH-1:0]  in_b,
  input  logic                        in_b_negative,
  output logic signed [SUM_WIDTH-1:0] sum_a,
  output logic signed [SUM_WIDTH-1:0] sum_b
);

  logic [SUM_WIDTH-1:0] base_a;
  logic [SUM_WIDTH-1:0] base_b;
  logic [SUM_WIDTH-1:0] addend_a;
  logic [SUM_WIDTH-1:0] addend_b;
  logic                 gated_clk;

  // RESTART AND ADD
  // A negated input is added as its one's complement with the carry in placed below the operands,
  // which keeps the loop to one adder.
  assign base_a = in_first ? '0 : sum_a;
  assign base_b = in_first ? '0 : sum_b;
  assign addend_a = SUM_WIDTH'(in_a) ^ {SUM_WIDTH{in_a_negative}};
  assign addend_b = SUM_WIDTH'(in_b) ^ {SUM_WIDTH{in_b_negative}};

  pcf_clock_gate u_gate (
    .clk       (clk),
    .en        (in_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    sum_a <= SUM_WIDTH'(({base_a, in_a_negative} + {addend_a, in_a_negative}) >> 1);
    sum_b <= SUM_WIDTH'(({base_b, in_b_negative} + {addend_b, in_b_negative}) >> 1);
  end

endmodule
