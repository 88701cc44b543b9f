// Register port, settings banks and forwarding to the partition windows.
module pcf_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [15:0]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  output logic [3:0]       group_sel,
  output logic [3:0]       group_we,
  output logic [3:0][7:0]  group_addr,
  output logic [3:0][31:0] group_wdata,
  input  logic [3:0][31:0] group_rdata,

  input  logic             line_open,
  input  logic             line_bank,
  output logic [8:0]       line_length,
  output logic [7:0]       n_bank0,
  output logic [7:0]       n_bank1,
  output logic [21:0]      recip_bank0,
  output logic [21:0]      recip_bank1,
  output logic [11:0]      gain_bank0,
  output logic [11:0]      gain_bank1
);

  localparam logic [31:0] ID_VALUE    = 32'h5043_4601;
  localparam logic [7:0]  N_RESET     = 8'd128;
  localparam logic [21:0] RECIP_RESET = 22'd16392;  // floor(2^32 / (128 * 2047))
  localparam logic [11:0] GAIN_RESET  = 12'd256;
  localparam logic [8:0]  LINE_RESET  = 9'd256;

  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_N        = 8'h01;
  localparam logic [7:0]  ADDR_GAIN     = 8'h02;
  localparam logic [7:0]  ADDR_LINE_LEN = 8'h03;
  localparam logic [7:0]  ADDR_RECIP    = 8'h04;

  localparam logic [4:0]  ACK_STEP    = 5'd7;   // ack in the cycle ending at t0 + 8
  localparam logic [4:0]  ACK_STEP_N  = 5'd31;  // ack in the cycle ending at t0 + 32
  localparam logic [4:0]  RETURN_STEP = 5'd4;   // partition read data arrives before t0 + 4

  logic             busy;
  logic [4:0]       step;
  logic             start;
  logic             ack_load;
  logic             cfg_ack_q;

  logic             request_clk;
  logic             request_we;
  logic [15:0]      request_addr;
  logic [31:0]      request_wdata;

  logic [7:0]       register_offset;
  logic             local_access;
  logic             group_access;
  logic [1:0]       group_index;
  logic             write_n;
  logic             write_gain;
  logic             write_line_length;
  logic             n_update;
  logic [8:0]       line_length_written;
  logic [8:0]       line_length_clamped;

  logic             recip_start;
  logic             recip_busy;
  logic             recip_done;
  logic [21:0]      recip_result;

  logic             config_clk;
  logic             config_load;
  logic [7:0]       n_value;
  logic [21:0]      recip_value;
  logic [11:0]      gain_value;

  logic             forward_load;
  logic             forward_clk;
  logic [3:0]       forward_sel;
  logic             forward_we;
  logic [7:0]       forward_addr;
  logic [31:0]      forward_wdata;

  logic             west_load;
  logic             west_clk;
  logic [31:0]      west_data;

  logic [31:0]      read_value;
  logic             rdata_clk;

  // ACCESS SEQUENCE
  assign start = cfg_req & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (cfg_ack_q) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 5'd0;
    end else if (start) begin
      step <= 5'd1;
    end else if (busy) begin
      step <= step + 5'd1;
    end
  end

  assign ack_load = busy & (step == (write_n ? ACK_STEP_N : ACK_STEP));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack_q <= 1'b0;
    end else begin
      cfg_ack_q <= ack_load;
    end
  end

  // No acknowledge may leave while the block behind it is in reset.
  assign cfg_ack = cfg_ack_q & rst_n;

  // REQUEST CAPTURE
  pcf_clock_gate u_request_gate (
    .clk       (clk),
    .en        (start),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_we    <= cfg_we;
    request_addr  <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // ADDRESS DECODE
  assign register_offset = request_addr[7:0];
  assign local_access = (request_addr[15:8] == 8'h00);
  assign group_access = (request_addr[15:8] >= 8'h01) & (request_addr[15:8] <= 8'h04);
  assign group_index  = request_addr[9:8] - 2'd1;

  assign write_n           = local_access & request_we & (register_offset == ADDR_N);
  assign write_gain        = busy & (step == 5'd1) & local_access & request_we & (register_offset == ADDR_GAIN);
  assign write_line_length = busy & (step == 5'd1) & local_access & request_we & (register_offset == ADDR_LINE_LEN);

  // RECIPROCAL OF N
  // N and RECIP change together when the divider is done, so a line start
  // never banks a new N with an old reciprocal.
  assign recip_start = busy & (step == 5'd1) & write_n;
  assign n_update    = busy & write_n & recip_done;

  pcf_recip u_recip (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (recip_start),
    .n      (request_wdata[7:0]),
    .busy   (recip_busy),
    .done   (recip_done),
    .recip  (recip_result)
  );

  // SETTINGS
  // Only bits 8 to 0 of a LINE_LEN write count, clamped to 8 to 256
  assign line_length_written = request_wdata[8:0];

  always_comb begin
    if (line_length_written < 9'd8) begin
      line_length_clamped = 9'd8;
    end else if (line_length_written > 9'd256) begin
      line_length_clamped = 9'd256;
    end else begin
      line_length_clamped = line_length_written;
    end
  end

  assign config_load = n_update | write_gain | write_line_length;

  pcf_clock_gate u_config_gate (
    .clk       (clk),
    .en        (config_load),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      n_value     <= N_RESET;
      recip_value <= RECIP_RESET;
      gain_value  <= GAIN_RESET;
      line_length <= LINE_RESET;
    end else begin
      if (n_update) begin
        n_value     <= request_wdata[7:0];
        recip_value <= recip_result;
      end
      if (write_gain) begin
        gain_value <= request_wdata[11:0];
      end
      if (write_line_length) begin
        line_length <= line_length_clamped;
      end
    end
  end

  // LINE SETTINGS BANKS
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic        bank_clk;
    logic [7:0]  bank_n;
    logic [21:0] bank_recip;
    logic [11:0] bank_gain;

    pcf_clock_gate u_bank_gate (
      .clk       (clk),
      .en        (line_open & (line_bank == 1'(b))),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gclk      (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        bank_n     <= N_RESET;
        bank_recip <= RECIP_RESET;
        bank_gain  <= GAIN_RESET;
      end else begin
        bank_n     <= n_value;
        bank_recip <= recip_value;
        bank_gain  <= gain_value;
      end
    end
  end

  assign n_bank0     = gen_bank[0].bank_n;
  assign n_bank1     = gen_bank[1].bank_n;
  assign recip_bank0 = gen_bank[0].bank_recip;
  assign recip_bank1 = gen_bank[1].bank_recip;
  assign gain_bank0  = gen_bank[0].bank_gain;
  assign gain_bank1  = gen_bank[1].bank_gain;

  // PARTITION WINDOWS, WEST END
  assign forward_load = busy & (step == 5'd1) & group_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_sel <= 4'b0000;
    end else if (forward_load) begin
      forward_sel <= 4'b0001 << group_index;
    end else begin
      forward_sel <= 4'b0000;
    end
  end

  pcf_clock_gate u_forward_gate (
    .clk       (clk),
    .en        (forward_load),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_we    <= request_we;
    forward_addr  <= register_offset;
    forward_wdata <= request_wdata;
  end

  // PARTITION WINDOWS, PARTITION END
  // These registers are placed beside each partition's south pins.
  for (genvar g = 0; g < 4; g++) begin : gen_group
    logic        group_clk;
    logic        sel;
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sel <= 1'b0;
      end else begin
        sel <= forward_sel[g];
      end
    end

    pcf_clock_gate u_group_gate (
      .clk       (clk),
      .en        (forward_sel[g]),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gclk      (group_clk)
    );

    always_ff @(posedge group_clk) begin
      we    <= forward_we;
      addr  <= forward_addr;
      wdata <= forward_wdata;
    end

    assign group_sel[g]   = sel;
    assign group_we[g]    = we;
    assign group_addr[g]  = addr;
    assign group_wdata[g] = wdata;
  end

  // PARTITION READ DATA, WEST END
  // The partitions register their read data at their own pins, so only this
  // end of the wire needs a register. The data is there for one cycle only.
  assign west_load = busy & (step == RETURN_STEP) & group_access & ~request_we;

  pcf_clock_gate u_west_gate (
    .clk       (clk),
    .en        (west_load),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= group_rdata[group_index];
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    if (!request_we && local_access) begin
      case (register_offset)
        ADDR_ID:       read_value = ID_VALUE;
        ADDR_N:        read_value = {24'd0, n_value};
        ADDR_GAIN:     read_value = {20'd0, gain_value};
        ADDR_LINE_LEN: read_value = {23'd0, line_length};
        ADDR_RECIP:    read_value = {10'd0, recip_value};
        default:       read_value = 32'd0;
      endcase
    end else if (!request_we && group_access) begin
      read_value = west_data;
    end
  end

  // Read data is driven only in the acknowledge cycle and is zero otherwise.
  pcf_clock_gate u_rdata_gate (
    .clk       (clk),
    .en        (ack_load | cfg_ack_q),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (ack_load) begin
      cfg_rdata <= read_value;
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  // Checks start once reset has been seen at three edges in a row, which the
  // power-up state of the synchronizer alone cannot produce.
  logic       checking;
  logic [1:0] reset_seen;

  initial begin
    checking   = 1'b0;
    reset_seen = 2'b00;
  end

  always @(posedge clk) begin
    reset_seen <= {reset_seen[0], ~rst_n};
    if (!rst_n && reset_seen == 2'b11) begin
      checking <= 1'b1;
    end
  end

  logic ack_previous;
  logic recip_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_previous <= 1'b0;
      recip_seen   <= 1'b0;
    end else begin
      ack_previous <= cfg_ack_q;
      if (start) begin
        recip_seen <= 1'b0;
      end else if (n_update) begin
        recip_seen <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      if (ack_previous) begin
        assert (!cfg_ack_q);
      end
      if (ack_load && write_n) begin
        assert (recip_seen && !recip_busy);
      end
    end
  end
`endif

endmodule
