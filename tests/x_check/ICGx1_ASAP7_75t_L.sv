// Clock gate model for four-state runs, closed while its enable is unknown.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic latched;

  // ENABLE LATCH
  // An unknown enable passes no clock edge, as a latch that powers up closed
  // would. A register behind the gate then takes its reset only where the
  // reset itself opens the gate.
  always_latch begin
    if (CLK === 1'b0) begin
      latched = (ENA | SE) === 1'b1;
    end
  end

  assign GCLK = CLK & latched;

endmodule
