// Read scheduler that starts one focal point in all four partitions.
module pcf_sched (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] group_avail,
  output logic [3:0] group_start,

  input  logic [8:0] line_length,
  input  logic [1:0] drain_line,
  input  logic [7:0] drain_index,

  output logic       point_issue,
  output logic       point_bank,
  output logic       line_open
);

  localparam logic [2:0] POINT_GAP = 3'd7;  // edges between starts, less one

  logic [3:0] avail_near;        // beside each partition's south pins
  logic [3:0] avail_west;
  logic [1:0] drain_line_west;
  logic [7:0] drain_index_west;

  logic [2:0] hold;
  logic [1:0] line_seq;
  logic [7:0] point_index;
  logic [8:0] length_current;    // line of point_index, once opened
  logic [8:0] length_previous;
  logic [8:0] length_older;

  logic [1:0] line_distance;
  logic [8:0] length_two_back;
  logic       beyond_two_back;
  logic       drained_two_back;
  logic       entry_free;
  logic       issue;
  logic       line_end;

  // PARTITION STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail_near <= 4'b0000;
      avail_west <= 4'b0000;
    end else begin
      avail_near <= group_avail;
      avail_west <= avail_near;
    end
  end

  // DRAIN POSITION
  // Seen one edge late, which can only delay a start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_line_west  <= 2'd0;
      drain_index_west <= 8'd0;
    end else begin
      drain_line_west  <= drain_line;
      drain_index_west <= drain_index;
    end
  end

  // LINE-BUFFER ENTRY FREE RULE
  // The next point (line_seq, point_index) reuses the entry of line
  // line_seq - 2. The drain is never more than three lines behind, so the
  // two-bit line counters compare without aliasing.
  assign line_distance    = line_seq - drain_line_west;
  assign length_two_back  = (point_index == 8'd0) ? length_previous : length_older;
  assign beyond_two_back  = ({1'b0, point_index} >= length_two_back);
  assign drained_two_back = (drain_index_west > point_index);

  always_comb begin
    case (line_distance)
      2'd0:    entry_free = 1'b1;
      2'd1:    entry_free = 1'b1;
      2'd2:    entry_free = beyond_two_back | drained_two_back;
      default: entry_free = beyond_two_back;
    endcase
  end

  // ISSUE
  assign issue    = (hold == 3'd0) & (&avail_west) & entry_free;
  assign line_end = (point_index != 8'd0) & ({1'b0, point_index} == length_current - 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 3'd0;
    end else if (issue) begin
      hold <= POINT_GAP;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_seq    <= 2'd0;
      point_index <= 8'd0;
    end else if (issue && line_end) begin
      line_seq    <= line_seq + 2'd1;
      point_index <= 8'd0;
    end else if (issue) begin
      point_index <= point_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_issue <= 1'b0;
      line_open   <= 1'b0;
      point_bank  <= 1'b0;
    end else begin
      point_issue <= issue;
      line_open   <= issue & (point_index == 8'd0);
      if (issue) begin
        point_bank <= line_seq[0];
      end
    end
  end

  // LINE LENGTH HISTORY
  // Taken on the edge after a line opens, together with the settings banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_current  <= 9'd256;
      length_previous <= 9'd256;
      length_older    <= 9'd256;
    end else if (line_open) begin
      length_current  <= line_length;
      length_previous <= length_current;
      length_older    <= length_previous;
    end
  end

  // START TO THE PARTITIONS
  // Every partition sees the issue register and one register beside its
  // pins. The keep attribute stops synthesis from merging the four copies.
  for (genvar g = 0; g < 4; g++) begin : gen_start
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_start[g] <= 1'b0;
      end else begin
        group_start[g] <= point_issue;
      end
    end
  end

endmodule
