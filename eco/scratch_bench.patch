diff -ruN a/tb/rru_tb.sv b/tb/rru_tb.sv
--- a/tb/rru_tb.sv	2026-12-24 22:36:50.660625076 +0000
+++ b/tb/rru_tb.sv	2026-12-24 22:42:19.770670860 +0000
@@ -1172,9 +1172,9 @@
       note($sformatf("all table registers written and read back, pass %0d", pass));
     end
 
-    // addresses with no register (0x003 holds the frame counts from release 1.1, checked by the counts run)
+    // addresses with no register (0x003 holds the frame counts and 0x004 the trial's scratch register, each checked by its own case)
     begin
-      logic [11:0] bad [0:10] = '{12'h004, 12'h03f, 12'h074, 12'h0ff, 12'h103, 12'h13f, 12'h142, 12'h1ff, 12'h243, 12'h300, 12'hfff};
+      logic [11:0] bad [0:10] = '{12'h005, 12'h03f, 12'h074, 12'h0ff, 12'h103, 12'h13f, 12'h142, 12'h1ff, 12'h243, 12'h300, 12'hfff};
       foreach (bad[i]) begin
         reg_access($sformatf("read of %h", bad[i]), OP_READ, bad[i], 32'hdead_beef, ST_BAD_ADDRESS, 32'h0);
         reg_access($sformatf("write to %h", bad[i]), OP_WRITE, bad[i], 32'hdead_beef, ST_BAD_ADDRESS, 32'h0);
@@ -1540,6 +1540,89 @@
     counts_post();
   endtask
 
