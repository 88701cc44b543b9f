// Pipelined vectoring CORDIC that returns the phase of a pre-rotated sample.
module pcf_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_zero,
  input  logic               in_half,
  input  logic signed [16:0] in_x,
  input  logic signed [16:0] in_y,
  input  logic [3:0]         in_shift,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic               out_zero,
  output logic [9:0]         out_phase     // 1024 steps a turn
);

  localparam int ITERATIONS = 10;
  localparam int STAGES = ITERATIONS - 2;

  // atan(2^-i) in steps of 2^-14 of a turn
  function automatic logic [13:0] alpha(input int iteration);
    case (iteration)
      0:       return 14'd2048;
      1:       return 14'd1209;
      2:       return 14'd639;
      3:       return 14'd324;
      4:       return 14'd163;
      5:       return 14'd81;
      6:       return 14'd41;
      7:       return 14'd20;
      8:       return 14'd10;
      default: return 14'd5;
    endcase
  endfunction

  logic               valid [STAGES+1];
  logic               first [STAGES+1];
  logic               last  [STAGES+1];
  logic               zero  [STAGES+1];
  logic signed [18:0] x     [STAGES+1];
  logic signed [18:0] y     [STAGES+1];

  // Stage k takes the half turn and k directions and appends its own, so each field is one bit
  // wider than the one before it. The fields are packed end to end.
  function automatic int field(input int stage);
    return stage * (stage + 1) / 2;
  endfunction

  logic [field(STAGES+1)-1:0] directions;

  // NORMALISATION
  // A shifted sample fits 16 bits unless the shift is zero, so only the low 16 bits go through the
  // shifter and the sign bit comes straight from the input register. Iteration 0 then steers on a
  // sign that does not wait for the shifter.
  logic [15:0] shifted_x;
  logic [15:0] shifted_y;

  assign shifted_x = in_x[15:0] << in_shift;
  assign shifted_y = in_y[15:0] << in_shift;

  // PIPELINE INPUT
  assign valid[0] = in_valid;
  assign first[0] = in_first;
  assign last[0] = in_last;
  assign zero[0] = in_zero;
  assign x[0] = 19'(signed'({in_x[16], shifted_x}));
  assign y[0] = 19'(signed'({in_y[16], shifted_y}));
  assign directions[0] = in_half;

  // ITERATIONS 0 TO 7
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    pcf_cordic_stage #(
      .SHIFT (stage)
    ) u_stage (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .in_valid       (valid[stage]),
      .in_first       (first[stage]),
      .in_last        (last[stage]),
      .in_zero        (zero[stage]),
      .in_x           (x[stage]),
      .in_y           (y[stage]),
      .in_directions  (directions[field(stage) +: stage + 1]),
      .out_valid      (valid[stage+1]),
      .out_first      (first[stage+1]),
      .out_last       (last[stage+1]),
      .out_zero       (zero[stage+1]),
      .out_x          (x[stage+1]),
      .out_y          (y[stage+1]),
      .out_directions (directions[field(stage + 1) +: stage + 2])
    );
  end

  // ITERATIONS 8 AND 9 AND ROUNDING
  // Only the sign of y after iteration 8 is needed. Both possible angles after iteration 9, with the
  // rounding constant folded in, are formed beside that adder and selected by its sign.
  logic               negative;
  logic signed [18:0] x_step;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]        y_last;
  logic [13:0]        angle_up;
  logic [13:0]        angle_down;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STAGES:0]    last_directions;
  logic [STAGES:0]    turned_down;      // iterations 0 to 8
  logic [13:0]        rise [STAGES+1];
  logic               gated_clk;

  assign negative = y[STAGES][18];
  assign x_step = x[STAGES] >>> 8;
  assign y_last = {y[STAGES], !negative} + {x_step ^ {19{!negative}}, !negative};

  // ANGLE
  // The angle, rounding constant included, starts as if every iteration had turned down and gains
  // twice the ALPHA of each one that turned up. Every term is then zero or a constant with a few set
  // bits, so the sum takes few adders.
  function automatic logic [13:0] all_down();
    logic [13:0] sum;
    sum = 14'd8;
    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      sum = sum - alpha(iteration);
    end
    return sum;
  endfunction

  assign last_directions = directions[field(STAGES) +: STAGES + 1];
  assign turned_down = {negative, last_directions[STAGES:1]};

  for (genvar iteration = 0; iteration <= STAGES; iteration++) begin : gen_rise
    assign rise[iteration] = turned_down[iteration] ? 14'd0 : alpha(iteration) << 1;
  end

  always_comb begin
    angle_down = {last_directions[0], 13'd0} + all_down();
    for (int iteration = 0; iteration <= STAGES; iteration++) begin
      angle_down = angle_down + rise[iteration];
    end
  end

  assign angle_up = angle_down + (alpha(ITERATIONS - 1) << 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[STAGES];
    end
  end

  pcf_clock_gate u_gate (
    .clk       (clk),
    .en        (valid[STAGES]),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_first <= first[STAGES];
    out_last <= last[STAGES];
    out_zero <= zero[STAGES];
    out_phase <= y_last[19] ? angle_down[13:4] : angle_up[13:4];
  end

endmodule
