diff -ruN a/rtl/bvhb.sv b/rtl/bvhb.sv
--- a/rtl/bvhb.sv
+++ b/rtl/bvhb.sv
@@ -234,6 +234,7 @@
 
   bvhb_key_buffer u_buffer_a (
     .clk(core_clk),
+    .reset(core_reset),
     .scan_en(scan_en),
     .write_enable(buffer_a_write_enable),
     .write_address(buffer_a_write_address),
@@ -246,6 +247,7 @@
 
   bvhb_key_buffer u_buffer_b (
     .clk(core_clk),
+    .reset(core_reset),
     .scan_en(scan_en),
     .write_enable(buffer_b_write_enable),
     .write_address(buffer_b_write_address),
@@ -291,6 +293,7 @@
 
   bvhb_box_store u_box_store (
     .clk(core_clk),
+    .reset(core_reset),
     .scan_en(scan_en),
     .write_valid(box_write_valid),
     .write_index(box_write_index),
diff -ruN a/rtl/bvhb_box_store.sv b/rtl/bvhb_box_store.sv
--- a/rtl/bvhb_box_store.sv
+++ b/rtl/bvhb_box_store.sv
@@ -3,6 +3,7 @@
   import bvhb_pkg::*;
 (
   input  logic                            clk,
+  input  logic                            reset,
   input  logic                            scan_en,
   input  logic                            write_valid,
   input  logic [INDEX_BITS-1:0]           write_index,
@@ -195,12 +196,24 @@
   end
 
   // check
+  // The checks are off from shift mode, whose open clock gates load registers out of any functional
+  // state, until the reset has acted on what they guard.
+  logic checks_armed;
+
   always_ff @(posedge clk) begin
-    if (read_valid) begin
+    if (scan_en) begin
+      checks_armed <= 1'b0;
+    end else if (reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (read_valid && !scan_en && checks_armed) begin
       assert (!write_stage_valid)
       else $error("box store read meets a write in the bank register");
     end
-    if (write_valid) begin
+    if (write_valid && !scan_en && checks_armed) begin
       assert (!write_index[0])
       else $error("box store write pair starts at an odd index");
     end
diff -ruN a/rtl/bvhb_control.sv b/rtl/bvhb_control.sv
--- a/rtl/bvhb_control.sv
+++ b/rtl/bvhb_control.sv
@@ -213,16 +213,38 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       errors <= '0;
-      clear_acknowledge <= 1'b0;
     end else begin
       errors <= (clear_now ? 2'b00 : errors) | {error_single, error_too_many};
+    end
+  end
+
+  // Acknowledge the clear
+  // A core reset keeps a raised acknowledge until the request falls. Dropping it while the
+  // request is still high would let the fabric see the clear end, and the core apply the same
+  // request a second time after the reset, which takes the acknowledge of the next write.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      clear_acknowledge <= clear_acknowledge & clear_request;
+    end else begin
       clear_acknowledge <= clear_request;
     end
   end
 
   // check
+  // The checks are off from shift mode, whose open clock gates load registers out of any functional
+  // state, until the reset has acted on what they guard.
+  logic checks_armed;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      checks_armed <= 1'b0;
+    end else if (reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en && checks_armed) begin
       assert (!chunk_start || state == STATE_IDLE)
         else $error("chunk_start outside idle");
       assert (!bitonic_done || (state == STATE_INGEST && (closed || chunk_close)))
diff -ruN a/rtl/bvhb_handshake.sv b/rtl/bvhb_handshake.sv
--- a/rtl/bvhb_handshake.sv
+++ b/rtl/bvhb_handshake.sv
@@ -16,6 +16,7 @@
   logic             acknowledge;
   logic             acknowledge_seen;
   logic [WIDTH-1:0] hold_data;
+  logic             hold_valid;
 
   // Bring request to source
   bvhb_sync u_request_sync (
@@ -29,7 +30,7 @@
   // seen low again, which is after the destination has copied it. The copy comes at least two
   // destination cycles after the request rises, and the freeze within three source cycles, so
   // the copy reads a steady value at the core and fabric periods. The register is also frozen in
-  // a source reset, so the destination keeps the last snapshot taken before the reset.
+  // a source reset.
   logic hold_enable;
   logic hold_clk;
 
@@ -46,6 +47,17 @@
     hold_data <= source_data;
   end
 
+  // Mark the hold register loaded since the source reset
+  // The flag changes only while the request is seen low, as the hold register does, so the
+  // destination reads both from one handshake. A copy made while the flag is low is skipped,
+  // which keeps the destination's last snapshot (or its reset value) while the source is in
+  // reset, and for a request still in flight when the reset ends.
+  always_ff @(posedge source_clk) begin
+    if (!request_seen) begin
+      hold_valid <= !source_reset;
+    end
+  end
+
   // Acknowledge one edge after the request
   // The acknowledge has no reset. Forcing it low in a source reset while the request is high
   // adds a second transition to the request and acknowledge loop, which can then run out of step
@@ -87,7 +99,7 @@
   always_ff @(posedge copy_clk) begin
     if (destination_reset) begin
       destination_data <= '0;
-    end else begin
+    end else if (hold_valid) begin
       destination_data <= hold_data;
     end
   end
diff -ruN a/rtl/bvhb_key_buffer.sv b/rtl/bvhb_key_buffer.sv
--- a/rtl/bvhb_key_buffer.sv
+++ b/rtl/bvhb_key_buffer.sv
@@ -3,6 +3,7 @@
   import bvhb_pkg::*;
 (
   input  logic                                 clk,
+  input  logic                                 reset,
   input  logic                                 scan_en,
   input  logic                                 write_enable,
   input  logic [BUFFER_ADDRESS_BITS-1:0]       write_address,
@@ -123,8 +124,20 @@
   end
 
   // check
+  // The checks are off from shift mode, whose open clock gates load registers out of any functional
+  // state, until the reset has acted on what they guard.
+  logic checks_armed;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      checks_armed <= 1'b0;
+    end else if (reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (read_enable) begin
+    if (read_enable && !scan_en && checks_armed) begin
       assert (!write_enable)
       else $error("key buffer read and write in one cycle");
     end
diff -ruN a/rtl/bvhb_merge.sv b/rtl/bvhb_merge.sv
--- a/rtl/bvhb_merge.sv
+++ b/rtl/bvhb_merge.sv
@@ -112,6 +112,7 @@
   ) u_reader (
     .clk(clk),
     .reset(reset),
+    .scan_en(scan_en),
     .pass_begin(pass_begin),
     .pass(pass),
     .pass_next(pass_next),
@@ -199,6 +200,7 @@
   ) u_selector (
     .clk(clk),
     .reset(reset),
+    .scan_en(scan_en),
     .init(init),
     .continuing(continuing),
     .active(active),
@@ -272,8 +274,20 @@
   assign b_write_data = write_data;
 
   // Check the buffer port rules
+  // The checks are off from shift mode, whose open clock gates load registers out of any functional
+  // state, until the reset has acted on what they guard.
+  logic checks_armed;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      checks_armed <= 1'b0;
+    end else if (reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en && checks_armed) begin
       assert (!(a_read_enable && a_write_enable))
         else $error("merge read and wrote buffer A in one cycle");
       assert (!(b_read_enable && b_write_enable))
diff -ruN a/rtl/bvhb_merge_queue.sv b/rtl/bvhb_merge_queue.sv
--- a/rtl/bvhb_merge_queue.sv
+++ b/rtl/bvhb_merge_queue.sv
@@ -136,8 +136,20 @@
   assign next_valid = occupied[1];
 
   // Check underflow and overflow
+  // The checks are off from shift mode, whose open clock gates load registers out of any functional
+  // state, until the reset has acted on what they guard.
+  logic checks_armed;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      checks_armed <= 1'b0;
+    end else if (reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (!reset && !clear) begin
+    if (!reset && !clear && !scan_en && checks_armed) begin
       assert (!(pop && !occupied[0]))
         else $error("merge queue popped while empty");
       assert (!(push && remaining[DEPTH-GROUPS]))
diff -ruN a/rtl/bvhb_merge_reader.sv b/rtl/bvhb_merge_reader.sv
--- a/rtl/bvhb_merge_reader.sv
+++ b/rtl/bvhb_merge_reader.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                                 clk,
   input  logic                                 reset,
+  input  logic                                 scan_en,
   input  logic                                 pass_begin,
   input  logic [2:0]                           pass,
   input  logic [2:0]                           pass_next,
@@ -204,8 +205,20 @@
   assign push_data = return_pad[READ_LATENCY-1] ? {RUN_RECORDS{PAD_KEY}} : word_data;
 
   // Check that buffer data returns with its tag
+  // The checks are off from shift mode, whose open clock gates load registers out of any functional
+  // state, until the reset has acted on what they guard.
+  logic checks_armed;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      checks_armed <= 1'b0;
+    end else if (reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en && checks_armed) begin
       assert (word_valid == (return_valid[READ_LATENCY-1] && !return_pad[READ_LATENCY-1]))
         else $error("merge read returned out of step with its request");
     end
diff -ruN a/rtl/bvhb_merge_realign.sv b/rtl/bvhb_merge_realign.sv
--- a/rtl/bvhb_merge_realign.sv
+++ b/rtl/bvhb_merge_realign.sv
@@ -125,8 +125,20 @@
   assign last_write = (a_write_enable || b_write_enable) && (write_address == BUFFER_ADDRESS_BITS'(BUFFER_WORDS - 1));
 
   // Check that groups of a merge arrive back to back
+  // The checks are off from shift mode, whose open clock gates load registers out of any functional
+  // state, until the reset has acted on what they guard.
+  logic checks_armed;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      checks_armed <= 1'b0;
+    end else if (reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en && checks_armed) begin
       assert (!(top_valid && !pending_last && !(in_valid && !in_first)))
         else $error("merge realign found a gap inside a merge");
       assert (!(pending_last && in_valid && !in_first))
diff -ruN a/rtl/bvhb_merge_selector.sv b/rtl/bvhb_merge_selector.sv
--- a/rtl/bvhb_merge_selector.sv
+++ b/rtl/bvhb_merge_selector.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                           clk,
   input  logic                           reset,
+  input  logic                           scan_en,
   input  logic                           init,
   input  logic                           continuing,
   input  logic                           active,
@@ -138,8 +139,20 @@
   end
 
   // Check that every head the selector needs is present
+  // The checks are off from shift mode, whose open clock gates load registers out of any functional
+  // state, until the reset has acted on what they guard.
+  logic checks_armed;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      checks_armed <= 1'b0;
+    end else if (reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (!reset) begin
+    if (!reset && !scan_en && checks_armed) begin
       assert (!(init && !(a_head_valid && b_head_valid)))
         else $error("merge selector started on an empty queue");
       assert (!(active && !take_b && !a_head_valid))
