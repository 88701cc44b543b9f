// Unit phasor of a CORDIC phase, looked up in a quarter-wave table.
module pcf_phasor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_zero,
  input  logic [9:0]  in_phase,
  output logic        out_valid,
  output logic        out_first,
  output logic [10:0] out_cos,           // magnitude
  output logic        out_cos_negative,
  output logic [10:0] out_sin,           // magnitude
  output logic        out_sin_negative
);

  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [8:0]  mirror;
  logic [8:0]  sin_index;
  logic [8:0]  cos_index;
  logic [10:0] sin_value;
  logic [10:0] cos_value;
  logic        gated_clk;

  // QUADRANT FOLD
  // A sample with I = Q = 0 reads entry 0 of both tables, so it adds nothing to the phasor sums.
  assign quadrant = in_phase[9:8];
  assign offset = in_phase[7:0];
  assign mirror = 9'd256 - 9'(offset);

  assign sin_index = in_zero ? 9'd0 : quadrant[0] ? mirror : 9'(offset);
  assign cos_index = in_zero ? 9'd0 : quadrant[0] ? 9'(offset) : mirror;

  // TABLE LOOKUP
  pcf_sine_table u_sin_table (
    .index (sin_index),
    .value (sin_value)
  );

  pcf_sine_table u_cos_table (
    .index (cos_index),
    .value (cos_value)
  );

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

  // The signs travel beside the magnitudes and are applied by the phasor sums, which take a
  // negative magnitude as its complement and a carry in.
  always_ff @(posedge gated_clk) begin
    out_first <= in_first;
    out_cos <= cos_value;
    out_cos_negative <= quadrant[1] ^ quadrant[0];
    out_sin <= sin_value;
    out_sin_negative <= quadrant[1];
  end

endmodule
