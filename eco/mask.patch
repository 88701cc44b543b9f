diff -ruN a/rtl/pcf_group.sv b/rtl/pcf_group.sv
--- a/rtl/pcf_group.sv
+++ b/rtl/pcf_group.sv
@@ -62,6 +62,7 @@
   logic       word_valid;
   logic       word_first;
   logic       word_last;
+  logic [1:0] read_word;
   logic [6:0] slots_complete;
 
   pcf_read_seq u_readseq (
@@ -80,6 +81,7 @@
     .word_valid     (word_valid),
     .word_first     (word_first),
     .word_last      (word_last),
+    .read_word      (read_word),
     .slots_complete (slots_complete)
   );
 
@@ -94,6 +96,7 @@
   logic [LANES-1:0]       lane_iq_ready;
   logic [LANES-1:0]       lane_phase_last;
   /* verilator lint_on UNUSEDSIGNAL */
+  logic [31:0]            mask;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
     logic [63:0] rdata;
@@ -113,6 +116,11 @@
       .rst_n     (rst_n),
       .test_mode (test_mode),
       .load      (read_done),
+      .ce        (sram_ce),
+      .we        (sram_we),
+      .addr      (sram_addr[1:0]),
+      .read_word (read_word),
+      .mask      (mask[8*lane +: 8]),
       .rdata     (rdata),
       .word      (word)
     );
@@ -159,6 +167,7 @@
     .cfg_addr       (cfg_addr),
     .cfg_wdata      (cfg_wdata),
     .cfg_rdata      (cfg_rdata),
+    .mask           (mask),
     .slots_complete (slots_complete),
     .slots_in_use   (slots_in_use)
   );
diff -ruN a/rtl/pcf_group_regs.sv b/rtl/pcf_group_regs.sv
--- a/rtl/pcf_group_regs.sv
+++ b/rtl/pcf_group_regs.sv
@@ -8,17 +8,21 @@
   input  logic [7:0]  cfg_addr,
   input  logic [31:0] cfg_wdata,
   output logic [31:0] cfg_rdata,
+  output logic [31:0] mask,
   input  logic [6:0]  slots_complete,
   input  logic [6:0]  slots_in_use
 );
 
   localparam logic [7:0] ADDR_STATUS = 8'h00;
   localparam logic [7:0] ADDR_SCRATCH = 8'h01;
+  localparam logic [7:0] ADDR_MASK = 8'h06;
 
   logic [31:0] scratch;
   logic [31:0] read_value;
   logic        scratch_write;
   logic        scratch_clk;
+  logic        mask_write;
+  logic        mask_clk;
 
   // SCRATCH
   assign scratch_write = cfg_sel & cfg_we & (cfg_addr == ADDR_SCRATCH);
@@ -39,11 +43,31 @@
     end
   end
 
+  // MASK
+  assign mask_write = cfg_sel & cfg_we & (cfg_addr == ADDR_MASK);
+
+  pcf_clock_gate u_mask_gate (
+    .clk       (clk),
+    .en        (mask_write),
+    .rst_n     (rst_n),
+    .test_mode (test_mode),
+    .gclk      (mask_clk)
+  );
+
+  always_ff @(posedge mask_clk) begin
+    if (!rst_n) begin
+      mask <= 32'd0;
+    end else begin
+      mask <= cfg_wdata;
+    end
+  end
+
   // READ DATA
   always_comb begin
     case (cfg_addr)
       ADDR_STATUS:  read_value = {17'd0, slots_in_use, 1'b0, slots_complete};
       ADDR_SCRATCH: read_value = scratch;
+      ADDR_MASK:    read_value = mask;
       default:      read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/pcf_read_reg.sv b/rtl/pcf_read_reg.sv
--- a/rtl/pcf_read_reg.sv
+++ b/rtl/pcf_read_reg.sv
@@ -4,12 +4,44 @@
   input  logic        rst_n,
   input  logic        test_mode,
   input  logic        load,       // a read was taken at the last edge
+  input  logic        ce,         // macro inputs
+  input  logic        we,
+  input  logic [1:0]  addr,
+  input  logic [1:0]  read_word,
+  input  logic [7:0]  mask,       // this lane's bits of MASK
   input  logic [63:0] rdata,
   output logic [63:0] word
 );
 
-  logic gated_clk;
+  logic       gated_clk;
+  logic       copy_load;
+  logic       copy_clk;
+  logic [7:0] mask_copy;
+  logic       keep_low;
+  logic       keep_high;
 
+  // MASK COPY
+  // Loaded with the read of word 0, so that a focal point is cleared with one mask value.
+  assign copy_load = ce & !we & (addr == 2'd0);
+
+  pcf_clock_gate u_mask_gate (
+    .clk       (clk),
+    .en        (copy_load),
+    .rst_n     (rst_n),
+    .test_mode (test_mode),
+    .gclk      (copy_clk)
+  );
+
+  // No reset term: the gate is open in reset, so the copy takes MASK, which is 0 from the first reset edge.
+  always_ff @(posedge copy_clk) begin
+    mask_copy <= mask;
+  end
+
+  // KEEP SELECT
+  assign keep_low = !mask_copy[{read_word, 1'b0}];
+  assign keep_high = !mask_copy[{read_word, 1'b1}];
+
+  // READ DATA
   pcf_clock_gate u_gate (
     .clk       (clk),
     .en        (load),
@@ -18,10 +50,10 @@
     .gclk      (gated_clk)
   );
 
-  // Keep the macro output as the only input of this register. Single channels are masked here later,
-  // and the macro's access time leaves no room for other logic.
+  // Only the clearing AND may sit between the macro output and this register, because the macro's
+  // access time leaves no room for more logic.
   always_ff @(posedge gated_clk) begin
-    word <= rdata;
+    word <= rdata & {{32{keep_high}}, {32{keep_low}}};
   end
 
 endmodule
diff -ruN a/rtl/pcf_read_seq.sv b/rtl/pcf_read_seq.sv
--- a/rtl/pcf_read_seq.sv
+++ b/rtl/pcf_read_seq.sv
@@ -15,13 +15,13 @@
   output logic       word_valid,      // the read-data registers hold a word in this cycle
   output logic       word_first,
   output logic       word_last,
+  output logic [1:0] read_word,       // word index of the read that rd_out holds
   output logic [6:0] slots_complete
 );
 
   logic       start_request;
   logic [2:0] step;
   logic [5:0] read_slot;
-  logic [1:0] read_word;
   logic       start;
   logic       read_now;
   logic       slot_complete;
