// Phase coherence weight and weighted coherent sums of one focal point.
module pcf_coh (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic        in_bank,
  input  logic [22:0] in_sum_i,
  input  logic [22:0] in_sum_q,
  input  logic [18:0] in_sum_c,
  input  logic [18:0] in_sum_s,
  input  logic [7:0]  n_bank0,
  input  logic [7:0]  n_bank1,
  input  logic [21:0] recip_bank0,
  input  logic [21:0] recip_bank1,
  input  logic [11:0] gain_bank0,
  input  logic [11:0] gain_bank1,
  output logic        out_valid,
  output logic [63:0] out_record
);

  localparam int STAGES = 21;

  // VALID CHAIN AND STAGE CLOCKS

  logic [STAGES:1]   stage_valid;
  logic [STAGES-1:0] stage_enable;
  logic [STAGES:1]   stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-1:1], in_valid};
  end

  assign out_valid = stage_valid[STAGES];

  // Data registers of a stage are clocked only when a point enters it, and have no reset.
  assign stage_enable = {stage_valid[STAGES-1:1], in_valid};

  for (genvar stage = 1; stage <= STAGES; stage++) begin : gen_gate
    pcf_clock_gate u_gate (
      .clk       (clk),
      .en        (stage_enable[stage-1]),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gclk      (stage_clk[stage])
    );
  end

  // CARRIED SUMS AND BANK

  for (genvar stage = 1; stage <= 19; stage++) begin : gen_sums
    logic [22:0] sum_i;
    logic [22:0] sum_q;

    if (stage == 1) begin : gen_load
      always_ff @(posedge stage_clk[stage]) begin
        sum_i <= in_sum_i;
        sum_q <= in_sum_q;
      end
    end else begin : gen_shift
      always_ff @(posedge stage_clk[stage]) begin
        sum_i <= gen_sums[stage-1].sum_i;
        sum_q <= gen_sums[stage-1].sum_q;
      end
    end
  end

  for (genvar stage = 1; stage <= 16; stage++) begin : gen_bank
    logic bank;

    if (stage == 1) begin : gen_load
      always_ff @(posedge stage_clk[stage])
        bank <= in_bank;
    end else begin : gen_shift
      always_ff @(posedge stage_clk[stage])
        bank <= gen_bank[stage-1].bank;
    end
  end

  // SQUARES AND SUM

  // A negative sum is folded to |x| - 1 by inverting it, and the missing 2|x| - 1 is added back
  // as one more row, since (d + 1)^2 = d^2 + 2d + 1. This keeps a carry chain out of the squarer.
  logic [17:0] cos_folded;
  logic [17:0] sin_folded;

  assign cos_folded = in_sum_c[17:0] ^ {18{in_sum_c[18]}};
  assign sin_folded = in_sum_s[17:0] ^ {18{in_sum_s[18]}};

  logic [18:0][37:0] cos_rows;
  logic [18:0][37:0] sin_rows;

  // folded squarer rows
  for (genvar index = 0; index < 18; index++) begin : gen_square_rows
    assign cos_rows[index] = cos_folded[index]
                           ? (38'(cos_folded >> (index + 1)) << (2 * index + 2)) | (38'd1 << (2 * index))
                           : '0;
    assign sin_rows[index] = sin_folded[index]
                           ? (38'(sin_folded >> (index + 1)) << (2 * index + 2)) | (38'd1 << (2 * index))
                           : '0;
  end

  assign cos_rows[18] = in_sum_c[18] ? 38'({cos_folded, 1'b1}) : '0;
  assign sin_rows[18] = in_sum_s[18] ? 38'({sin_folded, 1'b1}) : '0;

  logic [37:0] cos_tree_sum;
  logic [37:0] cos_tree_carry;
  logic [37:0] sin_tree_sum;
  logic [37:0] sin_tree_carry;

  pcf_csa_tree #(
    .ROWS  (19),
    .WIDTH (38)
  ) u_cos_tree (
    .rows  (cos_rows),
    .sum   (cos_tree_sum),
    .carry (cos_tree_carry)
  );

  pcf_csa_tree #(
    .ROWS  (19),
    .WIDTH (38)
  ) u_sin_tree (
    .rows  (sin_rows),
    .sum   (sin_tree_sum),
    .carry (sin_tree_carry)
  );

  // square sum
  logic [3:0][37:0] square_rows1;

  always_ff @(posedge stage_clk[1])
    square_rows1 <= {sin_tree_carry, sin_tree_sum, cos_tree_carry, cos_tree_sum};

  // The four rows add up to C^2 + S^2 < 2^38, so the wrap-around of the carry-save rows cancels.
  logic [37:0] square_sum;
  logic [37:0] square_carry;

  pcf_csa_tree #(
    .ROWS  (4),
    .WIDTH (38)
  ) u_square_tree (
    .rows  (square_rows1),
    .sum   (square_sum),
    .carry (square_carry)
  );

  logic [37:0] resultant_square2;

  always_ff @(posedge stage_clk[2])
    resultant_square2 <= square_sum + square_carry;

  // RESULTANT LENGTH ROOT

  // normalise, first root bit
  logic [4:0]  resultant_pair_shift;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0] resultant_normalised;
  /* verilator lint_on UNUSEDSIGNAL */

  pcf_sqrt_norm #(
    .PAIRS      (19),
    .COUNT_BITS (5)
  ) u_resultant_norm (
    .value      (resultant_square2),
    .pair_shift (resultant_pair_shift),
    .normalised (resultant_normalised)
  );

  logic [4:0]  resultant_shift3;
  logic        resultant_root3;
  logic [1:0]  resultant_remainder3;
  logic [25:0] resultant_operand3;

  always_ff @(posedge stage_clk[3]) begin
    resultant_shift3 <= resultant_pair_shift;
    resultant_root3 <= |resultant_normalised[37:36];
    resultant_remainder3 <= resultant_normalised[37:36] - 2'(|resultant_normalised[37:36]);
    resultant_operand3 <= resultant_normalised[35:10];
  end

  // root steps
  logic [3:0] resultant_root_next4;
  logic [4:0] resultant_remainder_next4;

  pcf_sqrt_stage #(
    .ROOT_IN (1),
    .STEPS   (3)
  ) u_resultant_stage4 (
    .remainder_in  (resultant_remainder3),
    .root_in       (resultant_root3),
    .pairs         (resultant_operand3[25:20]),
    .remainder_out (resultant_remainder_next4),
    .root_out      (resultant_root_next4)
  );

  logic [4:0]  resultant_shift4;
  logic [3:0]  resultant_root4;
  logic [4:0]  resultant_remainder4;
  logic [19:0] resultant_operand4;

  always_ff @(posedge stage_clk[4]) begin
    resultant_shift4 <= resultant_shift3;
    resultant_root4 <= resultant_root_next4;
    resultant_remainder4 <= resultant_remainder_next4;
    resultant_operand4 <= resultant_operand3[19:0];
  end

  logic [5:0] resultant_root_next5;
  logic [6:0] resultant_remainder_next5;

  pcf_sqrt_stage #(
    .ROOT_IN (4),
    .STEPS   (2)
  ) u_resultant_stage5 (
    .remainder_in  (resultant_remainder4),
    .root_in       (resultant_root4),
    .pairs         (resultant_operand4[19:16]),
    .remainder_out (resultant_remainder_next5),
    .root_out      (resultant_root_next5)
  );

  logic [4:0]  resultant_shift5;
  logic [5:0]  resultant_root5;
  logic [6:0]  resultant_remainder5;
  logic [15:0] resultant_operand5;

  always_ff @(posedge stage_clk[5]) begin
    resultant_shift5 <= resultant_shift4;
    resultant_root5 <= resultant_root_next5;
    resultant_remainder5 <= resultant_remainder_next5;
    resultant_operand5 <= resultant_operand4[15:0];
  end

  logic [7:0] resultant_root_next6;
  logic [8:0] resultant_remainder_next6;

  pcf_sqrt_stage #(
    .ROOT_IN (6),
    .STEPS   (2)
  ) u_resultant_stage6 (
    .remainder_in  (resultant_remainder5),
    .root_in       (resultant_root5),
    .pairs         (resultant_operand5[15:12]),
    .remainder_out (resultant_remainder_next6),
    .root_out      (resultant_root_next6)
  );

  logic [4:0]  resultant_shift6;
  logic [7:0]  resultant_root6;
  logic [8:0]  resultant_remainder6;
  logic [11:0] resultant_operand6;

  always_ff @(posedge stage_clk[6]) begin
    resultant_shift6 <= resultant_shift5;
    resultant_root6 <= resultant_root_next6;
    resultant_remainder6 <= resultant_remainder_next6;
    resultant_operand6 <= resultant_operand5[11:0];
  end

  logic [9:0]  resultant_root_next7;
  logic [10:0] resultant_remainder_next7;

  pcf_sqrt_stage #(
    .ROOT_IN (8),
    .STEPS   (2)
  ) u_resultant_stage7 (
    .remainder_in  (resultant_remainder6),
    .root_in       (resultant_root6),
    .pairs         (resultant_operand6[11:8]),
    .remainder_out (resultant_remainder_next7),
    .root_out      (resultant_root_next7)
  );

  logic [4:0]  resultant_shift7;
  logic [9:0]  resultant_root7;
  logic [10:0] resultant_remainder7;
  logic [7:0]  resultant_operand7;

  always_ff @(posedge stage_clk[7]) begin
    resultant_shift7 <= resultant_shift6;
    resultant_root7 <= resultant_root_next7;
    resultant_remainder7 <= resultant_remainder_next7;
    resultant_operand7 <= resultant_operand6[7:0];
  end

  logic [11:0] resultant_root_next8;
  logic [12:0] resultant_remainder_next8;

  pcf_sqrt_stage #(
    .ROOT_IN (10),
    .STEPS   (2)
  ) u_resultant_stage8 (
    .remainder_in  (resultant_remainder7),
    .root_in       (resultant_root7),
    .pairs         (resultant_operand7[7:4]),
    .remainder_out (resultant_remainder_next8),
    .root_out      (resultant_root_next8)
  );

  logic [4:0]  resultant_shift8;
  logic [11:0] resultant_root8;
  logic [12:0] resultant_remainder8;
  logic [3:0]  resultant_operand8;

  always_ff @(posedge stage_clk[8]) begin
    resultant_shift8 <= resultant_shift7;
    resultant_root8 <= resultant_root_next8;
    resultant_remainder8 <= resultant_remainder_next8;
    resultant_operand8 <= resultant_operand7[3:0];
  end

  logic [13:0] resultant_root_next9;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] resultant_remainder_last;
  /* verilator lint_on UNUSEDSIGNAL */

  pcf_sqrt_stage #(
    .ROOT_IN (12),
    .STEPS   (2)
  ) u_resultant_stage9 (
    .remainder_in  (resultant_remainder8),
    .root_in       (resultant_root8),
    .pairs         (resultant_operand8),
    .remainder_out (resultant_remainder_last),
    .root_out      (resultant_root_next9)
  );

  // The reciprocal is picked up one stage before the multiply, so the long wire from the
  // register block stays off the multiplier path.
  logic [4:0]  resultant_shift9;
  logic [13:0] resultant_root9;
  logic [21:0] recip9;

  always_ff @(posedge stage_clk[9]) begin
    resultant_shift9 <= resultant_shift8;
    resultant_root9 <= resultant_root_next9;
    recip9 <= gen_bank[8].bank ? recip_bank1 : recip_bank0;
  end

  // SCALE BY 1/N AND FORM 1 - R

  logic [13:0][35:0] recip_rows;

  for (genvar index = 0; index < 14; index++) begin : gen_recip_rows
    assign recip_rows[index] = resultant_root9[index] ? 36'(recip9) << index : '0;
  end

  logic [35:0] recip_tree_sum;
  logic [35:0] recip_tree_carry;

  pcf_csa_tree #(
    .ROWS  (14),
    .WIDTH (36)
  ) u_recip_tree (
    .rows  (recip_rows),
    .sum   (recip_tree_sum),
    .carry (recip_tree_carry)
  );

  logic [4:0]  resultant_shift10;
  logic [35:0] scaled_sum10;
  logic [35:0] scaled_carry10;

  always_ff @(posedge stage_clk[10]) begin
    resultant_shift10 <= resultant_shift9;
    scaled_sum10 <= recip_tree_sum;
    scaled_carry10 <= recip_tree_carry;
  end

  // With q = X >> (10 + z), R16 = (q + 1) >> 1 and 65536 - R16 = (2^17 - q) >> 1. Only whether
  // q reaches 2^17 (R >= 1) and its low 17 bits are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] scaled_length;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0] length_quotient;

  assign scaled_length = scaled_sum10 + scaled_carry10;
  assign length_quotient = scaled_length[35:10] >> resultant_shift10;

  logic        quotient_high11;
  logic [16:0] quotient11;

  always_ff @(posedge stage_clk[11]) begin
    quotient_high11 <= |length_quotient[25:17];
    quotient11 <= length_quotient[16:0];
  end

  // A zero quotient gives 65536, which is held to 65535.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] variance_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] variance;

  assign variance_difference = 18'h20000 - {1'b0, quotient11};

  always_comb begin
    if (quotient_high11)
      variance = '0;
    else if (variance_difference[17])
      variance = '1;
    else
      variance = variance_difference[16:1];
  end

  // VARIANCE ROOT

  // normalise, first root bit
  logic [2:0]  deviation_pair_shift;
  logic [15:0] deviation_normalised;

  pcf_sqrt_norm #(
    .PAIRS      (8),
    .COUNT_BITS (3)
  ) u_deviation_norm (
    .value      (variance),
    .pair_shift (deviation_pair_shift),
    .normalised (deviation_normalised)
  );

  logic [2:0]  deviation_shift12;
  logic        deviation_root12;
  logic [1:0]  deviation_remainder12;
  logic [13:0] deviation_operand12;

  always_ff @(posedge stage_clk[12]) begin
    deviation_shift12 <= deviation_pair_shift;
    deviation_root12 <= |deviation_normalised[15:14];
    deviation_remainder12 <= deviation_normalised[15:14] - 2'(|deviation_normalised[15:14]);
    deviation_operand12 <= deviation_normalised[13:0];
  end

  // root steps
  logic [3:0] deviation_root_next13;
  logic [4:0] deviation_remainder_next13;

  pcf_sqrt_stage #(
    .ROOT_IN (1),
    .STEPS   (3)
  ) u_deviation_stage13 (
    .remainder_in  (deviation_remainder12),
    .root_in       (deviation_root12),
    .pairs         (deviation_operand12[13:8]),
    .remainder_out (deviation_remainder_next13),
    .root_out      (deviation_root_next13)
  );

  logic [2:0] deviation_shift13;
  logic [3:0] deviation_root13;
  logic [4:0] deviation_remainder13;
  logic [7:0] deviation_operand13;

  always_ff @(posedge stage_clk[13]) begin
    deviation_shift13 <= deviation_shift12;
    deviation_root13 <= deviation_root_next13;
    deviation_remainder13 <= deviation_remainder_next13;
    deviation_operand13 <= deviation_operand12[7:0];
  end

  logic [5:0] deviation_root_next14;
  logic [6:0] deviation_remainder_next14;

  pcf_sqrt_stage #(
    .ROOT_IN (4),
    .STEPS   (2)
  ) u_deviation_stage14 (
    .remainder_in  (deviation_remainder13),
    .root_in       (deviation_root13),
    .pairs         (deviation_operand13[7:4]),
    .remainder_out (deviation_remainder_next14),
    .root_out      (deviation_root_next14)
  );

  logic [2:0] deviation_shift14;
  logic [5:0] deviation_root14;
  logic [6:0] deviation_remainder14;
  logic [3:0] deviation_operand14;

  always_ff @(posedge stage_clk[14]) begin
    deviation_shift14 <= deviation_shift13;
    deviation_root14 <= deviation_root_next14;
    deviation_remainder14 <= deviation_remainder_next14;
    deviation_operand14 <= deviation_operand13[3:0];
  end

  logic [7:0] deviation_root_next15;
  logic [8:0] deviation_remainder_next15;

  pcf_sqrt_stage #(
    .ROOT_IN (6),
    .STEPS   (2)
  ) u_deviation_stage15 (
    .remainder_in  (deviation_remainder14),
    .root_in       (deviation_root14),
    .pairs         (deviation_operand14),
    .remainder_out (deviation_remainder_next15),
    .root_out      (deviation_root_next15)
  );

  logic [2:0] deviation_shift15;
  logic [7:0] deviation_root15;
  logic [8:0] deviation_remainder15;

  always_ff @(posedge stage_clk[15]) begin
    deviation_shift15 <= deviation_shift14;
    deviation_root15 <= deviation_root_next15;
    deviation_remainder15 <= deviation_remainder_next15;
  end

  // The operand is V * 256, so the last four pairs are zero.
  logic [9:0]  deviation_root_next16;
  logic [10:0] deviation_remainder_next16;

  pcf_sqrt_stage #(
    .ROOT_IN (8),
    .STEPS   (2)
  ) u_deviation_stage16 (
    .remainder_in  (deviation_remainder15),
    .root_in       (deviation_root15),
    .pairs         (4'b0000),
    .remainder_out (deviation_remainder_next16),
    .root_out      (deviation_root_next16)
  );

  logic [2:0]  deviation_shift16;
  logic [9:0]  deviation_root16;
  logic [10:0] deviation_remainder16;

  always_ff @(posedge stage_clk[16]) begin
    deviation_shift16 <= deviation_shift15;
    deviation_root16 <= deviation_root_next16;
    deviation_remainder16 <= deviation_remainder_next16;
  end

  logic [11:0] deviation_root_next17;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] deviation_remainder_last;
  /* verilator lint_on UNUSEDSIGNAL */

  pcf_sqrt_stage #(
    .ROOT_IN (10),
    .STEPS   (2)
  ) u_deviation_stage17 (
    .remainder_in  (deviation_remainder16),
    .root_in       (deviation_root16),
    .pairs         (4'b0000),
    .remainder_out (deviation_remainder_last),
    .root_out      (deviation_root_next17)
  );

  logic [2:0]  deviation_shift17;
  logic [11:0] deviation_root17;
  logic [11:0] gain17;
  logic        channels_zero17;

  always_ff @(posedge stage_clk[17]) begin
    deviation_shift17 <= deviation_shift16;
    deviation_root17 <= deviation_root_next17;
    gain17 <= gen_bank[16].bank ? gain_bank1 : gain_bank0;
    channels_zero17 <= gen_bank[16].bank ? n_bank1 == '0 : n_bank0 == '0;
  end

  // GAIN AND CLAMP

  // gain times sqrt(V)
  logic [15:0]       deviation;
  logic [11:0][27:0] gain_rows;

  assign deviation = {deviation_root17, 4'b0000} >> deviation_shift17;

  for (genvar index = 0; index < 12; index++) begin : gen_gain_rows
    assign gain_rows[index] = gain17[index] ? 28'(deviation) << index : '0;
  end

  logic [27:0] gain_tree_sum;
  logic [27:0] gain_tree_carry;

  pcf_csa_tree #(
    .ROWS  (12),
    .WIDTH (28)
  ) u_gain_tree (
    .rows  (gain_rows),
    .sum   (gain_tree_sum),
    .carry (gain_tree_carry)
  );

  logic        channels_zero18;
  logic [27:0] gain_sum18;
  logic [27:0] gain_carry18;

  always_ff @(posedge stage_clk[18]) begin
    channels_zero18 <= channels_zero17;
    gain_sum18 <= gain_tree_sum;
    gain_carry18 <= gain_tree_carry;
  end

  // 32768 - ((GS + 256) >> 9) is computed as (2^24 + 255 - GS) >> 9, one subtraction ahead of
  // the shift. A negative result is clamped to zero, and the upper clamp can never act.
  logic signed [29:0] weight_numerator;
  logic        [15:0] weight19;

  assign weight_numerator = 30'sd16777471 - $signed({2'b00, gain_sum18}) - $signed({2'b00, gain_carry18});

  always_ff @(posedge stage_clk[19]) begin
    if (channels_zero18 || weight_numerator < 0)
      weight19 <= '0;
    else
      weight19 <= weight_numerator[24:9];
  end

  // WEIGHTING

  // sums times weight
  logic [15:0][38:0] i_rows;
  logic [15:0][38:0] q_rows;

  for (genvar index = 0; index < 16; index++) begin : gen_weight_rows
    assign i_rows[index] = weight19[index] ? 39'($signed(gen_sums[19].sum_i)) << index : '0;
    assign q_rows[index] = weight19[index] ? 39'($signed(gen_sums[19].sum_q)) << index : '0;
  end

  logic [38:0] i_tree_sum;
  logic [38:0] i_tree_carry;
  logic [38:0] q_tree_sum;
  logic [38:0] q_tree_carry;

  pcf_csa_tree #(
    .ROWS  (16),
    .WIDTH (39)
  ) u_i_tree (
    .rows  (i_rows),
    .sum   (i_tree_sum),
    .carry (i_tree_carry)
  );

  pcf_csa_tree #(
    .ROWS  (16),
    .WIDTH (39)
  ) u_q_tree (
    .rows  (q_rows),
    .sum   (q_tree_sum),
    .carry (q_tree_carry)
  );

  logic [15:0] weight20;
  logic [38:0] i_sum20;
  logic [38:0] i_carry20;
  logic [38:0] q_sum20;
  logic [38:0] q_carry20;

  always_ff @(posedge stage_clk[20]) begin
    weight20 <= weight19;
    i_sum20 <= i_tree_sum;
    i_carry20 <= i_tree_carry;
    q_sum20 <= q_tree_sum;
    q_carry20 <= q_tree_carry;
  end

  // round and record
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] weighted_i;
  logic [38:0] weighted_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign weighted_i = i_sum20 + i_carry20 + 39'd16384;
  assign weighted_q = q_sum20 + q_carry20 + 39'd16384;

  always_ff @(posedge stage_clk[21])
    out_record <= {weight20, weighted_q[38:15], weighted_i[38:15]};

endmodule
