diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 15:49:30.173268884 +0000
+++ b/design.json	2026-12-23 15:55:26.269748233 +0000
@@ -71,7 +71,8 @@
       "+test=ring",
       "+test=ties",
       "+test=layouts",
-      "+test=errors"
+      "+test=errors",
+      "+test=counts"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/tb/rru_tb.sv b/tb/rru_tb.sv
--- a/tb/rru_tb.sv	2026-12-23 15:49:30.173130915 +0000
+++ b/tb/rru_tb.sv	2026-12-23 16:20:44.066074036 +0000
@@ -159,6 +159,7 @@
   // core port agents
   bit           junk_inputs    = 1'b0;
   bit           dec_hold       = 1'b0;
+  int           dec_stop       = -1;
   bit           req_hold       = 1'b0;
   int unsigned  dec_stall      = 0;
   int unsigned  req_stall      = 0;
@@ -479,7 +480,8 @@
 
   task automatic sink_decisions();
     int unsigned cycle = core_cycle + 1;
-    dec_ready = !dec_hold && stall_ready(dec_stall);
+    // dec_stop holds back one decision of the segment, by its number
+    dec_ready = !dec_hold && !(dec_stop >= 0 && dec_seen == dec_stop) && stall_ready(dec_stall);
     if (dec_valid === 1'b1 && dec_ready && core_armed) begin
       progress();
       if (!seg_active || dec_seen >= n_dec) begin
@@ -1164,9 +1166,9 @@
       note($sformatf("all table registers written and read back, pass %0d", pass));
     end
 
-    // addresses with no register
+    // addresses with no register (0x003 holds the frame counts from release 1.1, checked by the counts run)
     begin
-      logic [11:0] bad [0:10] = '{12'h003, 12'h03f, 12'h074, 12'h0ff, 12'h103, 12'h13f, 12'h142, 12'h1ff, 12'h243, 12'h300, 12'hfff};
+      logic [11:0] bad [0:10] = '{12'h004, 12'h03f, 12'h074, 12'h0ff, 12'h103, 12'h13f, 12'h142, 12'h1ff, 12'h243, 12'h300, 12'hfff};
       foreach (bad[i]) begin
         reg_access($sformatf("read of %h", bad[i]), OP_READ, bad[i], 32'hdead_beef, ST_BAD_ADDRESS, 32'h0);
         reg_access($sformatf("write to %h", bad[i]), OP_WRITE, bad[i], 32'hdead_beef, ST_BAD_ADDRESS, 32'h0);
@@ -1304,6 +1306,225 @@
     note("pixel tlast error seen and cleared by the core reset");
   endtask
 
