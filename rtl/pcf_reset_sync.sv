// Two-flop synchronizer for the external reset.
module pcf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta_n;

  // Plain flops without reset, left out of the scan chains
  always_ff @(posedge clk) begin
    meta_n    <= rst_in_n;
    rst_out_n <= meta_n;
  end

endmodule
