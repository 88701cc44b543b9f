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

  // QUADRANT FOLD
  // A sample with I = Q = 0 reads entry 0 of both tables, so it adds nothing to the phasor sums.
  logic [1:0] quadrant;
  logic [7:0] offset;
  logic [8:0] mirror;
  logic       fold_clk;
  logic       fold_valid;
  logic       fold_first;
  logic [8:0] sin_index;
  logic [8:0] cos_index;
  logic       fold_cos_negative;
  logic       fold_sin_negative;

  assign quadrant = in_phase[9:8];
  assign offset = in_phase[7:0];
  assign mirror = 9'd256 - 9'(offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= in_valid;
    end
  end

  pcf_clock_gate u_fold_gate (
    .clk       (clk),
    .en        (in_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (fold_clk)
  );

  // The folded indices are registered, because the fold and the table decode together did not fit
  // one cycle after placement.
  always_ff @(posedge fold_clk) begin
    fold_first <= in_first;
    sin_index <= in_zero ? 9'd0 : quadrant[0] ? mirror : 9'(offset);
    cos_index <= in_zero ? 9'd0 : quadrant[0] ? 9'(offset) : mirror;
    fold_cos_negative <= quadrant[1] ^ quadrant[0];
    fold_sin_negative <= quadrant[1];
  end

  // TABLE LOOKUP
  logic [10:0] sin_value;
  logic [10:0] cos_value;
  logic        lookup_clk;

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
      out_valid <= fold_valid;
    end
  end

  pcf_clock_gate u_lookup_gate (
    .clk       (clk),
    .en        (fold_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (lookup_clk)
  );

  // The signs travel beside the magnitudes and are applied by the phasor sums, which take a
  // negative magnitude as its complement and a carry in.
  always_ff @(posedge lookup_clk) begin
    out_first <= fold_first;
    out_cos <= cos_value;
    out_cos_negative <= fold_cos_negative;
    out_sin <= sin_value;
    out_sin_negative <= fold_sin_negative;
  end

endmodule
