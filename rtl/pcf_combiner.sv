// Lane combiner that forms the partition's partial-sum record.
module pcf_combiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [3:0][18:0] lane_sum_i,
  input  logic [3:0][18:0] lane_sum_q,
  input  logic [3:0][14:0] lane_sum_cos,
  input  logic [3:0][14:0] lane_sum_sin,
  input  logic             iq_ready,
  input  logic             phase_last,
  output logic             ps_valid,
  output logic [75:0]      ps_data
);

  logic fold_step;
  logic lookup_step;
  logic record_step;

  // RECORD TIMING
  // The lanes have a fixed latency, so the record is timed from the cycle in which the last channel
  // leaves the CORDIC of lane 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_step <= 1'b0;
      lookup_step <= 1'b0;
      record_step <= 1'b0;
      ps_valid <= 1'b0;
    end else begin
      fold_step <= phase_last;
      lookup_step <= fold_step;
      record_step <= lookup_step;
      ps_valid <= record_step;
    end
  end

  // COHERENT SUM
  // The coherent sums are complete eleven cycles before the phasor sums. The pair registers keep them
  // for eight cycles, and the total registers take them before the next focal point overwrites the pairs.
  logic               iq_pair_clk;
  logic               iq_total_clk;
  logic signed [19:0] pair_i [2];
  logic signed [19:0] pair_q [2];
  logic signed [20:0] total_i;
  logic signed [20:0] total_q;

  pcf_clock_gate u_iq_pair_gate (
    .clk       (clk),
    .en        (iq_ready),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (iq_pair_clk)
  );

  always_ff @(posedge iq_pair_clk) begin
    pair_i[0] <= 20'(signed'(lane_sum_i[0])) + 20'(signed'(lane_sum_i[1]));
    pair_i[1] <= 20'(signed'(lane_sum_i[2])) + 20'(signed'(lane_sum_i[3]));
    pair_q[0] <= 20'(signed'(lane_sum_q[0])) + 20'(signed'(lane_sum_q[1]));
    pair_q[1] <= 20'(signed'(lane_sum_q[2])) + 20'(signed'(lane_sum_q[3]));
  end

  pcf_clock_gate u_iq_total_gate (
    .clk       (clk),
    .en        (phase_last),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (iq_total_clk)
  );

  always_ff @(posedge iq_total_clk) begin
    total_i <= 21'(pair_i[0]) + 21'(pair_i[1]);
    total_q <= 21'(pair_q[0]) + 21'(pair_q[1]);
  end

  // PHASOR SUM
  // The table lookup takes two cycles, so the four lanes are added in one level to keep the record
  // at R+16. A carry-save stage takes them to two operands ahead of one carry-propagate add.
  function automatic logic [15:0] majority(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    return 16'((a & b) | (a & c) | (b & c));
  endfunction

  logic [16:0] cos_operand [4];
  logic [16:0] sin_operand [4];
  logic [16:0] cos_partial_sum;
  logic [16:0] cos_partial_carry;
  logic [16:0] cos_sum;
  logic [16:0] cos_carry;
  logic [16:0] sin_partial_sum;
  logic [16:0] sin_partial_carry;
  logic [16:0] sin_sum;
  logic [16:0] sin_carry;
  logic [16:0] total_cos;
  logic [16:0] total_sin;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_operand
    assign cos_operand[lane] = 17'(signed'(lane_sum_cos[lane]));
    assign sin_operand[lane] = 17'(signed'(lane_sum_sin[lane]));
  end

  // Carries that leave bit 16 are dropped, because the exact total fits 17 bits.
  assign cos_partial_sum = cos_operand[0] ^ cos_operand[1] ^ cos_operand[2];
  assign cos_partial_carry = {majority(cos_operand[0], cos_operand[1], cos_operand[2]), 1'b0};
  assign cos_sum = cos_partial_sum ^ cos_partial_carry ^ cos_operand[3];
  assign cos_carry = {majority(cos_partial_sum, cos_partial_carry, cos_operand[3]), 1'b0};
  assign total_cos = cos_sum + cos_carry;

  assign sin_partial_sum = sin_operand[0] ^ sin_operand[1] ^ sin_operand[2];
  assign sin_partial_carry = {majority(sin_operand[0], sin_operand[1], sin_operand[2]), 1'b0};
  assign sin_sum = sin_partial_sum ^ sin_partial_carry ^ sin_operand[3];
  assign sin_carry = {majority(sin_partial_sum, sin_partial_carry, sin_operand[3]), 1'b0};
  assign total_sin = sin_sum + sin_carry;

  // OUTPUT REGISTER
  logic record_clk;

  pcf_clock_gate u_record_gate (
    .clk       (clk),
    .en        (record_step),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (record_clk)
  );

  always_ff @(posedge record_clk) begin
    ps_data <= {total_sin, total_cos, total_q, total_i};
  end

endmodule
