// Adder tree for the four partial-sum records, laid out along the south strip.
module pcf_adder_tree (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [3:0]       group_valid,
  input  logic [3:0][75:0] group_data,

  input  logic             point_issue,
  input  logic             point_bank,

  output logic             sum_valid,
  output logic             sum_bank,
  output logic [22:0]      sum_i,
  output logic [22:0]      sum_q,
  output logic [18:0]      sum_c,
  output logic [18:0]      sum_s
);

  logic [3:0]              near_valid;
  logic signed [20:0]      near_i [4];
  logic signed [20:0]      near_q [4];
  logic signed [16:0]      near_c [4];
  logic signed [16:0]      near_s [4];

  logic [1:0]              pair_valid;
  logic signed [21:0]      pair_i [2];
  logic signed [21:0]      pair_q [2];
  logic signed [17:0]      pair_c [2];
  logic signed [17:0]      pair_s [2];

  logic                    total_valid;
  logic                    total_clk;
  logic signed [22:0]      total_i;
  logic signed [22:0]      total_q;
  logic signed [18:0]      total_c;
  logic signed [18:0]      total_s;

  logic                    output_clk;

  logic [3:0]              bank_queue;
  logic [1:0]              bank_write_pointer;
  logic [1:0]              bank_read_pointer;

  // PARTITION SIDE, R+17
  // Placed beside each partition's south pins.
  for (genvar g = 0; g < 4; g++) begin : gen_near
    logic               near_clk;
    logic signed [20:0] record_i;
    logic signed [20:0] record_q;
    logic signed [16:0] record_c;
    logic signed [16:0] record_s;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        near_valid[g] <= 1'b0;
      end else begin
        near_valid[g] <= group_valid[g];
      end
    end

    pcf_clock_gate u_near_gate (
      .clk       (clk),
      .en        (group_valid[g]),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gclk      (near_clk)
    );

    always_ff @(posedge near_clk) begin
      record_i <= group_data[g][20:0];
      record_q <= group_data[g][41:21];
      record_c <= group_data[g][58:42];
      record_s <= group_data[g][75:59];
    end

    assign near_i[g] = record_i;
    assign near_q[g] = record_q;
    assign near_c[g] = record_c;
    assign near_s[g] = record_s;
  end

  // QUARTER POINTS, R+18
  for (genvar p = 0; p < 2; p++) begin : gen_pair
    logic               pair_load;
    logic               pair_clk;
    logic signed [21:0] partial_i;
    logic signed [21:0] partial_q;
    logic signed [17:0] partial_c;
    logic signed [17:0] partial_s;

    assign pair_load = near_valid[2*p] & near_valid[2*p+1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid[p] <= 1'b0;
      end else begin
        pair_valid[p] <= pair_load;
      end
    end

    pcf_clock_gate u_pair_gate (
      .clk       (clk),
      .en        (pair_load),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gclk      (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      partial_i <= near_i[2*p] + near_i[2*p+1];
      partial_q <= near_q[2*p] + near_q[2*p+1];
      partial_c <= near_c[2*p] + near_c[2*p+1];
      partial_s <= near_s[2*p] + near_s[2*p+1];
    end

    assign pair_i[p] = partial_i;
    assign pair_q[p] = partial_q;
    assign pair_c[p] = partial_c;
    assign pair_s[p] = partial_s;
  end

  // MIDDLE OF THE STRIP, R+19
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= pair_valid[0] & pair_valid[1];
    end
  end

  pcf_clock_gate u_total_gate (
    .clk       (clk),
    .en        (pair_valid[0] & pair_valid[1]),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_i <= pair_i[0] + pair_i[1];
    total_q <= pair_q[0] + pair_q[1];
    total_c <= pair_c[0] + pair_c[1];
    total_s <= pair_s[0] + pair_s[1];
  end

  // BANK OF EACH POINT
  // At most four points are between issue and the coherence input, because
  // starts are 8 edges apart and the tree output follows the issue by 28.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_pointer <= 2'd0;
      bank_read_pointer  <= 2'd0;
    end else begin
      if (point_issue) begin
        bank_write_pointer <= bank_write_pointer + 2'd1;
      end
      if (total_valid) begin
        bank_read_pointer <= bank_read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_queue <= 4'b0000;
    end else if (point_issue) begin
      bank_queue[bank_write_pointer] <= point_bank;
    end
  end

  // COHERENCE INPUT, R+20
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= total_valid;
    end
  end

  pcf_clock_gate u_output_gate (
    .clk       (clk),
    .en        (total_valid),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      sum_bank <= 1'b0;
    end else begin
      sum_bank <= bank_queue[bank_read_pointer];
    end
    sum_i <= total_i;
    sum_q <= total_q;
    sum_c <= total_c;
    sum_s <= total_s;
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

  logic [2:0] bank_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_count <= 3'd0;
    end else begin
      bank_count <= bank_count + {2'd0, point_issue} - {2'd0, total_valid};
    end
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert ((group_valid == 4'b0000) || (group_valid == 4'b1111));
      assert (!(total_valid && bank_count == 3'd0));
      assert (!(point_issue && !total_valid && bank_count == 3'd4));
    end
  end
`endif

endmodule
