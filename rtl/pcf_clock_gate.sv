// Clock gate wrapper, held open while reset is asserted.
module pcf_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst_n,
  input  logic test_mode,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en | !rst_n),
    .SE   (test_mode),
    .GCLK (gclk)
  );

endmodule
