// Model of the kit's ICGx5_ASAP7_75t_L clock gate, which acts as ICGx1 with a stronger output.
module ICGx5_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_L u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule
