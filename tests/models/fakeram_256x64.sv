// Simulation model of the kit's fakeram_256x64 macro with plain write semantics.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output logic [BITS-1:0]       rd_out;
  input  logic [ADDR_WIDTH-1:0] addr_in;
  input  logic                  we_in;
  input  logic [BITS-1:0]       wd_in;
  input  logic                  clk;
  input  logic                  ce_in;

  logic [BITS-1:0] memory [WORD_DEPTH];

  // An access with an unknown enable, write flag or address may have hit any word, so the whole array is lost.
  // The output is unknown in every cycle that is not a read, so that a read-data register loaded at the wrong
  // time picks up X.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ($isunknown(ce_in) || $isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < WORD_DEPTH; word++) begin
          memory[word] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
