// Stream input that pairs beats into SRAM words and counts slots in use.
module pcf_write_path #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [127:0]           in_data,
  input  logic                   write_taken,    // the SRAMs take the waiting word at the next edge
  input  logic                   slot_free,      // the last word of a slot is read at the next edge
  output logic                   write_pending,
  output logic [7:0]             write_addr,
  output logic [LANES-1:0][63:0] write_data,
  output logic [6:0]             slots_in_use
);

  logic [2:0] beat;
  logic [5:0] write_slot;
  logic       ready;
  logic       first_open;
  logic       last_open;
  logic       low_open;
  logic       word_open;
  logic       accept;
  logic       load_low;
  logic       load_word;
  logic       take_slot;
  logic       slot_taken;     // a beat 0 was accepted at the last edge
  logic       slot_filled;    // a beat 7 was accepted at the last edge
  logic [6:0] slot_count;     // slots in use, without the one taken at the last edge
  logic [6:0] slots_kept;
  logic       pending_kept;

  // HANDSHAKE
  // The north inputs arrive late in the cycle, so in_valid only enables registers here and never
  // enters the slot arithmetic. Beats that change the slot counts set a flag, and the counts follow
  // one edge later. The slot number still advances before the next focal point loads its first word.
  assign in_ready = ready & rst_n;
  assign first_open = ready & (beat == 3'd0);
  assign last_open = ready & (beat == 3'd7);
  assign low_open = ready & !beat[0];
  assign word_open = ready & beat[0];

  assign accept = in_valid & ready;
  assign load_low = in_valid & low_open;
  assign load_word = in_valid & word_open;
  assign take_slot = in_valid & first_open;

  // SLOT ACCOUNTING
  // Ready for the next cycle cannot wait for in_valid, so it assumes that a beat 0 offered in this
  // cycle is accepted. With 63 slots in use and an idle stream at a focal-point boundary, in_ready
  // is therefore low in every other cycle.
  assign slots_in_use = slot_count + 7'(slot_taken);
  assign slots_kept = slots_in_use - 7'(slot_free);
  assign pending_kept = write_pending & !write_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 3'd0;
      write_slot <= 6'd0;
      slot_taken <= 1'b0;
      slot_filled <= 1'b0;
      slot_count <= 7'd0;
      ready <= 1'b1;
      write_pending <= 1'b0;
    end else begin
      if (accept) begin
        beat <= beat + 3'd1;
      end
      slot_taken <= take_slot;
      slot_filled <= in_valid & last_open;
      slot_count <= slots_kept;
      ready <= (slots_kept + 7'(first_open) != 7'd64);
      if (slot_filled) begin
        write_slot <= write_slot + 6'd1;
      end
      write_pending <= load_word | pending_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      write_addr <= {write_slot, beat[2:1]};
    end
  end

  // WORD ASSEMBLY
  // The gates open on registered state alone, and in_valid selects between new and held data.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic        low_clk;
    logic        word_clk;
    logic [31:0] low_half;
    logic [63:0] word;

    pcf_clock_gate u_low_gate (
      .clk       (clk),
      .en        (low_open),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gclk      (low_clk)
    );

    pcf_clock_gate u_word_gate (
      .clk       (clk),
      .en        (word_open),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gclk      (word_clk)
    );

    always_ff @(posedge low_clk) begin
      if (load_low) begin
        low_half <= in_data[32*lane +: 32];
      end
    end

    // The word waits here while the SRAMs read. Reads never fall in two consecutive cycles,
    // so it is written before the next word arrives.
    always_ff @(posedge word_clk) begin
      if (load_word) begin
        word <= {in_data[32*lane +: 32], low_half};
      end
    end

    assign write_data[lane] = word;
  end

endmodule
