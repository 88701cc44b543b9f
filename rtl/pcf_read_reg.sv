// Read-data register beside one lane's SRAM.
module pcf_read_reg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load,       // a read was taken at the last edge
  input  logic [63:0] rdata,
  output logic [63:0] word
);

  logic gated_clk;

  pcf_clock_gate u_gate (
    .clk       (clk),
    .en        (load),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (gated_clk)
  );

  // Keep the macro output as the only input of this register. Single channels are masked here later,
  // and the macro's access time leaves no room for other logic.
  always_ff @(posedge gated_clk) begin
    word <= rdata;
  end

endmodule
