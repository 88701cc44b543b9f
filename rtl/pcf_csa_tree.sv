// Carry-save adder tree that reduces a set of rows to one sum row and one carry row.
module pcf_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // level sizes
  function automatic int rows_after(input int levels);
    int remaining;
    remaining = ROWS;
    for (int level = 0; level < levels; level++)
      remaining = remaining - remaining / 3;
    return remaining;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Carries out of the top bit are dropped, so the result is the row total modulo 2^WIDTH.
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] level_rows;

    if (level == 0) begin : gen_input
      assign level_rows = rows;
    end else begin : gen_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : gen_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = gen_level[level-1].level_rows[3*group];
        assign second = gen_level[level-1].level_rows[3*group+1];
        assign third = gen_level[level-1].level_rows[3*group+2];
        assign level_rows[2*group] = first ^ second ^ third;
        assign level_rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : gen_pass
        assign level_rows[row-GROUPS] = gen_level[level-1].level_rows[row];
      end
    end
  end

  assign sum = gen_level[LEVELS].level_rows[0];
  assign carry = gen_level[LEVELS].level_rows[1];

endmodule
