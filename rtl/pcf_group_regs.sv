// Configuration registers of the channel-group partition.
module pcf_group_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic [6:0]  slots_complete,
  input  logic [6:0]  slots_in_use
);

  localparam logic [7:0] ADDR_STATUS = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;

  logic [31:0] scratch;
  logic [31:0] read_value;
  logic        scratch_write;
  logic        scratch_clk;

  // SCRATCH
  assign scratch_write = cfg_sel & cfg_we & (cfg_addr == ADDR_SCRATCH);

  pcf_clock_gate u_scratch_gate (
    .clk       (clk),
    .en        (scratch_write),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= cfg_wdata;
    end
  end

  // READ DATA
  always_comb begin
    case (cfg_addr)
      ADDR_STATUS:  read_value = {17'd0, slots_in_use, 1'b0, slots_complete};
      ADDR_SCRATCH: read_value = scratch;
      default:      read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (cfg_sel && !cfg_we && rst_n) begin
      cfg_rdata <= read_value;
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

endmodule
