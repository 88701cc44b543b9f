diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -63,7 +63,8 @@
       "+test=reset_min",
       "+test=registers",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=mask_all"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/designs/pcf_group.json b/designs/pcf_group.json
--- a/designs/pcf_group.json
+++ b/designs/pcf_group.json
@@ -64,7 +64,8 @@
       "+test=reset_min",
       "+test=registers",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=mask_all"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/pcf_top_tb.sv b/tb/pcf_top_tb.sv
--- a/tb/pcf_top_tb.sv
+++ b/tb/pcf_top_tb.sv
@@ -5,6 +5,9 @@
   // FIXED NUMBERS
   localparam int MAX_POINTS = 1024;
   localparam int MAX_LINES = 256;
+  localparam int MAX_VECTORS = 32;
+  localparam int MAX_MASK_WRITES = 128;
+  localparam int NO_HOLD = 1 << 30;
   localparam int MAX_ERRORS = 20;
   localparam int PORT_LATENCY = 61;           // idle port latency, from the interface's latency table
   localparam int TOP_RESET_DELAY = 2;         // A1 to A3
@@ -32,6 +35,13 @@
   localparam logic [15:0] ADDR_UNMAPPED = 16'h0500;
   localparam logic [7:0]  OFFSET_STATUS = 8'h00;
   localparam logic [7:0]  OFFSET_SCRATCH = 8'h01;
+  localparam logic [7:0]  OFFSET_MASK = 8'h06;
+
+  // MASK write placement, as the case generator gives it
+  localparam int WRITE_STOP = 0;
+  localparam int WRITE_FREE = 1;
+  localparam int WRITE_PHASE = 2;
+  localparam int WRITE_AFTER_RESET = 3;
 
   typedef enum int {STREAM_FULL, STREAM_RANDOM, STREAM_BURST} stream_mode_e;
   typedef enum int {SINK_ALWAYS, SINK_NEVER, SINK_RANDOM, SINK_STRETCH, SINK_EVERY8, SINK_DELAY} sink_mode_e;
@@ -164,8 +174,12 @@
   int case_lines = 0;
   logic [127:0] stim [MAX_POINTS * 32];
   logic [31:0]  line_word [MAX_LINES];
-  logic [64:0]  expect_word [MAX_POINTS];
-  logic [31:0]  count_word [2];
+  logic [64:0]  expect_word [MAX_POINTS * MAX_VECTORS];  // one record of each point for every mask value
+  logic [31:0]  count_word [4];
+  int case_vectors = 1;
+  int case_writes = 0;
+  logic [127:0] vector_word [MAX_VECTORS];
+  logic [79:0]  write_word [MAX_MASK_WRITES];
 
   function automatic int clamp_length(logic [8:0] raw);
     if (raw < 9'd8)
@@ -180,18 +194,32 @@
     int index = 0;
     int line = 0;
 
-    count_word[0] = '0;
-    count_word[1] = '0;
-    $readmemh({path, ".count.hex"}, count_word);
+    bit masked = name.len() > 5 && name.substr(0, 4) == "mask_";
+
+    count_word = '{default: '0};
+    if (masked)
+      $readmemh({path, ".count.hex"}, count_word);
+    else
+      $readmemh({path, ".count.hex"}, count_word, 0, 1);
     case_points = int'(count_word[0]);
     case_lines = int'(count_word[1]);
-    if (case_points < 1 || case_points > MAX_POINTS || case_lines < 1 || case_lines > MAX_LINES) begin
-      fail($sformatf("case %s gives %0d points and %0d lines", name, case_points, case_lines));
+    case_vectors = masked ? int'(count_word[2]) : 1;
+    case_writes = masked ? int'(count_word[3]) : 0;
+    if (case_points < 1 || case_points > MAX_POINTS || case_lines < 1 || case_lines > MAX_LINES
+        || case_vectors < 1 || case_vectors > MAX_VECTORS || case_writes > MAX_MASK_WRITES) begin
+      fail($sformatf("case %s gives %0d points, %0d lines, %0d mask values and %0d mask writes", name, case_points,
+                     case_lines, case_vectors, case_writes));
       finish_run();
     end
     $readmemh({path, ".lines.hex"}, line_word, 0, case_lines - 1);
     $readmemh({path, ".stim.hex"}, stim, 0, case_points * 32 - 1);
