diff -ruN a/rtl/rru_ring_node.sv b/rtl/rru_ring_node.sv
--- a/rtl/rru_ring_node.sv	2026-12-24 22:36:50.660147651 +0000
+++ b/rtl/rru_ring_node.sv	2026-12-24 22:49:48.975790829 +0000
@@ -29,6 +29,7 @@
   localparam logic [1:0] OP_READ = 2'd1;
   localparam logic [1:0] OP_WRITE = 2'd2;
   localparam logic [11:0] COUNT_ADDR = 12'h003;
+  localparam logic [11:0] SCRATCH_ADDR = 12'h004;
 
   // crossing signals
   logic        request;
@@ -303,7 +304,43 @@
     count_select <= (core_state == CORE_ACCESS) && (acc_addr == COUNT_ADDR);
   end
 
+  // select the scratch register for 0x004 in the cycle that takes the answer
+  logic scratch_select;
+
+  always_ff @(posedge core_clk) begin
+    scratch_select <= (core_state == CORE_ACCESS) && (acc_addr == SCRATCH_ADDR);
+  end
+
+  // load the scratch register on a write to 0x004
+  // Hold the scratch value and the copy below inverted. The flops have only an
+  // inverting output, which then carries the value itself to the answer select,
+  // so that a metal ECO needs no inverter in front of each select.
+  logic        scratch_load;
+  logic [15:0] scratch_n;
+
+  assign scratch_load = scratch_select && acc_write;
+
+  always_ff @(posedge core_clk) begin
+    if (scratch_load) begin
+      scratch_n <= ~acc_wdata[15:0];
+    end
+  end
+
+  // copy acc_write on the ungated clock
+  // Load the copy with each new access, so that a read of 0x004 sees the
+  // operation of the access before it.
+  logic acc_write_copy_n;
+
+  always_ff @(posedge core_clk) begin
+    if (access_load) begin
+      acc_write_copy_n <= ~acc_write;
+    end
+  end
+
   // hold the answer while acknowledge is high
+  // Leave scratch_select out of answer_load, so that the gate's enable keeps
+  // its cone. The select is high only in the first answer cycle, where
+  // acc_done already opens the gate.
   logic answer_load;
   logic answer_clk;
 
@@ -317,7 +354,10 @@
   );
 
   always_ff @(posedge answer_clk) begin
-    if (count_select) begin
+    if (scratch_select) begin
+      answer_status <= ST_OK;
+      answer_rdata <= {15'd0, ~acc_write_copy_n, ~scratch_n};
+    end else if (count_select) begin
       answer_status <= ST_OK;
       answer_rdata <= count_word;
     end else begin
