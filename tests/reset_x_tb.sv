// Reset from an unknown state

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CORE_WATCH_CYCLES = 400;
  localparam int FIRST_LOW_EDGE    = 3;
  localparam int LAST_LOW_EDGE     = 4;

  // clocks
  real core_period_ns = 0.941;
  real core_high_ns   = 0.470;
  real core_low_ns    = 0.471;
  real ring_period_ns = 5.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #(core_low_ns) core_clk = 1'b1;
    #(core_high_ns) core_clk = 1'b0;
  end

  always #(ring_period_ns / 2.0) ring_clk = ~ring_clk;

  // pins
  // Data buses stay unknown, so that any path from data into control shows up.
  logic         core_rst_n     = 1'bx;
  logic         ring_rst_n     = 1'bx;
  logic         si_valid       = 1'b0;
  logic         si_ready;
  logic [127:0] si_data        = 'x;
  logic         pix_tvalid     = 1'b0;
  logic         pix_tready;
  logic [127:0] pix_tdata      = 'x;
  logic         pix_tlast      = 1'bx;
  logic [15:0]  pix_tuser      = 'x;
  logic         ref_tvalid     = 1'b0;
  logic         ref_tready;
  logic [255:0] ref_tdata      = 'x;
  logic         ref_tlast      = 1'bx;
  logic [15:0]  ref_tuser      = 'x;
  logic         req_valid;
  logic         req_ready      = 1'b1;
  logic [63:0]  req_data;
  logic         dec_valid;
  logic         dec_ready      = 1'b1;
  logic [127:0] dec_data;
  logic         ring_in_valid  = 1'b0;
  logic [63:0]  ring_in_data   = 'x;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [16:0]  scan_in        = 'x;
  logic [16:0]  scan_out;

  rru dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .si_valid       (si_valid),
    .si_ready       (si_ready),
    .si_data        (si_data),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .pix_tdata      (pix_tdata),
    .pix_tlast      (pix_tlast),
    .pix_tuser      (pix_tuser),
    .ref_tvalid     (ref_tvalid),
    .ref_tready     (ref_tready),
    .ref_tdata      (ref_tdata),
    .ref_tlast      (ref_tlast),
    .ref_tuser      (ref_tuser),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // rising edges since each pin last moved
  int core_low_edges  = 0;
  int core_high_edges = 0;
  int ring_low_edges  = 0;
  int ring_high_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) core_low_edges++;
    if (core_rst_n === 1'b1) core_high_edges++;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) ring_low_edges++;
    if (ring_rst_n === 1'b1) ring_high_edges++;
  end

  // A domain is in reset from the third rising edge after its pin falls to the fourth after it rises.
  function automatic bit in_reset(logic pin, int low_edges, int high_edges);
    return (pin === 1'b0 && low_edges >= FIRST_LOW_EDGE) || (pin === 1'b1 && high_edges <= LAST_LOW_EDGE);
  endfunction

  function automatic bit out_of_reset(logic pin, int high_edges);
    return pin === 1'b1 && high_edges > LAST_LOW_EDGE;
  endfunction

  // checks
  int core_reset_samples = 0;
  int ring_reset_samples = 0;
  int core_after_samples = 0;
  int ring_after_samples = 0;
  int core_reset_faults  = 0;
  int ring_reset_faults  = 0;
  int core_after_faults  = 0;
  int ring_after_faults  = 0;

  // Sample each output in the middle of the cycle, after the rising edge that set it.
  always @(negedge core_clk) begin
    logic [4:0] core_controls;
    core_controls = {si_ready, pix_tready, ref_tready, req_valid, dec_valid};
    if (in_reset(core_rst_n, core_low_edges, core_high_edges)) begin
      core_reset_samples++;
      if (core_controls !== 5'b0) begin
        core_reset_faults++;
        if (core_reset_faults <= 5)
          $error("reset_x: %t, core in reset: si_ready %b pix_tready %b ref_tready %b req_valid %b dec_valid %b",
                 $realtime, si_ready, pix_tready, ref_tready, req_valid, dec_valid);
      end
    end
    if (out_of_reset(core_rst_n, core_high_edges)) begin
      core_after_samples++;
      if ($isunknown(core_controls)) begin
        core_after_faults++;
        if (core_after_faults <= 5)
          $error("reset_x: %t, core after reset: si_ready %b pix_tready %b ref_tready %b req_valid %b dec_valid %b",
                 $realtime, si_ready, pix_tready, ref_tready, req_valid, dec_valid);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (in_reset(ring_rst_n, ring_low_edges, ring_high_edges)) begin
      ring_reset_samples++;
      if (ring_out_valid !== 1'b0) begin
        ring_reset_faults++;
        if (ring_reset_faults <= 5)
          $error("reset_x: %t, ring in reset: ring_out_valid %b", $realtime, ring_out_valid);
      end
    end
    if (out_of_reset(ring_rst_n, ring_high_edges)) begin
      ring_after_samples++;
      if ($isunknown(ring_out_valid)) begin
        ring_after_faults++;
        if (ring_after_faults <= 5)
          $error("reset_x: %t, ring after reset: ring_out_valid %b", $realtime, ring_out_valid);
      end
    end
  end

  // Hold the core pin low for exactly its minimum length, counted in rising edges.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #0.1 core_rst_n = 1'b0;
    $display("reset_x: %t, core_rst_n asserted from an unknown state", $realtime);
    wait (core_low_edges == CORE_RESET_CYCLES);
    #0.1 core_rst_n = 1'b1;
    $display("reset_x: %t, core_rst_n released after %0d core_clk cycles", $realtime, CORE_RESET_CYCLES);
  end

  initial begin
    #0.1 ring_rst_n = 1'b0;
    $display("reset_x: %t, ring_rst_n asserted from an unknown state", $realtime);
    wait (ring_low_edges == RING_RESET_CYCLES);
    #0.1 ring_rst_n = 1'b1;
    $display("reset_x: %t, ring_rst_n released after %0d ring_clk cycles", $realtime, RING_RESET_CYCLES);
  end

  // verdict
  task automatic tally(string name, int samples, int faults, inout int passed, inout int failed);
    if (samples == 0) begin
      $error("reset_x: %s was never sampled", name);
      failed++;
    end else if (faults > 0) begin
      $display("reset_x: FAIL %s, %0d of %0d samples", name, faults, samples);
      failed++;
    end else begin
      $display("reset_x: pass %s, %0d samples", name, samples);
      passed++;
    end
  endtask

  int passed = 0;
  int failed = 0;

  initial begin
    wait (out_of_reset(core_rst_n, core_high_edges) && out_of_reset(ring_rst_n, ring_high_edges));
    $display("reset_x: %t, both domains out of reset, watching %0d core_clk cycles", $realtime,
             CORE_WATCH_CYCLES);
    repeat (CORE_WATCH_CYCLES) @(posedge core_clk);
    tally("core ready and valid low in reset", core_reset_samples, core_reset_faults, passed, failed);
    tally("ring_out_valid low in reset", ring_reset_samples, ring_reset_faults, passed, failed);
    tally("core controls known after reset", core_after_samples, core_after_faults, passed, failed);
    tally("ring_out_valid known after reset", ring_after_samples, ring_after_faults, passed, failed);
    $display("reset_x: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("reset_x: %0d checks failed", failed);
    $finish;
  end

  // watchdog
  initial begin
    #10us;
    $error("reset_x: watchdog, no verdict after 10 us");
    $finish;
  end

endmodule