-    $readmemh({path, ".expect.hex"}, expect_word, 0, case_points - 1);
+    $readmemh({path, ".expect.hex"}, expect_word, 0, case_points * case_vectors - 1);
+    vector_word[0] = '0;
+    if (masked) begin
+      $readmemh({path, ".masks.hex"}, vector_word, 0, case_vectors - 1);
+      if (case_writes > 0)
+        $readmemh({path, ".writes.hex"}, write_word, 0, case_writes - 1);
+    end
 
     // the case's own out_last must follow its clamped line lengths
     for (int point = 0; point < case_points; point++) begin
@@ -201,7 +229,7 @@
         break;
       end
       last = index == clamp_length(line_word[line][28:20]) - 1;
-      if (expect_word[point][64] != last)
+      if (expect_word[point * case_vectors][64] != last)
         fail($sformatf("case %s: out_last of point %0d disagrees with its line lengths", name, point));
       index++;
       if (last) begin
@@ -281,7 +309,7 @@
     return weight < 0.0 ? 0.0 : weight > 1.0 ? 1.0 : weight;
   endfunction
 
-  function automatic void check_reference(int point, logic [63:0] record);
+  function automatic void check_reference(int point, logic [63:0] record, logic [127:0] masks);
     longint sum_i = 0;
     longint sum_q = 0;
     real sum_cos = 0.0;
@@ -295,8 +323,9 @@
     for (int word = 0; word < 32; word++)
       for (int slot = 0; slot < 4; slot++) begin
         logic [127:0] beat = stim[point * 32 + word];
-        int i = int'($signed(beat[32 * slot + 16 +: 16]));
-        int q = int'($signed(beat[32 * slot +: 16]));
+        bit cleared = masks[32 * (word / 8) + 8 * slot + word % 8];
+        int i = cleared ? 0 : int'($signed(beat[32 * slot + 16 +: 16]));
+        int q = cleared ? 0 : int'($signed(beat[32 * slot +: 16]));
         sum_i += i;
         sum_q += q;
         if (i != 0 || q != 0) begin
@@ -333,6 +362,11 @@
   logic [11:0] model_gain = GAIN_RESET;
   logic [8:0]  model_line_len = LINE_LEN_RESET;
   logic [31:0] model_scratch [4] = '{default: '0};
+  logic [31:0] model_mask [4] = '{default: '0};
+
+  function automatic bit mask_address(logic [15:0] addr);
+    return addr >= ADDR_GROUP && addr < ADDR_UNMAPPED && addr[7:0] == OFFSET_MASK;
+  endfunction
 
   function automatic logic [31:0] recip_of(logic [7:0] n);
     longint unsigned numerator = 64'd1 << 32;
@@ -345,8 +379,10 @@
     model_n = N_RESET;
     model_gain = GAIN_RESET;
     model_line_len = LINE_LEN_RESET;
-    for (int g = 0; g < 4; g++)
+    for (int g = 0; g < 4; g++) begin
       model_scratch[g] = '0;
+      model_mask[g] = '0;
+    end
   endfunction
 
   function automatic logic [31:0] model_read(logic [15:0] addr);
@@ -362,6 +398,8 @@
       return recip_of(model_n);
     if (addr >= ADDR_GROUP && addr < ADDR_UNMAPPED && addr[7:0] == OFFSET_SCRATCH)
       return model_scratch[addr[10:8] - 1];
+    if (mask_address(addr))
+      return model_mask[addr[10:8] - 1];
     return 32'd0;
   endfunction
 
@@ -374,6 +412,8 @@
       model_line_len = 9'(clamp_length(data[8:0]));
     else if (addr >= ADDR_GROUP && addr < ADDR_UNMAPPED && addr[7:0] == OFFSET_SCRATCH)
       model_scratch[addr[10:8] - 1] = data;
+    else if (mask_address(addr))
+      model_mask[addr[10:8] - 1] = data;
   endfunction
 
   // ENGINE STATE
@@ -397,6 +437,20 @@
   bit post_reset_access = 1'b0;
   int post_reset_choice = 0;
   bit post_reset_n = 1'b0;                   // the first access after reset writes N with its reset value
