// Lane combiner that forms the partition's partial-sum record.
module pcf_combiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [3:0][18:0] lane_sum_i,
  input  logic [3:0][18:0] lane_sum_q,
  input  logic [3:0][14:0] lane_sum_cos,
  input  logic [3:0][14:0] lane_sum_sin,
  input  logic             iq_ready,
  input  logic             phase_last,
  output logic             ps_valid,
  output logic [75:0]      ps_data
);

  logic phasor_step;
  logic sum_step;
  logic record_step;

  // RECORD TIMING
  // The lanes have a fixed latency, so the record is timed from the cycle in which the last channel
  // leaves the CORDIC of lane 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phasor_step <= 1'b0;
      sum_step <= 1'b0;
      record_step <= 1'b0;
      ps_valid <= 1'b0;
    end else begin
      phasor_step <= phase_last;
      sum_step <= phasor_step;
      record_step <= sum_step;
      ps_valid <= record_step;
    end
  end

  // COHERENT SUM
  // The coherent sums are complete ten cycles before the phasor sums. The pair registers keep them
  // for eight cycles, and the total registers take them before the next focal point overwrites the pairs.
  logic               iq_pair_clk;
  logic               iq_total_clk;
  logic signed [19:0] pair_i [2];
  logic signed [19:0] pair_q [2];
  logic signed [20:0] total_i;
  logic signed [20:0] total_q;

  pcf_clock_gate u_iq_pair_gate (
    .clk       (clk),
    .en        (iq_ready),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (iq_pair_clk)
  );

  always_ff @(posedge iq_pair_clk) begin
    pair_i[0] <= 20'(signed'(lane_sum_i[0])) + 20'(signed'(lane_sum_i[1]));
    pair_i[1] <= 20'(signed'(lane_sum_i[2])) + 20'(signed'(lane_sum_i[3]));
    pair_q[0] <= 20'(signed'(lane_sum_q[0])) + 20'(signed'(lane_sum_q[1]));
    pair_q[1] <= 20'(signed'(lane_sum_q[2])) + 20'(signed'(lane_sum_q[3]));
  end

  pcf_clock_gate u_iq_total_gate (
    .clk       (clk),
    .en        (phase_last),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (iq_total_clk)
  );

  always_ff @(posedge iq_total_clk) begin
    total_i <= 21'(pair_i[0]) + 21'(pair_i[1]);
    total_q <= 21'(pair_q[0]) + 21'(pair_q[1]);
  end

  // PHASOR SUM
  logic               phasor_pair_clk;
  logic signed [15:0] pair_cos [2];
  logic signed [15:0] pair_sin [2];

  pcf_clock_gate u_phasor_pair_gate (
    .clk       (clk),
    .en        (sum_step),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (phasor_pair_clk)
  );

  always_ff @(posedge phasor_pair_clk) begin
    pair_cos[0] <= 16'(signed'(lane_sum_cos[0])) + 16'(signed'(lane_sum_cos[1]));
    pair_cos[1] <= 16'(signed'(lane_sum_cos[2])) + 16'(signed'(lane_sum_cos[3]));
    pair_sin[0] <= 16'(signed'(lane_sum_sin[0])) + 16'(signed'(lane_sum_sin[1]));
    pair_sin[1] <= 16'(signed'(lane_sum_sin[2])) + 16'(signed'(lane_sum_sin[3]));
  end

  // OUTPUT REGISTER
  logic               record_clk;
  logic signed [16:0] total_cos;
  logic signed [16:0] total_sin;

  assign total_cos = 17'(pair_cos[0]) + 17'(pair_cos[1]);
  assign total_sin = 17'(pair_sin[0]) + 17'(pair_sin[1]);

  pcf_clock_gate u_record_gate (
    .clk       (clk),
    .en        (record_step),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gclk      (record_clk)
  );

  always_ff @(posedge record_clk) begin
    ps_data <= {total_sin, total_cos, total_q, total_i};
  end

endmodule
