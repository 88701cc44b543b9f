// Phase lane: serializer, CORDIC, phasor and the lane sums of one focal point.
module pcf_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               word_valid,
  input  logic               word_first,
  input  logic               word_last,
  input  logic [63:0]        word,
  output logic signed [18:0] sum_i,
  output logic signed [18:0] sum_q,
  output logic               iq_ready,       // sum_i and sum_q hold a complete focal point
  output logic signed [14:0] sum_cos,
  output logic signed [14:0] sum_sin,
  output logic               phase_last      // the CORDIC output holds the last channel
);

  // SERIALIZER
  logic               sample_valid;
  logic               sample_first;
  logic               sample_last;
  logic               sample_zero;
  logic               sample_half;
  logic signed [16:0] sample_x;
  logic signed [16:0] sample_y;
  logic [3:0]         sample_shift;

  pcf_serializer u_serializer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .word_valid (word_valid),
    .word_first (word_first),
    .word_last  (word_last),
    .word       (word),
    .out_valid  (sample_valid),
    .out_first  (sample_first),
    .out_last   (sample_last),
    .out_zero   (sample_zero),
    .out_half   (sample_half),
    .out_x      (sample_x),
    .out_y      (sample_y),
    .out_shift  (sample_shift)
  );

  // COHERENT SUM
  // The serializer hands over the sample turned by a half turn when I < 0, and the half flag
  // turns it back here. The sums take the sample before the CORDIC normalises it.
  pcf_accum #(
    .IN_WIDTH  (17),
    .SUM_WIDTH (19)
  ) u_iq_sum (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .in_valid      (sample_valid),
    .in_first      (sample_first),
    .in_a          (sample_x),
    .in_a_negative (sample_half),
    .in_b          (sample_y),
    .in_b_negative (sample_half),
    .sum_a         (sum_i),
    .sum_b         (sum_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iq_ready <= 1'b0;
    end else begin
      iq_ready <= sample_valid & sample_last;
    end
  end

  // CORDIC
  logic       phase_valid;
  logic       phase_first;
  logic       cordic_last;
  logic       phase_zero;
  logic [9:0] phase;

  pcf_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (sample_valid),
    .in_first  (sample_first),
    .in_last   (sample_last),
    .in_zero   (sample_zero),
    .in_half   (sample_half),
    .in_x      (sample_x),
    .in_y      (sample_y),
    .in_shift  (sample_shift),
    .out_valid (phase_valid),
    .out_first (phase_first),
    .out_last  (cordic_last),
    .out_zero  (phase_zero),
    .out_phase (phase)
  );

  assign phase_last = phase_valid & cordic_last;

  // PHASOR
  logic        phasor_valid;
  logic        phasor_first;
  logic [10:0] cos_magnitude;
  logic        cos_negative;
  logic [10:0] sin_magnitude;
  logic        sin_negative;

  pcf_phasor u_phasor (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .in_valid         (phase_valid),
    .in_first         (phase_first),
    .in_zero          (phase_zero),
    .in_phase         (phase),
    .out_valid        (phasor_valid),
    .out_first        (phasor_first),
    .out_cos          (cos_magnitude),
    .out_cos_negative (cos_negative),
    .out_sin          (sin_magnitude),
    .out_sin_negative (sin_negative)
  );

  // PHASOR SUM
  pcf_accum #(
    .IN_WIDTH  (12),
    .SUM_WIDTH (15)
  ) u_phasor_sum (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .in_valid      (phasor_valid),
    .in_first      (phasor_first),
    .in_a          ({1'b0, cos_magnitude}),
    .in_a_negative (cos_negative),
    .in_b          ({1'b0, sin_magnitude}),
    .in_b_negative (sin_negative),
    .sum_a         (sum_cos),
    .sum_b         (sum_sin)
  );

endmodule
