// Read sequencer and SRAM port arbiter shared by the lane macros.
module pcf_read_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fp_start,
  output logic       fp_avail,
  input  logic       write_pending,
  input  logic [7:0] write_addr,
  output logic       write_taken,
  output logic       slot_free,
  output logic       sram_ce,
  output logic       sram_we,
  output logic [7:0] sram_addr,
  output logic       read_done,       // rd_out holds a word in this cycle
  output logic       word_valid,      // the read-data registers hold a word in this cycle
  output logic       word_first,
  output logic       word_last,
  output logic [6:0] slots_complete
);

  logic       start_request;
  logic [2:0] step;
  logic [5:0] read_slot;
  logic [1:0] read_word;
  logic       start;
  logic       read_now;
  logic       slot_complete;
  logic [6:0] complete_next;

  // PORT ARBITRATION
  // A focal point reads on steps 0, 2, 4 and 6 and a new one starts no earlier than step 0 again,
  // so reads never fall in two consecutive cycles and a waiting write always gets the next one.
  assign start = start_request & fp_avail & (step == 3'd0);
  assign read_now = start | (!step[0] & (step != 3'd0));
  assign write_taken = write_pending & !read_now;
  assign sram_ce = read_now | write_pending;
  assign sram_we = write_taken;
  assign sram_addr = read_now ? {read_slot, step[2:1]} : write_addr;

  // SLOT EVENTS
  assign slot_complete = write_taken & (write_addr[1:0] == 2'd3);
  assign slot_free = read_now & (step == 3'd6);
  assign complete_next = slots_complete + 7'(slot_complete) - 7'(start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      step <= 3'd0;
      read_slot <= 6'd0;
      slots_complete <= 7'd0;
      fp_avail <= 1'b0;
      read_done <= 1'b0;
      read_word <= 2'd0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else begin
      start_request <= fp_start;
      if (start || step != 3'd0) begin
        step <= step + 3'd1;
      end
      if (slot_free) begin
        read_slot <= read_slot + 6'd1;
      end
      slots_complete <= complete_next;
      fp_avail <= (complete_next != 7'd0);
      read_done <= read_now;
      read_word <= step[2:1];
      word_valid <= read_done;
      word_first <= read_done & (read_word == 2'd0);
      word_last <= read_done & (read_word == 2'd3);
    end
  end

endmodule
