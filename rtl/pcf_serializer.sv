// Sample serializer that turns each sample into the right half-plane and finds its normalising shift.
module pcf_serializer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               word_valid,
  input  logic               word_first,
  input  logic               word_last,
  input  logic [63:0]        word,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic               out_zero,
  output logic               out_half,     // I was negative, the angle starts at a half turn
  output logic signed [16:0] out_x,
  output logic signed [16:0] out_y,
  output logic [3:0]         out_shift     // left shift that brings the larger magnitude to bit 14
);

  logic               high_pending;
  logic               high_last;
  logic               take;
  logic [31:0]        sample;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               half;
  logic signed [16:0] negated_i;
  logic signed [16:0] negated_q;
  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;
  logic [15:0]        magnitude;
  logic [3:0]         shift;
  logic               gated_clk;

  // HALF SELECT
  assign take = word_valid | high_pending;
  assign sample = high_pending ? word[63:32] : word[31:0];
  assign sample_i = sample[31:16];
  assign sample_q = sample[15:0];
  assign half = sample_i[15];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      high_pending <= word_valid;
      out_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    high_last <= word_last;
  end

  // MAGNITUDES
  // One negation of each component serves both the pre-rotation and the magnitude.
  assign negated_i = -17'(sample_i);
  assign negated_q = -17'(sample_q);
  assign magnitude_i = sample_i[15] ? negated_i[15:0] : sample_i;
  assign magnitude_q = sample_q[15] ? negated_q[15:0] : sample_q;
  assign magnitude = magnitude_i | magnitude_q;

  // LEADING ONE
  // The shift is 15 for a zero sample, which leaves it zero.
  function automatic logic [3:0] normalising_shift(input logic [15:0] value);
    logic [3:0] result;
    result = 4'd15;
    for (int position = 0; position < 15; position++) begin
      if (value[position]) begin
        result = 4'(14 - position);
      end
    end
    if (value[15]) begin
      result = 4'd0;
    end
    return result;
  endfunction

  assign shift = normalising_shift(magnitude);

  // PRE-ROTATION
  pcf_clock_gate u_gate (
    .clk       (clk),
    .en        (take),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_first <= word_first;
    out_last <= high_last;
    out_zero <= (sample == 32'd0);
    out_half <= half;
    out_x <= half ? negated_i : 17'(sample_i);
    out_y <= half ? negated_q : 17'(sample_q);
    out_shift <= shift;
  end

endmodule