+  // scratch register and acc_write copy (register 0x004, metal ECO trial)
+
+  // read 0x004 after a scratch value and the operation of the access before the read
+  // Send the complement of the answer as the host's data, so that every bit of the
+  // data field must change on its way back.
+  task automatic scratch_read(input logic [15:0] value, input bit write_before);
+    logic [31:0] expected = {15'd0, write_before, value};
+    reg_access("read of 0x004", OP_READ, REG_SCRATCH, ~expected, ST_OK, expected);
+  endtask
+
+  // neighbours of 0x004 answer as before
+  task automatic scratch_neighbours(input logic [31:0] lambda_low, input logic [31:0] lambda_high, input logic [31:0] rect);
+    logic [11:0] bad [0:3] = '{12'h005, 12'h007, 12'h00c, 12'h03f};
+    reg_read(REG_STATUS, 32'h0);
+    reg_read(REG_COMMIT, 32'h0);
+    reg_read(REG_CLEAR, 32'h0);
+    reg_read(REG_COUNTS, 32'h0);
+    reg_write(REG_COUNTS, 32'hffff_ffff, ST_OK);
+    reg_read(REG_COUNTS, 32'h0);
+    foreach (bad[i]) begin
+      reg_access($sformatf("read of %h", bad[i]), OP_READ, bad[i], 32'hdead_beef, ST_BAD_ADDRESS, 32'h0);
+      reg_access($sformatf("write to %h", bad[i]), OP_WRITE, bad[i], 32'hdead_beef, ST_BAD_ADDRESS, 32'h0);
+    end
+    reg_read(REG_LAMBDA, lambda_low);
+    reg_read(REG_LAMBDA + 12'd51, lambda_high);
+    reg_read(bank_base(0) + 12'd4, rect);
+  endtask
+
+  task automatic run_scratch();
+    logic [15:0] patterns [$];
+    logic [15:0] value;
+    logic [31:0] rect = 32'h5aa5_c33c;
+
+    // known values in the registers around the scratch register
+    reg_write(REG_LAMBDA, 32'h0000_0a5a, ST_OK);
+    reg_write(REG_LAMBDA + 12'd51, 32'h0000_05a5, ST_OK);
+    reg_write(bank_base(0) + 12'd4, rect, ST_OK);
+    scratch_neighbours(32'h0000_0a5a, 32'h0000_05a5, rect);
+    note("neighbours of 0x004 checked before its first write");
+
+    // all ones, all zeros, then a walking one and a walking zero
+    patterns = '{16'hffff, 16'h0000};
+    for (int i = 0; i < 16; i++) patterns.push_back(16'h0001 << i);
+    for (int i = 0; i < 16; i++) patterns.push_back(~(16'h0001 << i));
+
+    // write each pattern with bits 31:16 set and then clear, and read it back twice
+    foreach (patterns[i]) begin
+      value = patterns[i];
+      reg_write(REG_SCRATCH, {i % 2 == 0 ? 16'hffff : 16'h0000, value}, ST_OK);
+      scratch_read(value, 1'b1);
+      scratch_read(value, 1'b0);
+    end
+    note($sformatf("scratch register written and read back with %0d patterns", patterns.size()));
+
+    // the copy follows every performed access, whatever its address
+    value = 16'h3cc3;
+    reg_write(REG_SCRATCH, 32'h0000_3cc3, ST_OK);
+    reg_read(REG_LAMBDA, 32'h0000_0a5a);
+    scratch_read(value, 1'b0);
+    reg_write(REG_LAMBDA + 12'd1, 32'h0000_0123, ST_OK);
+    scratch_read(value, 1'b1);
+    reg_access("write to 005", OP_WRITE, 12'h005, 32'h0000_ffff, ST_BAD_ADDRESS, 32'h0);
+    scratch_read(value, 1'b1);
+    reg_read(REG_COUNTS, 32'h0);
+    scratch_read(value, 1'b0);
+    note("acc_write copy checked after reads and writes of other addresses");
+
+    // a core reset keeps the scratch register and the copy
+    reg_write(REG_SCRATCH, 32'h0001_a55a, ST_OK);
+    core_reset_fall();
+    repeat (40) @(posedge core_clk);
+    reg_access("read of 0x004 in core reset", OP_READ, REG_SCRATCH, 32'h1357_9bdf, ST_CORE_RESET, 32'h0);
+    reg_access("write to 0x004 in core reset", OP_WRITE, REG_SCRATCH, 32'h0000_0000, ST_CORE_RESET, 32'h0);
+    core_reset_rise(1);
+    while (core_up_ring_edges < RING_SPACING) @(posedge ring_clk);
+    scratch_read(16'ha55a, 1'b1);
+    note("scratch register and copy kept through a core reset");
+
+    scratch_neighbours(32'h0000_0a5a, 32'h0000_05a5, rect);
+    reg_read(REG_LAMBDA + 12'd1, 32'h0000_0123);
+    note("neighbours of 0x004 checked after its writes");
+  endtask
+
   // sequence
 
   task automatic finish_bench();
@@ -1581,11 +1664,16 @@
       "ring_reset": run_ring_reset();
       "resets":     run_resets();
       "frames":     play_segment("frames/s0");
-      "ring":       run_ring();
+      "ring": begin
+        // The bench takes at most twelve runs, so the ring run carries the scratch case.
+        run_ring();
+        run_scratch();
+      end
       "ties":       run_ties();
       "layouts":    run_layouts();
       "errors":     run_errors();
       "counts":     run_counts();
+      "scratch":    run_scratch();
       default:      fail($sformatf("no test named %s", test_name));
     endcase
     finish_bench();
diff -ruN a/tb/rru_tb_pkg.sv b/tb/rru_tb_pkg.sv
--- a/tb/rru_tb_pkg.sv	2026-12-24 22:36:50.660711879 +0000
+++ b/tb/rru_tb_pkg.sv	2026-12-24 22:37:23.977195792 +0000
@@ -20,6 +20,7 @@
   localparam logic [11:0] REG_COMMIT = 12'h001;
   localparam logic [11:0] REG_CLEAR  = 12'h002;
   localparam logic [11:0] REG_COUNTS = 12'h003;  // release 1.1
+  localparam logic [11:0] REG_SCRATCH = 12'h004;  // metal ECO trial
   localparam logic [11:0] REG_LAMBDA = 12'h040;
 
   localparam int RING_DELAY   = 12;
