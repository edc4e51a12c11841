diff -ruN a/rtl/bvhb.sv b/rtl/bvhb.sv
--- a/rtl/bvhb.sv
+++ b/rtl/bvhb.sv
@@ -88,7 +88,7 @@
   logic                  merge_clock_enable;
   logic                  emit_clock_enable;
   logic [3:0]            phase;
-  logic [15:0]           chunks_done;
+  logic [31:0]           chunks_done;
   logic [15:0]           last_latency;
   logic [1:0]            errors;
 
@@ -341,13 +341,14 @@
   );
 
   // Status snapshot to the fabric
-  localparam int STATUS_BITS = 4 + 16 + 16 + 2;
+  localparam int STATUS_BITS = 4 + 16 + 16 + 2 + 16;
 
   logic [STATUS_BITS-1:0] status_core;
   logic [STATUS_BITS-1:0] status_fab;
   logic                   core_in_reset_fab;
 
-  assign status_core = {errors, last_latency, chunks_done, phase};
+  // The upper count goes on top, so that the released snapshot bits keep their places
+  assign status_core = {chunks_done[31:16], errors, last_latency, chunks_done[15:0], phase};
 
   bvhb_handshake #(
     .WIDTH(STATUS_BITS)
@@ -381,7 +382,7 @@
     .ahb_hresp(ahb_hresp),
     .ahb_hrdata(ahb_hrdata),
     .status_phase(status_fab[3:0]),
-    .status_chunks(status_fab[19:4]),
+    .status_chunks({status_fab[53:38], status_fab[19:4]}),
     .status_latency(status_fab[35:20]),
     .status_errors(status_fab[37:36]),
     .core_in_reset(core_in_reset_fab),
diff -ruN a/rtl/bvhb_control.sv b/rtl/bvhb_control.sv
--- a/rtl/bvhb_control.sv
+++ b/rtl/bvhb_control.sv
@@ -24,7 +24,7 @@
   output logic                  merge_clock_enable,
   output logic                  emit_clock_enable,
   output logic [3:0]            phase,
-  output logic [15:0]           chunks_done,
+  output logic [31:0]           chunks_done,
   output logic [15:0]           last_latency,
   output logic [1:0]            errors
 );
@@ -152,7 +152,7 @@
       last_latency <= '0;
     end else if ((state == STATE_EMIT) & emit_done) begin
       closed <= 1'b0;
-      chunks_done <= chunks_done + 16'd1;
+      chunks_done <= chunks_done + 32'd1;
       last_latency <= latency_count;
     end else if (chunk_close) begin
       closed <= 1'b1;
diff -ruN a/rtl/bvhb_pkg.sv b/rtl/bvhb_pkg.sv
--- a/rtl/bvhb_pkg.sv
+++ b/rtl/bvhb_pkg.sv
@@ -31,4 +31,7 @@
   localparam logic [11:0] REG_ERROR_CLEAR = 12'h018;
   localparam logic [31:0] ID_VALUE = 32'h4256_4842;
 
+  // Revision number in STATUS[31:24]
+  localparam logic [7:0] REVISION = 8'd1;
+
 endpackage
diff -ruN a/rtl/bvhb_regs.sv b/rtl/bvhb_regs.sv
--- a/rtl/bvhb_regs.sv
+++ b/rtl/bvhb_regs.sv
@@ -15,7 +15,7 @@
   output logic        ahb_hresp,
   output logic [31:0] ahb_hrdata,
   input  logic [3:0]  status_phase,
-  input  logic [15:0] status_chunks,
+  input  logic [31:0] status_chunks,
   input  logic [15:0] status_latency,
   input  logic [1:0]  status_errors,
   input  logic        core_in_reset,
@@ -46,6 +46,7 @@
   logic        read_now;
   logic        clear_pending;
   logic [31:0] read_data;
+  logic [7:0]  revision;
 
   // Decode address phase
   assign address_transfer = ahb_hsel & ahb_htrans[1];
@@ -108,6 +109,13 @@
     end
   end
 
+  // Tie off revision number
+  bvhb_revision #(
+    .NUMBER(REVISION)
+  ) u_revision (
+    .number(revision)
+  );
+
   // Select read data
   always_comb begin
     read_data = '0;
@@ -118,8 +126,9 @@
         read_data[3:0] = status_phase;
         read_data[8] = core_in_reset;
         read_data[16] = clear_pending;
+        read_data[31:24] = revision;
       end
-      INDEX_CHUNKS: read_data[15:0] = status_chunks;
+      INDEX_CHUNKS: read_data = status_chunks;
       INDEX_LATENCY: read_data[15:0] = status_latency;
       INDEX_ERRORS: read_data[1:0] = status_errors;
       INDEX_ERROR_CLEAR: read_data[0] = clear_pending;
diff -ruN a/rtl/bvhb_revision.sv b/rtl/bvhb_revision.sv
--- a/rtl/bvhb_revision.sv
+++ b/rtl/bvhb_revision.sv
@@ -0,0 +1,23 @@
+// Revision number tie cells
+module bvhb_revision #(
+  parameter logic [7:0] NUMBER = 8'd0
+) (
+  output logic [7:0] number
+);
+
+  // Tie each bit with a cell of its own
+  // Synthesis and layout keep these cells, so that a metal-only change can renumber the revision
+  // by moving a bit's wire between a high and a low tie cell.
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
+    if (NUMBER[bit_index]) begin : g_high
+      TIEHIx1_ASAP7_75t_R u_tie (
+        .H(number[bit_index])
+      );
+    end else begin : g_low
+      TIELOx1_ASAP7_75t_R u_tie (
+        .L(number[bit_index])
+      );
+    end
+  end
+
+endmodule
