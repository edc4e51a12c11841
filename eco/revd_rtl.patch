diff -ruN a/rtl/bvhb.sv b/rtl/bvhb.sv
--- a/rtl/bvhb.sv
+++ b/rtl/bvhb.sv
@@ -95,6 +95,7 @@
   bvhb_control u_control (
     .clk(core_clk),
     .reset(core_reset),
+    .scan_en(scan_en),
     .enable(enable_core),
     .clear_request(clear_request_core),
     .clear_acknowledge(clear_acknowledge_core),
@@ -159,6 +160,7 @@
   bvhb_key u_key (
     .clk(core_clk),
     .reset(core_reset),
+    .scan_en(scan_en),
     .accept_chunk(accept_chunk),
     .ing_valid(ing_valid),
     .ing_ready(ing_ready),
@@ -188,6 +190,7 @@
   bvhb_bitonic u_bitonic (
     .clk(bitonic_clk),
     .reset(core_reset),
+    .scan_en(scan_en),
     .key_valid(key_valid),
     .key_data(key_data),
     .key_single(key_single),
@@ -259,6 +262,7 @@
   ) u_merge (
     .clk(merge_clk),
     .reset(core_reset),
+    .scan_en(scan_en),
     .start(merge_start),
     .chunk_size(chunk_size),
     .a_read_enable(buffer_a_read_enable),
@@ -305,6 +309,7 @@
   bvhb_emitter u_emitter (
     .clk(emit_clk),
     .reset(core_reset),
+    .scan_en(scan_en),
     .start(emit_start),
     .chunk_size(chunk_size),
     .key_read_enable(emit_key_read_enable),
@@ -358,7 +363,8 @@
     .source_data(status_core),
     .destination_clk(fab_clk),
     .destination_reset(fab_reset),
-    .destination_data(status_fab)
+    .destination_data(status_fab),
+    .scan_en(scan_en)
   );
 
   bvhb_sync u_core_reset_status_sync (
diff -ruN a/rtl/bvhb_bitonic.sv b/rtl/bvhb_bitonic.sv
--- a/rtl/bvhb_bitonic.sv
+++ b/rtl/bvhb_bitonic.sv
@@ -4,6 +4,7 @@
 (
   input  logic                                 clk,
   input  logic                                 reset,
+  input  logic                                 scan_en,
   input  logic                                 key_valid,
   input  logic [1:0][KEY_BITS-1:0]             key_data,
   input  logic                                 key_single,
@@ -19,7 +20,11 @@
 
   // Gather four beats into one group
   logic [$clog2(BEATS)-1:0]             slot;
+  // Each beat of the group is written on a gated clock of its own, so the lint check of the
+  // whole vector sees several clocks. No record has two driving blocks.
+  /* verilator lint_off MULTIDRIVEN */
   logic [RUN_RECORDS-1:0][KEY_BITS-1:0] group;
+  /* verilator lint_on MULTIDRIVEN */
   logic                                 group_valid;
   logic                                 group_last;
   logic                                 group_complete;
@@ -43,12 +48,32 @@
   end
 
   // Pad the inputs that the last beat leaves empty
-  always_ff @(posedge clk) begin
-    for (int beat = 0; beat < BEATS; beat++) begin
-      if (key_valid && slot == $clog2(BEATS)'(beat)) begin
+  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
+    logic key_load;
+    logic pad_load;
+    logic beat_clk;
+
+    assign key_load = key_valid && slot == $clog2(BEATS)'(beat);
+
+    // The first beat of a group always holds keys
+    if (beat == 0) begin : g_first_beat
+      assign pad_load = 1'b0;
+    end else begin : g_later_beat
+      assign pad_load = key_valid && key_last && slot < $clog2(BEATS)'(beat);
+    end
+
+    bvhb_clock_gate u_clock_gate (
+      .clk(clk),
+      .enable(key_load | pad_load),
+      .test_enable(scan_en),
+      .gated_clk(beat_clk)
+    );
+
+    always_ff @(posedge beat_clk) begin
+      if (key_load) begin
         group[2*beat] <= key_data[0];
         group[2*beat+1] <= key_single ? PAD_KEY : key_data[1];
-      end else if (key_valid && key_last && slot < $clog2(BEATS)'(beat)) begin
+      end else begin
         group[2*beat] <= PAD_KEY;
         group[2*beat+1] <= PAD_KEY;
       end
@@ -104,18 +129,44 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (group_valid) begin
-      stage_first <= level_out[1];
-      stage_first_last <= group_last;
-    end
-    if (stage_first_valid) begin
-      stage_second <= level_out[3];
-      stage_second_last <= stage_first_last;
-    end
-    if (stage_second_valid) begin
-      run_write_data <= level_out[5];
-    end
+  // Clock each stage on its valid
+  logic stage_first_clk;
+  logic stage_second_clk;
+  logic run_write_clk;
+
+  bvhb_clock_gate u_stage_first_clock_gate (
+    .clk(clk),
+    .enable(group_valid),
+    .test_enable(scan_en),
+    .gated_clk(stage_first_clk)
+  );
+
+  bvhb_clock_gate u_stage_second_clock_gate (
+    .clk(clk),
+    .enable(stage_first_valid),
+    .test_enable(scan_en),
+    .gated_clk(stage_second_clk)
+  );
+
+  bvhb_clock_gate u_run_write_clock_gate (
+    .clk(clk),
+    .enable(stage_second_valid),
+    .test_enable(scan_en),
+    .gated_clk(run_write_clk)
+  );
+
+  always_ff @(posedge stage_first_clk) begin
+    stage_first <= level_out[1];
+    stage_first_last <= group_last;
+  end
+
+  always_ff @(posedge stage_second_clk) begin
+    stage_second <= level_out[3];
+    stage_second_last <= stage_first_last;
+  end
+
+  always_ff @(posedge run_write_clk) begin
+    run_write_data <= level_out[5];
   end
 
   // Number the run words of the chunk
@@ -134,11 +185,9 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (stage_second_valid) begin
-      run_write_word <= next_word;
-      run_last <= stage_second_last;
-    end
+  always_ff @(posedge run_write_clk) begin
+    run_write_word <= next_word;
+    run_last <= stage_second_last;
   end
 
 endmodule
diff -ruN a/rtl/bvhb_box_store.sv b/rtl/bvhb_box_store.sv
--- a/rtl/bvhb_box_store.sv
+++ b/rtl/bvhb_box_store.sv
@@ -27,12 +27,19 @@
     write_stage_valid <= write_valid;
   end
 
-  always_ff @(posedge clk) begin
-    if (write_valid) begin
-      write_stage_pair <= write_index[INDEX_BITS-1:1];
-      write_stage_data <= write_data;
-      write_stage_mask <= write_mask;
-    end
+  logic write_stage_clk;
+
+  bvhb_clock_gate u_write_stage_clock_gate (
+    .clk(clk),
+    .enable(write_valid),
+    .test_enable(scan_en),
+    .gated_clk(write_stage_clk)
+  );
+
+  always_ff @(posedge write_stage_clk) begin
+    write_stage_pair <= write_index[INDEX_BITS-1:1];
+    write_stage_data <= write_data;
+    write_stage_mask <= write_mask;
   end
 
   // Select the banks of the request
@@ -66,10 +73,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (write_stage_valid) begin
-      bank_data <= write_stage_data;
-    end
+  logic bank_data_clk;
+
+  bvhb_clock_gate u_bank_data_clock_gate (
+    .clk(clk),
+    .enable(write_stage_valid),
+    .test_enable(scan_en),
+    .gated_clk(bank_data_clk)
+  );
+
+  always_ff @(posedge bank_data_clk) begin
+    bank_data <= write_stage_data;
   end
 
   always_ff @(posedge clk) begin
@@ -167,10 +181,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (macro_read) begin
-      read_data <= bank_read_data[macro_bank][STORED_BOX_BITS-1:0];
-    end
+  logic read_data_clk;
+
+  bvhb_clock_gate u_read_data_clock_gate (
+    .clk(clk),
+    .enable(macro_read),
+    .test_enable(scan_en),
+    .gated_clk(read_data_clk)
+  );
+
+  always_ff @(posedge read_data_clk) begin
+    read_data <= bank_read_data[macro_bank][STORED_BOX_BITS-1:0];
   end
 
   // check
diff -ruN a/rtl/bvhb_control.sv b/rtl/bvhb_control.sv
--- a/rtl/bvhb_control.sv
+++ b/rtl/bvhb_control.sv
@@ -4,6 +4,7 @@
 (
   input  logic                  clk,
   input  logic                  reset,
+  input  logic                  scan_en,
   input  logic                  enable,
   input  logic                  clear_request,
   output logic                  clear_acknowledge,
@@ -151,24 +152,55 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       closed <= 1'b0;
-      last_latency <= '0;
     end else if (chunk_done) begin
       closed <= 1'b0;
-      last_latency <= latency_count;
     end else if (chunk_close) begin
       closed <= 1'b1;
     end
   end
 
+  // Keep the latency of the last chunk
+  logic latency_enable;
+  logic latency_clk;
+
+  assign latency_enable = reset | chunk_done;
+
+  bvhb_clock_gate u_latency_clock_gate (
+    .clk(clk),
+    .enable(latency_enable),
+    .test_enable(scan_en),
+    .gated_clk(latency_clk)
+  );
+
+  always_ff @(posedge latency_clk) begin
+    if (reset) begin
+      last_latency <= '0;
+    end else begin
+      last_latency <= latency_count;
+    end
+  end
+
   // Count chunks
   // The error clear also restarts the count. A chunk that completes on the clear edge is
   // counted, so the count reads 1 after it.
-  always_ff @(posedge clk) begin
+  logic chunks_enable;
+  logic chunks_clk;
+
+  assign chunks_enable = reset | clear_now | chunk_done;
+
+  bvhb_clock_gate u_chunks_clock_gate (
+    .clk(clk),
+    .enable(chunks_enable),
+    .test_enable(scan_en),
+    .gated_clk(chunks_clk)
+  );
+
+  always_ff @(posedge chunks_clk) begin
     if (reset) begin
       chunks_done <= '0;
     end else if (clear_now) begin
       chunks_done <= {31'd0, chunk_done};
-    end else if (chunk_done) begin
+    end else begin
       chunks_done <= chunks_done + 32'd1;
     end
   end
diff -ruN a/rtl/bvhb_emitter.sv b/rtl/bvhb_emitter.sv
--- a/rtl/bvhb_emitter.sv
+++ b/rtl/bvhb_emitter.sv
@@ -4,6 +4,7 @@
 (
   input  logic                                 clk,
   input  logic                                 reset,
+  input  logic                                 scan_en,
   input  logic                                 start,
   input  logic [COUNT_BITS-1:0]                chunk_size,
 
@@ -42,6 +43,7 @@
   bvhb_emitter_fetch u_fetch (
     .clk(clk),
     .reset(reset),
+    .scan_en(scan_en),
     .start(tree_start),
     .chunk_size(chunk_size),
     .key_read_enable(key_read_enable),
@@ -62,6 +64,7 @@
   bvhb_emitter_stack u_stack (
     .clk(clk),
     .reset(reset),
+    .scan_en(scan_en),
     .start(tree_start),
     .skip(single_start),
     .first_box_next(first_box_next),
diff -ruN a/rtl/bvhb_emitter_fetch.sv b/rtl/bvhb_emitter_fetch.sv
--- a/rtl/bvhb_emitter_fetch.sv
+++ b/rtl/bvhb_emitter_fetch.sv
@@ -4,6 +4,7 @@
 (
   input  logic                                 clk,
   input  logic                                 reset,
+  input  logic                                 scan_en,
   input  logic                                 start,
   input  logic [COUNT_BITS-1:0]                chunk_size,
 
@@ -59,7 +60,11 @@
   // Two word slots, filled alternately as words return
   localparam int SLOT_KEYS = 2 * RUN_RECORDS;
 
+  // The slots and the queue entries are each written on a gated clock of their own, so the lint
+  // check of whole arrays sees several clocks. No element has two driving blocks.
+  /* verilator lint_off MULTIDRIVEN */
   logic [SLOT_KEYS-1:0][KEY_BITS-1:0] slot_keys;
+  /* verilator lint_on MULTIDRIVEN */
   logic [1:0]                         slot_valid;
   logic                               write_slot;
   logic [SLOT_KEYS-1:0]               key_select;
@@ -69,6 +74,7 @@
   logic                               last_key;
 
   // Element queue
+  // Each entry is a register of its own block below, which drives these arrays.
   logic [INDEX_BITS-1:0]      queue_index [QUEUE_DEPTH];
   logic [LEVEL_BITS-1:0]      queue_level [QUEUE_DEPTH];
   logic [STORED_BOX_BITS-1:0] queue_box [QUEUE_DEPTH];
@@ -165,11 +171,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int slot = 0; slot < 2; slot++) begin
-      if (key_read_valid && write_slot == slot[0]) begin
-        slot_keys[slot * RUN_RECORDS +: RUN_RECORDS] <= key_read_data;
-      end
+  // Clock each slot on the word that lands in it
+  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
+    logic slot_enable;
+    logic slot_clk;
+
+    assign slot_enable = key_read_valid && write_slot == 1'(slot);
+
+    bvhb_clock_gate u_clock_gate (
+      .clk(clk),
+      .enable(slot_enable),
+      .test_enable(scan_en),
+      .gated_clk(slot_clk)
+    );
+
+    always_ff @(posedge slot_clk) begin
+      slot_keys[slot * RUN_RECORDS +: RUN_RECORDS] <= key_read_data;
     end
   end
 
@@ -229,12 +246,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (emit) begin
-      pair_index <= first_key[INDEX_BITS-1:0];
-      pair_difference <= first_key ^ second_key;
-      pair_last <= last_key;
-    end
+  logic pair_clk;
+
+  bvhb_clock_gate u_pair_clock_gate (
+    .clk(clk),
+    .enable(emit),
+    .test_enable(scan_en),
+    .gated_clk(pair_clk)
+  );
+
+  always_ff @(posedge pair_clk) begin
+    pair_index <= first_key[INDEX_BITS-1:0];
+    pair_difference <= first_key ^ second_key;
+    pair_last <= last_key;
   end
 
   // Queue pointers and credit
@@ -253,17 +277,45 @@
   end
 
   // Write the index and level a cycle after the pair, the box on its return
-  always_ff @(posedge clk) begin
-    if (pair_valid) begin
-      queue_index[tag_pointer] <= pair_index;
-      queue_level[tag_pointer] <= pair_last ? LEVEL_END : highest_bit(pair_difference);
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (box_read_data_valid) begin
-      queue_box[box_pointer[POINTER_BITS-1:0]] <= box_read_data;
-    end
+  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_entry
+    logic tag_enable;
+    logic box_enable;
+    logic tag_clk;
+    logic box_clk;
+
+    assign tag_enable = pair_valid && tag_pointer == POINTER_BITS'(entry);
+    assign box_enable = box_read_data_valid && box_pointer[POINTER_BITS-1:0] == POINTER_BITS'(entry);
+
+    bvhb_clock_gate u_tag_clock_gate (
+      .clk(clk),
+      .enable(tag_enable),
+      .test_enable(scan_en),
+      .gated_clk(tag_clk)
+    );
+
+    bvhb_clock_gate u_box_clock_gate (
+      .clk(clk),
+      .enable(box_enable),
+      .test_enable(scan_en),
+      .gated_clk(box_clk)
+    );
+
+    logic [INDEX_BITS-1:0]      index;
+    logic [LEVEL_BITS-1:0]      level;
+    logic [STORED_BOX_BITS-1:0] box;
+
+    always_ff @(posedge tag_clk) begin
+      index <= pair_index;
+      level <= pair_last ? LEVEL_END : highest_bit(pair_difference);
+    end
+
+    always_ff @(posedge box_clk) begin
+      box <= box_read_data;
+    end
+
+    assign queue_index[entry] = index;
+    assign queue_level[entry] = level;
+    assign queue_box[entry] = box;
   end
 
   // Take the head box from the memory port while it returns
diff -ruN a/rtl/bvhb_emitter_stack.sv b/rtl/bvhb_emitter_stack.sv
--- a/rtl/bvhb_emitter_stack.sv
+++ b/rtl/bvhb_emitter_stack.sv
@@ -4,6 +4,7 @@
 (
   input  logic                       clk,
   input  logic                       reset,
+  input  logic                       scan_en,
   input  logic                       start,
   input  logic                       skip,
   input  logic                       first_box_next,
@@ -47,6 +48,7 @@
   endfunction
 
   // Stack entries, top in entry 0
+  // Each entry is a register of its group's block below, which drives these arrays.
   logic [LEVEL_BITS-1:0]      stack_level [STACK_DEPTH];
   logic [INDEX_BITS-1:0]      stack_position [STACK_DEPTH];
   logic [CHILD_BITS-1:0]      stack_child [STACK_DEPTH];
@@ -127,51 +129,113 @@
     end
   end
 
-  // Shift the stack down on a push and up otherwise
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      for (int entry = 0; entry < STACK_DEPTH; entry++) begin
-        stack_level[entry] <= LEVEL_EMPTY;
+  // Clock the entries by occupancy, four to a group
+  // Empty entries lie below every live one, so a push or a pop changes no level of a group whose
+  // entry above it is empty. The top group is clocked while running, since a push is made only
+  // then and a pop is running without a push, and every level is empty while not running. Every
+  // group is clocked in reset to load the empty level. The enables come from registered levels,
+  // never from the push decision, which is a one-cycle loop.
+  localparam int GROUP_ENTRIES = 4;
+  localparam int GROUPS = (STACK_DEPTH + GROUP_ENTRIES - 1) / GROUP_ENTRIES;
+
+  for (genvar group = 0; group < GROUPS; group++) begin : g_group
+    localparam int FIRST_ENTRY = GROUP_ENTRIES * group;
+    localparam int LAST_ENTRY = (FIRST_ENTRY + GROUP_ENTRIES > STACK_DEPTH)
+                              ? STACK_DEPTH - 1
+                              : FIRST_ENTRY + GROUP_ENTRIES - 1;
+
+    logic group_enable;
+    logic group_clk;
+
+    if (group == 0) begin : g_top
+      assign group_enable = running | reset;
+    end else begin : g_lower
+      assign group_enable = (stack_level[FIRST_ENTRY - 1] != LEVEL_EMPTY) | reset;
+    end
+
+    bvhb_clock_gate u_clock_gate (
+      .clk(clk),
+      .enable(group_enable),
+      .test_enable(scan_en),
+      .gated_clk(group_clk)
+    );
+
+    for (genvar entry = FIRST_ENTRY; entry <= LAST_ENTRY; entry++) begin : g_entry
+      logic [LEVEL_BITS-1:0]      above_level;
+      logic [INDEX_BITS-1:0]      above_position;
+      logic [CHILD_BITS-1:0]      above_child;
+      logic [STORED_BOX_BITS-1:0] above_box;
+      logic [COUNT_BITS-1:0]      above_count;
+      logic [LEVEL_BITS-1:0]      below_level;
+      logic [INDEX_BITS-1:0]      below_position;
+      logic [CHILD_BITS-1:0]      below_child;
+      logic [STORED_BOX_BITS-1:0] below_box;
+      logic [COUNT_BITS-1:0]      below_count;
+
+      // Take the current subtree into the top entry
+      if (entry == 0) begin : g_top_entry
+        assign above_level = current_level;
+        assign above_position = node_number;
+        assign above_child = current_child;
+        assign above_box = current_box;
+        assign above_count = current_count;
+      end else begin : g_lower_entry
+        assign above_level = stack_level[entry - 1];
+        assign above_position = stack_position[entry - 1];
+        assign above_child = stack_child[entry - 1];
+        assign above_box = stack_box[entry - 1];
+        assign above_count = stack_count[entry - 1];
       end
-    end else begin
-      stack_level[0] <= push_entry[0] ? current_level : stack_level[1];
-      for (int entry = 1; entry < STACK_DEPTH - 1; entry++) begin
-        stack_level[entry] <= push_entry[entry] ? stack_level[entry - 1] : stack_level[entry + 1];
+
+      // Empty the bottom entry on a pop and keep its data
+      if (entry == STACK_DEPTH - 1) begin : g_bottom_entry
+        assign below_level = LEVEL_EMPTY;
+        assign below_position = stack_position[entry];
+        assign below_child = stack_child[entry];
+        assign below_box = stack_box[entry];
+        assign below_count = stack_count[entry];
+      end else begin : g_upper_entry
+        assign below_level = stack_level[entry + 1];
+        assign below_position = stack_position[entry + 1];
+        assign below_child = stack_child[entry + 1];
+        assign below_box = stack_box[entry + 1];
+        assign below_count = stack_count[entry + 1];
       end
-      stack_level[STACK_DEPTH - 1] <= push_entry[STACK_DEPTH - 1] ? stack_level[STACK_DEPTH - 2] : LEVEL_EMPTY;
-    end
-  end
 
-  always_ff @(posedge clk) begin
-    if (push_entry[0]) begin
-      stack_position[0] <= node_number;
-      stack_child[0] <= current_child;
-      stack_box[0] <= current_box;
-      stack_count[0] <= current_count;
-    end else begin
-      stack_position[0] <= stack_position[1];
-      stack_child[0] <= stack_child[1];
-      stack_box[0] <= stack_box[1];
-      stack_count[0] <= stack_count[1];
-    end
-    for (int entry = 1; entry < STACK_DEPTH - 1; entry++) begin
-      if (push_entry[entry]) begin
-        stack_position[entry] <= stack_position[entry - 1];
-        stack_child[entry] <= stack_child[entry - 1];
-        stack_box[entry] <= stack_box[entry - 1];
-        stack_count[entry] <= stack_count[entry - 1];
-      end else begin
-        stack_position[entry] <= stack_position[entry + 1];
-        stack_child[entry] <= stack_child[entry + 1];
-        stack_box[entry] <= stack_box[entry + 1];
-        stack_count[entry] <= stack_count[entry + 1];
+      logic [LEVEL_BITS-1:0]      level;
+      logic [INDEX_BITS-1:0]      position;
+      logic [CHILD_BITS-1:0]      child;
+      logic [STORED_BOX_BITS-1:0] box;
+      logic [COUNT_BITS-1:0]      count;
+
+      // Shift down on a push and up otherwise
+      always_ff @(posedge group_clk) begin
+        if (reset) begin
+          level <= LEVEL_EMPTY;
+        end else begin
+          level <= push_entry[entry] ? above_level : below_level;
+        end
       end
-    end
-    if (push_entry[STACK_DEPTH - 1]) begin
-      stack_position[STACK_DEPTH - 1] <= stack_position[STACK_DEPTH - 2];
-      stack_child[STACK_DEPTH - 1] <= stack_child[STACK_DEPTH - 2];
-      stack_box[STACK_DEPTH - 1] <= stack_box[STACK_DEPTH - 2];
-      stack_count[STACK_DEPTH - 1] <= stack_count[STACK_DEPTH - 2];
+
+      always_ff @(posedge group_clk) begin
+        if (push_entry[entry]) begin
+          position <= above_position;
+          child <= above_child;
+          box <= above_box;
+          count <= above_count;
+        end else begin
+          position <= below_position;
+          child <= below_child;
+          box <= below_box;
+          count <= below_count;
+        end
+      end
+
+      assign stack_level[entry] = level;
+      assign stack_position[entry] = position;
+      assign stack_child[entry] = child;
+      assign stack_box[entry] = box;
+      assign stack_count[entry] = count;
     end
   end
 
@@ -213,10 +277,23 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Clock the node register on its loads
+  logic node_enable;
+  logic node_clk;
+
+  assign node_enable = pop_output | reset;
+
+  bvhb_clock_gate u_node_clock_gate (
+    .clk(clk),
+    .enable(node_enable),
+    .test_enable(scan_en),
+    .gated_clk(node_clk)
+  );
+
+  always_ff @(posedge node_clk) begin
     if (reset) begin
       node_data <= '0;
-    end else if (pop_output) begin
+    end else begin
       node_data <= {merged_count, stack_level[0], merged_box, current_child, stack_child[0], stack_position[0]};
     end
   end
diff -ruN a/rtl/bvhb_handshake.sv b/rtl/bvhb_handshake.sv
--- a/rtl/bvhb_handshake.sv
+++ b/rtl/bvhb_handshake.sv
@@ -7,7 +7,8 @@
   input  logic [WIDTH-1:0] source_data,
   input  logic             destination_clk,
   input  logic             destination_reset,
-  output logic [WIDTH-1:0] destination_data
+  output logic [WIDTH-1:0] destination_data,
+  input  logic             scan_en
 );
 
   logic             request;
@@ -29,10 +30,20 @@
   // destination cycles after the request rises, and the freeze within three source cycles, so
   // the copy reads a steady value at the core and fabric periods. The register is also frozen in
   // a source reset, so the destination keeps the last snapshot taken before the reset.
-  always_ff @(posedge source_clk) begin
-    if (!request_seen & !source_reset) begin
-      hold_data <= source_data;
-    end
+  logic hold_enable;
+  logic hold_clk;
+
+  assign hold_enable = !request_seen & !source_reset;
+
+  bvhb_clock_gate u_hold_clock_gate (
+    .clk(source_clk),
+    .enable(hold_enable),
+    .test_enable(scan_en),
+    .gated_clk(hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
+    hold_data <= source_data;
   end
 
   // Acknowledge one edge after the request
@@ -56,12 +67,28 @@
   always_ff @(posedge destination_clk) begin
     if (destination_reset) begin
       request <= 1'b0;
-      destination_data <= '0;
     end else begin
       request <= ~acknowledge_seen;
-      if (request & acknowledge_seen) begin
-        destination_data <= hold_data;
-      end
+    end
+  end
+
+  logic copy_enable;
+  logic copy_clk;
+
+  assign copy_enable = destination_reset | (request & acknowledge_seen);
+
+  bvhb_clock_gate u_copy_clock_gate (
+    .clk(destination_clk),
+    .enable(copy_enable),
+    .test_enable(scan_en),
+    .gated_clk(copy_clk)
+  );
+
+  always_ff @(posedge copy_clk) begin
+    if (destination_reset) begin
+      destination_data <= '0;
+    end else begin
+      destination_data <= hold_data;
     end
   end
 
diff -ruN a/rtl/bvhb_key.sv b/rtl/bvhb_key.sv
--- a/rtl/bvhb_key.sv
+++ b/rtl/bvhb_key.sv
@@ -4,6 +4,7 @@
 (
   input  logic                            clk,
   input  logic                            reset,
+  input  logic                            scan_en,
   input  logic                            accept_chunk,
 
   input  logic                            ing_valid,
@@ -132,7 +133,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Clock the beat register while a beat can be kept
+  // The register is read only in the cycle after a kept beat, so the value that it holds at other
+  // times is never used. The enable leaves out ing_valid, which arrives late in the cycle.
+  logic beat_enable;
+  logic beat_clk;
+
+  assign beat_enable = (state == STATE_OPEN) || (state == STATE_IDLE && accept_chunk);
+
+  bvhb_clock_gate u_beat_clock_gate (
+    .clk(clk),
+    .enable(beat_enable),
+    .test_enable(scan_en),
+    .gated_clk(beat_clk)
+  );
+
+  always_ff @(posedge beat_clk) begin
     beat_last <= closing;
     beat_single <= ing_single;
     beat_pair <= chunk_base[INDEX_BITS-1:1];
@@ -186,13 +202,20 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (beat_valid) begin
-      key_morton <= morton;
-      key_pair <= beat_pair;
-      key_single <= beat_single;
-      key_last <= beat_last;
-    end
+  logic key_clk;
+
+  bvhb_clock_gate u_key_clock_gate (
+    .clk(clk),
+    .enable(beat_valid),
+    .test_enable(scan_en),
+    .gated_clk(key_clk)
+  );
+
+  always_ff @(posedge key_clk) begin
+    key_morton <= morton;
+    key_pair <= beat_pair;
+    key_single <= beat_single;
+    key_last <= beat_last;
   end
 
   // Number the two primitives of the beat
diff -ruN a/rtl/bvhb_key_buffer.sv b/rtl/bvhb_key_buffer.sv
--- a/rtl/bvhb_key_buffer.sv
+++ b/rtl/bvhb_key_buffer.sv
@@ -37,10 +37,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (write_enable) begin
-      request_data <= write_data;
-    end
+  // Clock the write data only on writes
+  logic request_data_clk;
+
+  bvhb_clock_gate u_request_data_clock_gate (
+    .clk(clk),
+    .enable(write_enable),
+    .test_enable(scan_en),
+    .gated_clk(request_data_clk)
+  );
+
+  always_ff @(posedge request_data_clk) begin
+    request_data <= write_data;
   end
 
   // Clock the macros only when accessed
@@ -98,12 +106,19 @@
   );
 
   // Register the read data
-  always_ff @(posedge clk) begin
-    if (output_read) begin
-      for (int bank = 0; bank < BANKS; bank++) begin
-        read_data[2*bank] <= bank_read_data[bank][30:0];
-        read_data[2*bank+1] <= bank_read_data[bank][62:32];
-      end
+  logic read_data_clk;
+
+  bvhb_clock_gate u_read_data_clock_gate (
+    .clk(clk),
+    .enable(output_read),
+    .test_enable(scan_en),
+    .gated_clk(read_data_clk)
+  );
+
+  always_ff @(posedge read_data_clk) begin
+    for (int bank = 0; bank < BANKS; bank++) begin
+      read_data[2*bank] <= bank_read_data[bank][30:0];
+      read_data[2*bank+1] <= bank_read_data[bank][62:32];
     end
   end
 
diff -ruN a/rtl/bvhb_merge.sv b/rtl/bvhb_merge.sv
--- a/rtl/bvhb_merge.sv
+++ b/rtl/bvhb_merge.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                                 clk,
   input  logic                                 reset,
+  input  logic                                 scan_en,
   input  logic                                 start,
   input  logic [COUNT_BITS-1:0]                chunk_size,
 
@@ -155,6 +156,7 @@
   ) u_queue_a (
     .clk(clk),
     .reset(reset),
+    .scan_en(scan_en),
     .clear(pass_begin),
     .push(push_a),
     .push_data(push_data),
@@ -173,6 +175,7 @@
   ) u_queue_b (
     .clk(clk),
     .reset(reset),
+    .scan_en(scan_en),
     .clear(pass_begin),
     .push(push_b),
     .push_data(push_data),
@@ -249,6 +252,7 @@
   ) u_realign (
     .clk(clk),
     .reset(reset),
+    .scan_en(scan_en),
     .write_to_b(pass[0]),
     .in_valid(stage_valid[WIDTH-1]),
     .in_first(stage_first[WIDTH-1]),
diff -ruN a/rtl/bvhb_merge_queue.sv b/rtl/bvhb_merge_queue.sv
--- a/rtl/bvhb_merge_queue.sv
+++ b/rtl/bvhb_merge_queue.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                                 clk,
   input  logic                                 reset,
+  input  logic                                 scan_en,
   input  logic                                 clear,
   input  logic                                 push,
   input  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] push_data,
@@ -21,8 +22,12 @@
 
   localparam int GROUPS = RUN_RECORDS / WIDTH;
 
+  // Each entry is written on a gated clock of its own, so the lint check of whole arrays sees
+  // several clocks. No element has two driving blocks.
+  /* verilator lint_off MULTIDRIVEN */
   logic [DEPTH-1:0][WIDTH-1:0][KEY_BITS-1:0] entry;
   logic [DEPTH-1:0]                          entry_run_last;
+  /* verilator lint_on MULTIDRIVEN */
   logic [DEPTH-1:0]                          occupied;
   logic [DEPTH-1:0]                          remaining;
   logic [DEPTH-1:0]                          first_free;
@@ -97,11 +102,26 @@
       assign shift_run_last = entry_run_last[i];
     end
 
-    always_ff @(posedge clk) begin
+    // Clock the entry on a load or a pop
+    // The entries have no reset, so reset is left out of the enable. A gate opened in reset would
+    // shift entries that the registers hold.
+    logic entry_enable;
+    logic entry_clk;
+
+    assign entry_enable = load | pop;
+
+    bvhb_clock_gate u_clock_gate (
+      .clk(clk),
+      .enable(entry_enable),
+      .test_enable(scan_en),
+      .gated_clk(entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
       if (load) begin
         entry[i] <= load_data;
         entry_run_last[i] <= load_run_last;
-      end else if (pop) begin
+      end else begin
         entry[i] <= shift_data;
         entry_run_last[i] <= shift_run_last;
       end
diff -ruN a/rtl/bvhb_merge_realign.sv b/rtl/bvhb_merge_realign.sv
--- a/rtl/bvhb_merge_realign.sv
+++ b/rtl/bvhb_merge_realign.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                                 clk,
   input  logic                                 reset,
+  input  logic                                 scan_en,
   input  logic                                 write_to_b,
   input  logic                                 in_valid,
   input  logic                                 in_first,
@@ -37,9 +38,27 @@
     end
   end
 
-  // Load both in every cycle, because each is read only in the next one
+  // Load the top record in every cycle, because it is read only in the next one
   always_ff @(posedge clk) begin
     top <= in_data[WIDTH-1];
+  end
+
+  // Clock the drained records with the last group of a merge
+  // They are read only in the cycle after it, so the value that they hold at other times is
+  // never used.
+  logic drain_enable;
+  logic drain_clk;
+
+  assign drain_enable = in_valid & in_last;
+
+  bvhb_clock_gate u_drain_clock_gate (
+    .clk(clk),
+    .enable(drain_enable),
+    .test_enable(scan_en),
+    .gated_clk(drain_clk)
+  );
+
+  always_ff @(posedge drain_clk) begin
     drain_held <= drain;
   end
 
diff -ruN a/rtl/bvhb_pkg.sv b/rtl/bvhb_pkg.sv
--- a/rtl/bvhb_pkg.sv
+++ b/rtl/bvhb_pkg.sv
@@ -32,6 +32,6 @@
   localparam logic [31:0] ID_VALUE = 32'h4256_4842;
 
   // Revision number in STATUS[31:24]
-  localparam logic [7:0] REVISION = 8'd2;
+  localparam logic [7:0] REVISION = 8'd3;
 
 endpackage