+  int post_reset_mask_read = -1;             // partition whose MASK is read in the first cycle after reset
+
+  // MASK WRITES
+  // A focal point is cleared with the MASK values after some number k of the
+  // epoch's MASK writes. k never falls from one point to the next, counts
+  // every write whose t0 is at or before the point's last beat 7, and leaves
+  // out every write whose t0 is at or after the point's record transfer.
+  int mask_gate = NO_HOLD;                   // streams hold before this point
+  int mask_writes = 0;
+  int mask_write_t0 [MAX_MASK_WRITES];
+  int mask_write_vector [MAX_MASK_WRITES];   // index into the case's mask values, -1 if not among them
+  logic [31:0] mask_now [4] = '{default: '0};
+  int mask_floor = 0;
+  int point_state [MAX_POINTS];
 
   stream_mode_e stream_mode [4] = '{default: STREAM_FULL};
   int stream_percent [4] = '{default: 100};
@@ -510,6 +564,10 @@
     end
     records_out = 0;
     first_t0_after_reset = 0;
+    mask_writes = 0;
+    mask_now = '{default: '0};
+    mask_floor = 0;
+    mask_gate = next_mask_hold(0);
     length_writes = 0;
     line_first = 0;
     line_candidates.delete();
@@ -517,10 +575,23 @@
     // a write held through reset would change line 0, so it becomes a read
     cfg_finished += cfg_queue.size();
     cfg_queue.delete();
-    if (cfg_active && cfg_now.we && cfg_now.addr inside {ADDR_N, ADDR_GAIN, ADDR_LINE_LEN}) begin
+    if (cfg_active && cfg_now.we && (cfg_now.addr inside {ADDR_N, ADDR_GAIN, ADDR_LINE_LEN}
+                                     || mask_address(cfg_now.addr))) begin
       cfg_now.we = 1'b0;
       cfg_now.check = CHECK_MODEL;
     end
