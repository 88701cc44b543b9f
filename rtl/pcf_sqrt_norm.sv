// Shifts an operand left by whole bit pairs until its top pair is nonzero.
module pcf_sqrt_norm #(
  parameter int PAIRS      = 19,
  parameter int COUNT_BITS = 5
) (
  input  logic [2*PAIRS-1:0]    value,
  output logic [COUNT_BITS-1:0] pair_shift,
  output logic [2*PAIRS-1:0]    normalised
);

  localparam int WIDTH = 2 * PAIRS;

  logic [WIDTH-1:0] level [0:COUNT_BITS];

  // Largest shift first. A zero operand ends with every count bit set, which the callers accept
  // because its root is zero whatever the count.
  assign level[COUNT_BITS] = value;

  for (genvar index = 0; index < COUNT_BITS; index++) begin : gen_level
    localparam int SPAN = 2 ** (index + 1);

    assign pair_shift[index] = level[index+1][WIDTH-1 -: SPAN] == '0;
    assign level[index] = pair_shift[index] ? level[index+1] << SPAN : level[index+1];
  end

  assign normalised = level[0];

endmodule