+  // frame counts (register 0x003, release 1.1)
+
+  // The capture sweep lets the held frame_end record go on the edge after the (FIRST + k)-th core edge
+  // after the ring edge where the k-th swept read enters the node. The read enters 0.12 to 0.34 ns
+  // after a core edge: in that window the number of core edges between it and each of the next eight
+  // ring edges does not change, so the crossing takes the same number of core cycles every time.
+  localparam int  COUNTS_SWEEP_FIRST   = 1;
+  localparam real COUNTS_PHASE_LOW_NS  = 0.12;
+  localparam real COUNTS_PHASE_HIGH_NS = 0.34;
+
+  real last_core_edge_ns = 0.0;
+  always @(posedge core_clk) last_core_edge_ns = $realtime;
+
+  // segment ring accesses to 0x003, in order
+  task automatic count_accesses(output int found [$]);
+    found.delete();
+    for (int i = 0; i < n_ring; i++)
+      if (ring_mem[i][43:32] == REG_COUNTS && ring_mem[i][47:44] == 4'd0) found.push_back(i);
+  endtask
+
+  function automatic bit count_read(int index);
+    return ring_mem[index][49:48] == OP_READ;
+  endfunction
+
+  // refined decisions of the current frame that have been transferred
+  function automatic int unsigned refined_in_frame();
+    int unsigned refined = 0;
+    for (int i = int'(dec_seen) - 1; i >= 0 && !dec_mem[i][49]; i--) if (dec_mem[i][44]) refined++;
+    return refined;
+  endfunction
+
+  task automatic wait_ring_returned(input int unsigned count, input string what);
+    int unsigned start = core_cycle;
+    while (ring_returned_seg < count) begin
+      @(posedge core_clk);
+      if (core_cycle - start > 30000) begin
+        fail($sformatf("%s: ring access %0d of %s never came back", what, count - 1, seg_name));
+        finish_bench();
+      end
+    end
+  endtask
+
+  // hold the frame_end decision number 'index' back until it is offered
+  task automatic hold_frame_end(input int index, input string what);
+    int unsigned start = core_cycle;
+    if (index < 0 || !dec_mem[index][49]) begin
+      fail($sformatf("%s: %s has no frame end to hold", what, seg_name));
+      finish_bench();
+    end
+    dec_stop = index;
+    // dec_waiting: offered and not taken at the last edge
+    while (!(dec_seen == index && dec_waiting && dec_held[49])) begin
+      @(posedge core_clk);
+      if (core_cycle - start > 30000) begin
+        fail($sformatf("%s: decision %0d of %s was never offered", what, index, seg_name));
+        finish_bench();
+      end
+    end
+  endtask
+
+  // frames of both contexts, a ring reset between two reads in mid-frame, writes in mid-frame
+  task automatic counts_frames();
+    int reads [$];
+    int pair = -1;
+    int unsigned start;
+    load_segment("counts/s0");
+    count_accesses(reads);
+    for (int i = 0; i + 1 < reads.size(); i++)
+      if (count_read(reads[i]) && count_read(reads[i + 1]) && reads[i + 1] == reads[i] + 1
+          && ring_mem[reads[i]][95:64] == ring_mem[reads[i + 1]][95:64]) begin
+        pair = reads[i];
+        break;
+      end
+    if (pair < 0 || ring_mem[pair][95:64] == 0) begin
+      fail("counts/s0 has no two reads of 0x003 after a frame for the ring reset");
+      finish_bench();
+    end
+
+    // the first read of the pair goes, the second waits; the frame after them runs up to its held row
+    while (ring_sent_seg <= pair) @(posedge ring_clk);
+    ring_hold = 1'b1;
+    wait_ring_returned(pair + 1, "ring reset");
+    start = core_cycle;
+    while (!(dec_seen > ring_mem[pair][95:64] && refined_in_frame() != 0)) begin
+      @(posedge core_clk);
+      if (core_cycle - start > 20000) begin
+        fail("counts/s0: no refined decision of the frame after the pair of reads before the ring reset");
+        break;
+      end
+    end
+    note($sformatf("ring reset after %0d refined decisions of the running frame; counts must survive it", refined_in_frame()));
+    ring_reset_pulse(10);
+    if (dec_seen == ring_mem[pair][95:64] || dec_mem[dec_seen - 1][49])
+      fail("counts/s0: the ring reset did not come in mid-frame");
+    ring_hold = 1'b0;
+    finish_segment();
+  endtask
+
+  // a core reset in mid-frame, after the frame before it was counted; accesses during the reset
+  task automatic counts_cut();
+    int reads [$];
+    int unsigned refined;
+    core_reset_fall();
+    repeat (40) @(posedge core_clk);
+    reg_access("read of 0x003 in core reset", OP_READ, REG_COUNTS, 32'h1357_9bdf, ST_CORE_RESET, 32'h0);
+    reg_access("write to 0x003 in core reset", OP_WRITE, REG_COUNTS, 32'h0000_0000, ST_CORE_RESET, 32'h0);
+    core_reset_rise(1);
+
+    load_segment("counts/cut");
+    count_accesses(reads);
+    if (reads.size() == 0) begin
+      fail("counts/cut has no read of 0x003");
+      finish_bench();
+    end
+    wait_ring_returned(reads[reads.size() - 1] + 1, "core reset in mid-frame");
+    if (ring_returned_seg != n_ring) fail("counts/cut has ring accesses after its last read of 0x003");
+    // the last frame stops at its frame_end record, which the reset then drops
+    hold_frame_end(n_dec - 1, "core reset in mid-frame");
+    refined = refined_in_frame();
+    if (refined == 0) fail("counts/cut: no refined decision before the core reset in mid-frame");
+    note($sformatf("core reset in mid-frame after %0d refined decisions of it", refined));
+    ring_hold = 1'b1;
+    core_reset_fall();
+    repeat (4) @(posedge core_clk);
+    dec_stop = -1;
+  endtask
+
+  // after the core reset: cleared counts, then the read swept against the end of each small frame
+  //
+  // Each read of the segment ends one small frame, and the next frame starts only after it. While the
+  // frame_end record of a frame is held back, the bench sends a read of 0x003 of its own, at one phase
+  // of the ring clock against the core clock, so that the core domain takes it the same number of core
+  // cycles after it enters the node each time. The frame_end record then goes one core cycle later at
+  // each frame. The check: each swept read returns, with status ok, either the value of the segment's
+  // read before the frame (the count before the frame end) or that of the read after it, never another
+  // value; the answers switch once, from after to before, as the frame end moves later; and both are
+  // seen. Where they switch, the read is taken on the edge that changes the register or next to it.
+  task automatic counts_post();
+    int reads [$];
+    int ends [$];
+    int first_before = -1;
+    int last_after = -1;
+    string pattern = "";
+    logic [63:0] frame;
+    logic [31:0] before_end;
+    logic [31:0] after_end;
+    ring_result_t result;
+    real phase_ns;
+    int unsigned tries;
+
+    load_segment("counts/post");
+    core_reset_rise(26);
+    ring_hold = 1'b0;
+    count_accesses(reads);
+    for (int i = 0; i < n_dec; i++) if (dec_mem[i][49]) ends.push_back(i);
+    if (ends.size() < 8 || reads.size() != ends.size() + 1) begin
+      fail("counts/post does not hold one read of 0x003 before its frames and one after each");
+      finish_bench();
+    end
+
+    foreach (ends[k]) begin
+      before_end = ring_exp_mem[reads[k]][31:0];
+      after_end = ring_exp_mem[reads[k + 1]][31:0];
+      if (before_end == after_end) fail($sformatf("counts/post: frame %0d does not change the frame counts", k));
+      wait_ring_returned(reads[k] + 1, "capture sweep");
+      hold_frame_end(ends[k], "capture sweep");
+
+      // send at a ring edge whose next edge, where the node takes the frame, has the set phase
+      tries = 0;
+      while (1) begin
+        @(posedge ring_clk);
+        phase_ns = $realtime + ring_period_ns - last_core_edge_ns;
+        while (phase_ns >= core_period_ns) phase_ns -= core_period_ns;
+        if (!ring_seg_busy && ring_cycle - ring_last_sent >= RING_SPACING
+            && phase_ns >= COUNTS_PHASE_LOW_NS && phase_ns <= COUNTS_PHASE_HIGH_NS) break;
+        if (++tries > 200) begin
+          fail("capture sweep: no ring edge at the set phase");
+          finish_bench();
+        end
+      end
+      frame = ring_frame(OP_READ, REG_COUNTS, 32'h0, 4'd0, spare_bits());
+      ring_queue(frame, 1);
+      #(RING_SKEW_NS + 0.05);
+      if (ring_tx.size() != 0 || ring_in_valid !== 1'b1 || ring_in_data !== frame)
+        fail("capture sweep: the read did not go at the chosen edge");
+
+      // let the frame_end record go on the edge after the (first + k)-th core edge after the read entered
+      @(posedge ring_clk);
+      repeat (COUNTS_SWEEP_FIRST + k) @(posedge core_clk);
+      dec_stop = -1;
+      ring_collect(result);
+      if (result.lost) begin
+        fail("capture sweep: a read was lost");
+      end else if (result.back === performed(frame, ST_OK, after_end)) begin
+        pattern = {pattern, "a"};
+        last_after = k;
+      end else if (result.back === performed(frame, ST_OK, before_end)) begin
+        pattern = {pattern, "b"};
+        if (first_before < 0) first_before = k;
+      end else begin
+        pattern = {pattern, "x"};
+        fail($sformatf("capture sweep %0d: read of 0x003 came back as %h, expected the counts %h before or %h after the frame end",
+                       k, result.back, before_end, after_end));
+      end
+    end
+    note($sformatf("capture sweep (a: value after the frame end, b: before): %s", pattern));
+    if (last_after < 0 || first_before < 0)
+      fail("capture sweep: the reads did not see both the value before and after a frame end");
+    else if (last_after > first_before)
+      fail($sformatf("capture sweep: the answers do not switch once from after to before as the frame end moves later (%s)", pattern));
+    finish_segment();
+  endtask
+
+  task automatic run_counts();
+    counts_frames();
+    counts_cut();
+    counts_post();
+  endtask
+
   // sequence
 
   task automatic finish_bench();
@@ -1349,6 +1570,7 @@
       "ties":       run_ties();
       "layouts":    run_layouts();
       "errors":     run_errors();
+      "counts":     run_counts();
       default:      fail($sformatf("no test named %s", test_name));
     endcase
     finish_bench();
diff -ruN a/tb/rru_tb_pkg.sv b/tb/rru_tb_pkg.sv
--- a/tb/rru_tb_pkg.sv	2026-12-23 15:49:30.173225826 +0000
+++ b/tb/rru_tb_pkg.sv	2026-12-23 15:50:05.722951571 +0000
@@ -19,6 +19,7 @@
   localparam logic [11:0] REG_STATUS = 12'h000;
   localparam logic [11:0] REG_COMMIT = 12'h001;
   localparam logic [11:0] REG_CLEAR  = 12'h002;
+  localparam logic [11:0] REG_COUNTS = 12'h003;  // release 1.1
   localparam logic [11:0] REG_LAMBDA = 12'h040;
 
   localparam int RING_DELAY   = 12;