+    if (!cfg_active && case_writes > 0 && int'(write_word[0][55:52]) == WRITE_AFTER_RESET) begin
+      cfg_tickets++;
+      cfg_now = '{ticket: cfg_tickets, we: 1'b1, addr: mask_address_of(int'(write_word[0][49:48])),
+                  data: write_word[0][31:0], check: CHECK_MODEL, value: '0};
+      cfg_active = 1'b1;
+    end
+    if (!cfg_active && post_reset_mask_read >= 0) begin
+      cfg_tickets++;
+      cfg_now = '{ticket: cfg_tickets, we: 1'b0, addr: mask_address_of(post_reset_mask_read), data: '0,
+                  check: CHECK_VALUE, value: '0};
+      cfg_active = 1'b1;
+    end
     if (!cfg_active && post_reset_access) begin
       logic [15:0] choices [9] = '{ADDR_ID, ADDR_N, ADDR_GAIN, ADDR_LINE_LEN, ADDR_RECIP,
                                    16'h0101, 16'h0201, 16'h0301, 16'h0401};
@@ -571,6 +642,74 @@
     end
   endfunction
 
+  // MASK HELPERS
+  function automatic logic [15:0] mask_address_of(int group);
+    return ADDR_GROUP + 16'(group * 256) + 16'(OFFSET_MASK);
+  endfunction
+
+  function automatic int write_point(int index);
+    return int'(write_word[index][79:64]);
+  endfunction
+
+  function automatic int write_kind(int index);
+    return int'(write_word[index][55:52]);
+  endfunction
+
+  function automatic int next_mask_hold(int index);
+    for (int other = index; other < case_writes; other++)
+      if (write_kind(other) inside {WRITE_STOP, WRITE_PHASE})
+        return write_point(other) < run_points ? write_point(other) : NO_HOLD;
+    return NO_HOLD;
+  endfunction
+
+  // last STOP point after the first point of one line and up to that of the next
+  function automatic int mask_stop_within(int low, int high);
+    int stop = 0;
+    for (int index = 0; index < case_writes; index++)
+      if (write_kind(index) == WRITE_STOP && write_point(index) > low && write_point(index) <= high)
+        stop = write_point(index);
+    return stop;
+  endfunction
+
+  function automatic int vector_index(logic [31:0] masks [4]);
+    logic [127:0] joined = {masks[3], masks[2], masks[1], masks[0]};
+    for (int vector = 0; vector < case_vectors; vector++)
+      if (vector_word[vector] == joined)
+        return vector;
+    return -1;
+  endfunction
+
+  function automatic int state_vector(int state);
+    return state == 0 ? 0 : mask_write_vector[state - 1];
+  endfunction
+
+  // Returns the mask value that the record matches, or -1. mask_due is then
+  // the first number of writes that the record could have used.
+  int mask_due = 0;
+
+  function automatic int match_record(int point, logic [63:0] record);
+    mask_due = 0;
+    while (mask_due < mask_writes && mask_write_t0[mask_due] <= beat7_edge[point])
+      mask_due++;
+    if (mask_due < mask_floor)
+      mask_due = mask_floor;
+    for (int state = mask_due; state <= mask_writes; state++) begin
+      int vector = state_vector(state);
+      if (vector >= 0 && expect_word[point * case_vectors + vector][63:0] == record) begin
+        mask_floor = state;
+        point_state[point] = state;
+        return vector;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int due_vector(int vector);
+    if (vector >= 0)
+      return vector;
+    return state_vector(mask_due) >= 0 ? state_vector(mask_due) : 0;
+  endfunction
+
   // ENGINE
   always @(negedge clk) begin : engine
     bit in_taken [4];
@@ -629,7 +768,7 @@
 
     // STREAMS
     for (int g = 0; g < 4; g++) begin
-      allowed = stream_point[g] < run_points && stream_point[g] < line_gate
+      allowed = stream_point[g] < run_points && stream_point[g] < line_gate && stream_point[g] < mask_gate
              && (stream_budget[g] < 0 || stream_sent[g] < stream_budget[g]);
       case (stream_mode[g])
         STREAM_RANDOM: rate = random_range(ENGINE, 0, 99) < stream_percent[g];
@@ -767,20 +906,24 @@
         if (records_out >= run_points) begin
           fail($sformatf("record %0d beyond the %0d focal points sent", records_out, run_points));
         end else begin
+          int vector;
           line = point_line[records_out];
           if (free_lengths)
             check_free_length(records_out, out_last);
-          if (out_data != expect_word[records_out][63:0] || !free_lengths && out_last != record_last(records_out))
-            fail($sformatf("record %0d (line %0d, N %0d, G %0d): got %h last %b, expected %h last %b",
+          vector = match_record(records_out, out_data);
+          if (vector < 0 || !free_lengths && out_last != record_last(records_out))
+            fail($sformatf("record %0d (line %0d, N %0d, G %0d): got %h last %b, expected %h last %b%s",
                            records_out, line, plan_n[line], plan_gain[line], out_data, out_last,
-                           expect_word[records_out][63:0], record_last(records_out)));
+                           expect_word[records_out * case_vectors + due_vector(vector)][63:0],
+                           record_last(records_out), mask_writes == 0 ? ""
+                           : $sformatf(", MASK as after write %0d to %0d", mask_due, mask_writes)));
           if (out_data[63:48] > 16'd32768)
             fail($sformatf("record %0d: W15 %0d above 1.0", records_out, out_data[63:48]));
           if (out_data[23] != out_data[22] || out_data[47] != out_data[46])
             fail($sformatf("record %0d: WI or WQ beyond 23 bits", records_out));
           if (plan_n[line] == 8'd0 && out_data != 64'd0)
             fail($sformatf("record %0d: line with N = 0 gives a nonzero record", records_out));
-          check_reference(records_out, out_data);
+          check_reference(records_out, out_data, vector_word[vector < 0 ? 0 : vector]);
           record_edge[records_out] = edge_count;
           records_out++;
         end
@@ -823,6 +966,12 @@
           block_ack_edge = edge_count + (cfg_we && cfg_addr == ADDR_N ? ACK_DELAY_N : ACK_DELAY);
           block_check = cfg_we || cfg_now.check != CHECK_NONE;
           block_expect = cfg_we ? 32'd0 : cfg_now.check == CHECK_VALUE ? cfg_now.value : model_read(cfg_addr);
+          if (cfg_we && mask_address(cfg_addr) && mask_writes < MAX_MASK_WRITES) begin
+            mask_now[cfg_addr[10:8] - 1] = cfg_wdata;
+            mask_write_t0[mask_writes] = block_t0;
+            mask_write_vector[mask_writes] = vector_index(mask_now);
+            mask_writes++;
+          end
           if (cfg_we && cfg_addr == ADDR_LINE_LEN && length_writes < MAX_WRITES) begin
             length_t0[length_writes] = block_t0;
             length_ack[length_writes] = block_ack_edge;
@@ -947,7 +1096,8 @@
     end
     line = next_change(0);
     while (line < plan_lines && plan_start[line] < run_points) begin
-      while (records_out <= plan_start[line - 1]) begin
+      while (records_out <= plan_start[line - 1] || records_out < mask_stop_within(plan_start[line - 1],
+                                                                                      plan_start[line])) begin
         @(posedge clk);
         if (epoch != my_epoch)
           return;
@@ -972,6 +1122,85 @@
     end
   end
 
+  // MASK MANAGER
+  // Writes a case's MASK values at the places that the case gives them.
+  task automatic manage_masks();
+    int my_epoch = epoch;
+    int index = 0;
+    int ticket;
+    while (index < case_writes && write_point(index) < run_points) begin
+      int point = write_point(index);
+      case (write_kind(index))
+        WRITE_STOP: begin
+          while (records_out < point) begin
+            @(posedge clk);
+            if (epoch != my_epoch)
+              return;
+          end
+          while (index < case_writes && write_kind(index) == WRITE_STOP && write_point(index) == point) begin
+            cfg_push(1'b1, mask_address_of(int'(write_word[index][49:48])), write_word[index][31:0], CHECK_MODEL,
+                     '0, ticket);
+            index++;
+          end
+          for (int g = 0; g < 4; g++)
+            cfg_push(1'b0, mask_address_of(g), '0, CHECK_MODEL, '0, ticket);
+          cfg_wait(ticket);
+          if (epoch != my_epoch)
+            return;
+        end
+        WRITE_FREE: begin
+          while (stream_point[0] < point || stream_point[1] < point || stream_point[2] < point
+                 || stream_point[3] < point) begin
+            @(posedge clk);
+            if (epoch != my_epoch)
+              return;
+          end
+          cfg_push(1'b1, mask_address_of(int'(write_word[index][49:48])), write_word[index][31:0], CHECK_MODEL, '0,
+                   ticket);
+          index++;
+        end
+        WRITE_PHASE: begin
+          int beat7;
+          // Send the point from an idle block, so its last beat 7 is taken 8 edges after release. Two
+          // beats of the next point follow and the rest waits, which leaves the SRAM ports idle with
+          // a word of that point written while this one is read.
+          while (records_out < point || cfg_active || cfg_queue.size() > 0 || out_valid) begin
+            @(posedge clk);
+            if (epoch != my_epoch)
+              return;
+          end
+          mask_gate = point + 2;
+          for (int g = 0; g < 4; g++)
+            stream_budget[g] = stream_sent[g] + 10;
+          beat7 = edge_count + 8;
+          wait_until_edge(beat7 + $signed(write_word[index][63:56]) - 1);
+          cfg_push(1'b1, mask_address_of(int'(write_word[index][49:48])), write_word[index][31:0], CHECK_MODEL, '0,
+                   ticket);
+          wait_until_edge(beat7 + 16);
+          stream_budget = '{-1, -1, -1, -1};
+          cfg_wait(ticket);
+          if (epoch != my_epoch)
+            return;
+          index++;
+        end
+        default: index++;
+      endcase
+      mask_gate = next_mask_hold(index);
+    end
+    mask_gate = NO_HOLD;
+  endtask
+
+  initial begin : mask_manager
+    int managed = 0;
+    forever begin
+      @(posedge clk);
+      if (epoch != managed && !reset_low) begin
+        managed = epoch;
+        manage_masks();
+      end
+    end
+  end
+
   // RUN ENDINGS
   task automatic finish_epoch();
     wait_records(run_points);
@@ -1356,7 +1585,8 @@
         6: addr = 16'(random_range(TRAFFIC, 1, 4) * 256 + random_range(TRAFFIC, 2, 255));
         default: addr = 16'(random_range(TRAFFIC, 16'h0500, 16'hffff));
       endcase
-      if (random_range(TRAFFIC, 0, 2) == 0 && !(addr inside {ADDR_N, ADDR_GAIN, ADDR_LINE_LEN}))
+      if (random_range(TRAFFIC, 0, 2) == 0 && !(addr inside {ADDR_N, ADDR_GAIN, ADDR_LINE_LEN})
+          && !mask_address(addr))
         cfg_push(1'b1, addr, random_word(TRAFFIC), CHECK_MODEL, '0, ticket);
       else
         cfg_push(1'b0, addr, '0, addr[7:0] == OFFSET_STATUS && addr >= ADDR_GROUP && addr < ADDR_UNMAPPED
@@ -1392,6 +1622,150 @@
     finish_epoch();
   endtask
 
+  // MASK TESTS
+  // The line again with the streams and the sink at random rates, so the
+  // writes also land while the SRAM ports have idle cycles.
+  task automatic test_mask_midline();
+    finish_epoch();
+    request_reset(RESET_MIN, "mask_midline", 0, 0);
+    set_streams(STREAM_RANDOM, 60);
+    sink_mode = SINK_RANDOM;
+    sink_percent = 70;
+    wait_records(run_points);
+    set_streams(STREAM_FULL, 100);
+    sink_mode = SINK_ALWAYS;
+    finish_epoch();
+  endtask
+
+  task automatic test_mask_workload();
+    real rate;
+    finish_epoch();
+    rate = cycles_per_point(FILL_RECORDS, run_points - 1);
+    $display("masked workload: %0.2f cycles per point", rate);
+    if (rate > real'(POINT_CYCLES))
+      fail($sformatf("%0.2f cycles per point with masks set", rate));
+  endtask
+
+  // Each probe point takes the old or the new value. The last t0 offset from
+  // the point's last beat 7 that still gives the new value must be the same
+  // whichever word holds the masked channel, since one value is taken per point.
+  task automatic test_mask_phase();
+    int last_new = -100;
+    int first_old = 100;
+    int trials = 0;
+    finish_epoch();
+    for (int index = 0; index < case_writes && index < mask_writes; index++) begin
+      int point = write_point(index);
+      int offset = mask_write_t0[index] - beat7_edge[point];
+      bit taken = point_state[point] > index;
+      if (write_kind(index) != WRITE_PHASE)
+        continue;
+      if (offset != $signed(write_word[index][63:56]))
+        fail($sformatf("MASK write %0d has t0 at %0d edges from the last beat 7 of point %0d, planned %0d", index,
+                       offset, point, $signed(write_word[index][63:56])));
+      if (taken && offset > last_new)
+        last_new = offset;
+      if (!taken && offset < first_old)
+        first_old = offset;
+      trials++;
+    end
+    if (trials == 0 || last_new + 1 != first_old)
+      fail($sformatf("mask phase: new value up to t0 at %0d and old value from %0d over %0d writes", last_new,
+                     first_old, trials));
+    else
+      $display("mask phase: %0d writes, new value for t0 up to %0d edges after the last beat 7, so S at %0d edges",
+               trials, last_new, last_new + 3);
+  endtask
+
+  task automatic test_mask_reset(string after_case);
+    set_streams(STREAM_RANDOM, 85);
+    sink_mode = SINK_RANDOM;
+    sink_percent = 80;
+    wait_records(random_range(TEST, 12, 20));
+    wait_edges(random_range(TEST, 0, 7));
+    request_reset(RESET_MIN, after_case, 256, 0);
+    check_first_accesses();
+    if (after_case == "mask_reset_write"
+        && (mask_writes != 1 || mask_write_t0[0] != release_edge + TOP_RESET_DELAY))
+      fail("the MASK write presented after the reset did not start at B3");
+    set_streams(STREAM_FULL, 100);
+    sink_mode = SINK_ALWAYS;
+    finish_epoch();
+    for (int g = 0; g < 4; g++)
+      cfg_read(mask_address_of(g));
+  endtask
+
+  task automatic test_mask_registers();
+    logic [7:0] aliases [8] = '{8'h07, 8'h04, 8'h02, 8'h0e, 8'h16, 8'h26, 8'h46, 8'h86};
+    logic [31:0] value;
+
+    // reset value, walking one, all ones
+    for (int g = 0; g < 4; g++)
+      cfg_read(mask_address_of(g));
+    for (int g = 0; g < 4; g++) begin
+      for (int bit_index = 0; bit_index < 32; bit_index++) begin
+        cfg_write(mask_address_of(g), 32'd1 << bit_index);
+        cfg_read(mask_address_of(g));
+      end
+      cfg_write(mask_address_of(g), 32'hffff_ffff);
+      for (int other = 0; other < 4; other++)
+        cfg_read(mask_address_of(other));
+    end
+
+    // random values, one partition at a time
+    for (int round = 0; round < 3; round++)
+      for (int g = 0; g < 4; g++) begin
+        cfg_write(mask_address_of(g), random_word(TEST));
+        for (int other = 0; other < 4; other++)
+          cfg_read(mask_address_of(other));
+      end
+
+    // one-bit aliases of the offset
+    for (int g = 0; g < 4; g++) begin
+      value = random_word(TEST);
+      cfg_write(mask_address_of(g), value);
+      foreach (aliases[i]) begin
+        cfg_write(ADDR_GROUP + 16'(g * 256) + 16'(aliases[i]), ~value);
+        cfg_read(ADDR_GROUP + 16'(g * 256) + 16'(aliases[i]));
+      end
+      cfg_read(mask_address_of(g));
+      cfg_read(ADDR_GROUP + 16'(g * 256) + 16'(OFFSET_SCRATCH));
+    end
+    cfg_write(16'h0006, 32'hffff_ffff);
+    for (int g = 0; g < 4; g++)
+      cfg_read(mask_address_of(g));
+
+    // every channel masked, then a reset clears MASK before the points run
+    for (int g = 0; g < 4; g++)
+      cfg_write(mask_address_of(g), 32'hffff_ffff);
+    request_reset(RESET_MIN, "workload", 256, 24);
+    for (int g = 0; g < 4; g++)
+      cfg_read(mask_address_of(g));
+    stream_budget = '{-1, -1, -1, -1};
+    finish_epoch();
+  endtask
+
+  // The design's own runs stop at twelve, so one run takes every mask case in turn.
+  task automatic test_mask_all();
+    string cases [8] = '{"mask_channels", "mask_partition", "mask_four", "mask_full_scale", "mask_count",
+                         "mask_aperture", "mask_line_start", "mask_workload"};
+    test_mask_registers();
+    foreach (cases[i]) begin
+      request_reset(RESET_MIN, cases[i], 0, 0);
+      finish_epoch();
+    end
+    request_reset(RESET_MIN, "mask_midline", 0, 0);
+    test_mask_midline();
+    request_reset(RESET_MIN, "mask_phase", 0, 0);
+    test_mask_phase();
+    post_reset_mask_read = 2;
+    request_reset(RESET_MIN, "mask_reset", 256, 0);
+    test_mask_reset("mask_reset");
+    post_reset_mask_read = -1;
+    request_reset(RESET_MIN, "mask_reset", 256, 0);
+    test_mask_reset("mask_reset_write");
+  endtask
+
   // MAIN
   initial begin : main
     int seed = 1;
@@ -1453,13 +1827,39 @@
         next_case = "random";
         watchdog_edges = 12000;
       end
+      "mask_channels", "mask_partition", "mask_four", "mask_full_scale", "mask_count", "mask_aperture",
+      "mask_line_start", "mask_midline": begin
+        next_case = test_name;
+        watchdog_edges = 6000;
+      end
+      "mask_phase": begin
+        next_case = "mask_phase";
+        watchdog_edges = 12000;
+      end
+      "mask_reset_read", "mask_reset_write": begin
+        next_case = "mask_reset";
+        next_override = 256;
+        watchdog_edges = 8000;
+      end
+      "mask_registers", "mask_all": begin
+        next_case = "workload";
+        next_override = 256;
+        next_points = 24;
+        watchdog_edges = test_name == "mask_all" ? 40000 : 10000;
+      end
+      "mask_workload": begin
+        next_case = "mask_workload";
+        watchdog_edges = 6000;
+      end
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
       end
     endcase
-    if (test_name == "registers")
+    if (test_name inside {"registers", "mask_registers", "mask_all"})
       stream_budget = '{0, 0, 0, 0};
+    if (test_name == "mask_reset_read")
+      post_reset_mask_read = 2;
     if (test_name == "stream_rates")
       stream_budget = '{-1, (SLOTS - 1) * 8, 3, 0};
     wait_epoch(1);
@@ -1475,7 +1875,16 @@
       "reset_min": test_reset_min();
       "registers": test_registers();
       "random": test_random();
-      default: ;
+      "mask_phase": test_mask_phase();
+      "mask_midline": test_mask_midline();
+      "mask_reset_read": test_mask_reset("mask_reset");
+      "mask_reset_write": test_mask_reset("mask_reset_write");
+      "mask_registers": test_mask_registers();
+      "mask_workload": test_mask_workload();
+      "mask_all": test_mask_all();
+      default:
+        if (test_name.len() > 5 && test_name.substr(0, 4) == "mask_")
+          finish_epoch();
     endcase
 
     check_quiet_end();
