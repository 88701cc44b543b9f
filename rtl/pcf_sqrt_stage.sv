// Restoring square-root steps, one result bit per step, for one pipeline stage.
module pcf_sqrt_stage #(
  parameter int ROOT_IN = 1,
  parameter int STEPS   = 2
) (
  input  logic [ROOT_IN:0]         remainder_in,
  input  logic [ROOT_IN-1:0]       root_in,
  input  logic [2*STEPS-1:0]       pairs,
  output logic [ROOT_IN+STEPS:0]   remainder_out,
  output logic [ROOT_IN+STEPS-1:0] root_out
);

  localparam int WIDTH = ROOT_IN + STEPS + 1;

  logic [WIDTH-1:0] remainder [0:STEPS];
  logic [WIDTH-1:0] root      [0:STEPS];

  assign remainder[0] = WIDTH'(remainder_in);
  assign root[0] = WIDTH'(root_in);

  // Remainder and root keep their exact widths per step, so the upper bits stay constant zero.
  for (genvar step = 0; step < STEPS; step++) begin : gen_step
    localparam int KNOWN = ROOT_IN + step;

    logic [KNOWN+2:0] extended;
    logic [KNOWN+1:0] trial;
    logic [KNOWN+3:0] difference;
    logic             fits;

    assign extended = {remainder[step][KNOWN:0], pairs[2*(STEPS-step)-1 -: 2]};
    assign trial = {root[step][KNOWN-1:0], 2'b01};
    assign difference = {1'b0, extended} - {2'b00, trial};
    assign fits = !difference[KNOWN+3];

    assign root[step+1] = WIDTH'({root[step][KNOWN-1:0], fits});
    assign remainder[step+1] = WIDTH'(fits ? difference[KNOWN+1:0] : extended[KNOWN+1:0]);
  end

  assign remainder_out = remainder[STEPS];
  assign root_out = root[STEPS][ROOT_IN+STEPS-1:0];

endmodule
