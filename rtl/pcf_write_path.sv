// Stream input register, beat pairing into SRAM words and slot count.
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

  logic                   ready;
  logic                   beat_valid;     // a beat was accepted at the last edge
  logic [LANES-1:0][31:0] beat_data;
  logic [2:0]             beat;           // position of the registered beat in its focal point
  logic                   next_first;     // the next beat at the pins is beat 0
  logic                   next_last;      // the next beat at the pins is beat 7
  logic                   load_low;
  logic                   load_word;
  logic                   slot_taken;
  logic [6:0]             slot_count;     // slots in use, without one taken at the last edge
  logic [6:0]             slots_kept;
  logic                   pending_kept;
  logic [5:0]             write_slot;

  // INPUT REGISTER
  // The north inputs arrive about 500 ps into the cycle, so they drive nothing but these flops.
  // A beat is accepted at the pin edge, and the rest of the write path follows one cycle later.
  assign in_ready = ready & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid & ready;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_input
    logic input_clk;

    pcf_clock_gate u_input_gate (
      .clk       (clk),
      .en        (ready),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gclk      (input_clk)
    );

    always_ff @(posedge input_clk) begin
      beat_data[lane] <= in_data[32*lane +: 32];
    end
  end

  // SLOT ACCOUNTING
  // Ready for the next cycle cannot wait for in_valid, and the beat at the pins is one ahead of
  // the registered one. With 64 slots in use, ready therefore assumes that an offered beat 7 is
  // taken, and an idle stream about to send beat 7 sees in_ready low in every other cycle.
  assign slot_taken = beat_valid & (beat == 3'd0);
  assign slots_in_use = slot_count + 7'(slot_taken);
  assign slots_kept = slots_in_use - 7'(slot_free);
  assign next_first = beat_valid ? (beat == 3'd7) : (beat == 3'd0);
  assign next_last = beat_valid ? (beat == 3'd6) : (beat == 3'd7);

  assign load_low = beat_valid & !beat[0];
  assign load_word = beat_valid & beat[0];
  assign pending_kept = write_pending & !write_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 3'd0;
      slot_count <= 7'd0;
      ready <= 1'b1;
      write_slot <= 6'd0;
      write_pending <= 1'b0;
    end else begin
      if (beat_valid) begin
        beat <= beat + 3'd1;
      end
      slot_count <= slots_kept;
      ready <= (slots_kept != 7'd64) | !(next_first | (next_last & ready));
      if (load_word && beat == 3'd7) begin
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
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic        low_clk;
    logic        word_clk;
    logic [31:0] low_half;
    logic [63:0] word;

    pcf_clock_gate u_low_gate (
      .clk       (clk),
      .en        (load_low),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gclk      (low_clk)
    );

    pcf_clock_gate u_word_gate (
      .clk       (clk),
      .en        (load_word),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gclk      (word_clk)
    );

    always_ff @(posedge low_clk) begin
      low_half <= beat_data[lane];
    end

    // The word waits here while the SRAMs read. Reads never fall in two consecutive cycles,
    // so it is written before the next word arrives.
    always_ff @(posedge word_clk) begin
      word <= {beat_data[lane], low_half};
    end

    assign write_data[lane] = word;
  end

endmodule
