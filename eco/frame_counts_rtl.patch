diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 15:38:09.221971466 +0000
+++ b/design.json	2026-12-23 15:38:09.420720889 +0000
@@ -22,6 +22,7 @@
     "rtl/rru_decision.sv",
     "rtl/rru_tables.sv",
     "rtl/rru_ring_node.sv",
+    "rtl/rru_frame_count.sv",
     "rtl/rru.sv"
   ],
   "inc": [],
diff -ruN a/rtl/rru.sv b/rtl/rru.sv
--- a/rtl/rru.sv	2026-12-23 15:38:09.220854171 +0000
+++ b/rtl/rru.sv	2026-12-23 15:38:09.420344889 +0000
@@ -71,6 +71,7 @@
   logic        acc_done;
   logic [2:0]  acc_status;
   logic [31:0] acc_rdata;
+  logic [31:0] frame_count_word;
 
   rru_ring_node u_ring_node (
     .ring_clk        (ring_clk),
@@ -87,7 +88,8 @@
     .acc_wdata       (acc_wdata),
     .acc_done        (acc_done),
     .acc_status      (acc_status),
-    .acc_rdata       (acc_rdata)
+    .acc_rdata       (acc_rdata),
+    .count_word      (frame_count_word)
   );
 
   // tables and frame contexts
@@ -101,6 +103,7 @@
   logic [5:0]  bind_qp;
   logic        frame_done_valid;
   logic        frame_done_context;
+  logic        refined_done_valid;
   logic        win_stream_error;
   logic        pix_stream_error;
 
@@ -401,7 +404,17 @@
     .dec_ready          (dec_ready),
     .dec_data           (dec_data),
     .frame_done_valid   (frame_done_valid),
-    .frame_done_context (frame_done_context)
+    .frame_done_context (frame_done_context),
+    .refined_done_valid (refined_done_valid)
+  );
+
+  // refined macroblocks and frames on dec_*
+  rru_frame_count u_frame_count (
+    .clk          (core_clk),
+    .rst_n        (core_rst_sync_n),
+    .refined_done (refined_done_valid),
+    .frame_done   (frame_done_valid),
+    .count_word   (frame_count_word)
   );
 
   // scan chains are stitched in the layout flow
diff -ruN a/rtl/rru_decision.sv b/rtl/rru_decision.sv
--- a/rtl/rru_decision.sv	2026-12-23 15:38:09.221010401 +0000
+++ b/rtl/rru_decision.sv	2026-12-23 15:38:09.420048389 +0000
@@ -38,7 +38,8 @@
   output logic [127:0] dec_data,
 
   output logic         frame_done_valid,
-  output logic         frame_done_context
+  output logic         frame_done_context,
+  output logic         refined_done_valid
 );
 
   typedef enum logic [2:0] {
@@ -426,9 +427,11 @@
     if (!rst_n) begin
       dec_valid <= 1'b0;
       frame_done_valid <= 1'b0;
+      refined_done_valid <= 1'b0;
     end else begin
       dec_valid <= record | (dec_valid & ~dec_ready);
       frame_done_valid <= dec_valid & dec_ready & decision[49];
+      refined_done_valid <= dec_valid & dec_ready & decision[44];
     end
   end
 
diff -ruN a/rtl/rru_frame_count.sv b/rtl/rru_frame_count.sv
--- a/rtl/rru_frame_count.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/rru_frame_count.sv	2026-12-23 15:38:14.064374517 +0000
@@ -0,0 +1,29 @@
+// Frame counts
+
+module rru_frame_count (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        refined_done,
+  input  logic        frame_done,
+  output logic [31:0] count_word
+);
+
+  logic [16:0] running;
+  logic [16:0] running_next;
+
+  assign running_next = running + 17'(refined_done);
+
+  // count refined records, and capture the count at each frame end
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      running <= '0;
+      count_word <= '0;
+    end else if (frame_done) begin
+      running <= '0;
+      count_word <= {count_word[31:17] + 15'd1, running_next};
+    end else begin
+      running <= running_next;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/rru_ring_node.sv b/rtl/rru_ring_node.sv
--- a/rtl/rru_ring_node.sv	2026-12-23 15:38:09.221527890 +0000
+++ b/rtl/rru_ring_node.sv	2026-12-23 15:46:02.799334412 +0000
@@ -19,13 +19,15 @@
   output logic [31:0] acc_wdata,
   input  logic        acc_done,
   input  logic [2:0]  acc_status,
-  input  logic [31:0] acc_rdata
+  input  logic [31:0] acc_rdata,
+  input  logic [31:0] count_word
 );
 
   localparam int STAGES = 12;
 
   localparam logic [1:0] OP_READ = 2'd1;
   localparam logic [1:0] OP_WRITE = 2'd2;
+  localparam logic [11:0] COUNT_ADDR = 12'h003;
 
   // crossing signals
   logic        request;
@@ -271,9 +273,21 @@
     end
   end
 
+  // select the frame counts for 0x003 in the cycle that takes the answer
+  // The counts join after the tables' answer, so that the tables' read mux
+  // and acc_rdata stay as they were before the counts were added.
+  logic count_select;
+
+  always_ff @(posedge core_clk) begin
+    count_select <= (core_state == CORE_ACCESS) && (acc_addr == COUNT_ADDR);
+  end
+
   // hold the answer while acknowledge is high
   always_ff @(posedge core_clk) begin
-    if ((core_state == CORE_ANSWER) && acc_done) begin
+    if (count_select) begin
+      answer_status <= ST_OK;
+      answer_rdata <= count_word;
+    end else if ((core_state == CORE_ANSWER) && acc_done) begin
       answer_status <= acc_status;
       answer_rdata <= (acc_status == ST_OK) ? acc_rdata : 32'd0;
     end
