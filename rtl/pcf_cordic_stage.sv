// One vectoring CORDIC iteration with its pipeline register.
module pcf_cordic_stage #(
  parameter int SHIFT = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_zero,
  input  logic signed [18:0] in_x,
  input  logic signed [18:0] in_y,
  input  logic [SHIFT:0]     in_directions,    // bit 0 the half turn, bit i + 1 iteration i turned down
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic               out_zero,
  output logic signed [18:0] out_x,
  output logic signed [18:0] out_y,
  output logic [SHIFT+1:0]   out_directions
);

  logic               negative;
  logic signed [18:0] x_step;
  logic signed [18:0] y_step;
  logic               gated_clk;

  // ITERATION
  // Each add or subtract is one adder whose carry in sits below the operands, so it maps to a single
  // carry tree rather than an adder, a subtractor and a select.
  assign negative = in_y[18];
  assign x_step = in_y >>> SHIFT;
  assign y_step = in_x >>> SHIFT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  pcf_clock_gate u_gate (
    .clk       (clk),
    .en        (in_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_first <= in_first;
    out_last <= in_last;
    out_zero <= in_zero;
    out_x <= 19'(({in_x, negative} + {x_step ^ {19{negative}}, negative}) >> 1);
    out_y <= 19'(({in_y, !negative} + {y_step ^ {19{!negative}}, !negative}) >> 1);
    out_directions <= {negative, in_directions};
  end

endmodule
