// Simulation model of the kit's ICGx1_ASAP7_75t_L integrated clock gate.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;
  logic latched;

  assign enable = ENA | SE;

  // ENABLE LATCH
  // An unknown clock keeps the latch only where its input already agrees with it, as the kit's
  // latch primitive does, so an unknown enable or clock shows up as an unknown GCLK.
  always_latch begin
    if (CLK === 1'b0) begin
      latched = enable;
    end else if ($isunknown(CLK) && latched !== enable) begin
      latched = 1'bx;
    end
  end

  // GATED CLOCK
  assign GCLK = CLK & latched;

endmodule
