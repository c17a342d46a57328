// Scan shift through every chain

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS       = 17;
  localparam int EXTRA_CYCLES = 64;

  real period_ns = 10.0;

  // Both clocks run in phase at the shift period, so the ring chain shifts with the core chains.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #(period_ns / 2.0);
    core_clk = ~core_clk;
    ring_clk = ~ring_clk;
  end

  // pins
  logic         core_rst_n     = 1'b1;
  logic         ring_rst_n     = 1'b1;
  logic         si_valid       = 1'b0;
  logic         si_ready;
  logic [127:0] si_data        = '0;
  logic         pix_tvalid     = 1'b0;
  logic         pix_tready;
  logic [127:0] pix_tdata      = '0;
  logic         pix_tlast      = 1'b0;
  logic [15:0]  pix_tuser      = '0;
  logic         ref_tvalid     = 1'b0;
  logic         ref_tready;
  logic [255:0] ref_tdata      = '0;
  logic         ref_tlast      = 1'b0;
  logic [15:0]  ref_tuser      = '0;
  logic         req_valid;
  logic         req_ready      = 1'b0;
  logic [63:0]  req_data;
  logic         dec_valid;
  logic         dec_ready      = 1'b0;
  logic [127:0] dec_data;
  logic         ring_in_valid  = 1'b0;
  logic [63:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en        = 1'b1;
  logic         test_mode      = 1'b1;
  logic [16:0]  scan_in        = '0;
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

  // chains as traced in the netlist
  int cycles [CHAINS];
  bit invert [CHAINS];
  int most_cycles = 0;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "scan_shift: +chains=%0d is required", CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("cycles_%0d=%%d", chain), cycles[chain])
          || !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain]))
        $fatal(1, "scan_shift: chain %0d has no +cycles_%0d or +invert_%0d", chain, chain, chain);
      if (cycles[chain] > most_cycles) most_cycles = cycles[chain];
    end
  end

  // shift
  bit sent      [CHAINS][$];
  int compared  [CHAINS];
  int wrong     [CHAINS];
  int passed    = 0;
  int failed    = 0;
  int seed      = 1;

  // Drive each bit a quarter period after the rising edge and sample a quarter period before the next.
  initial begin
    int total;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    total = most_cycles + EXTRA_CYCLES;
    $display("scan_shift: scan_en and test_mode high, %0d chains, %0d shift cycles, seed %0d", CHAINS, total, seed);
    for (int cycle = 0; cycle < total; cycle++) begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(1);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      #(period_ns / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle + 1 - cycles[chain];
        if (index < 0) continue;
        expected = sent[chain][index] ^ invert[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= 3)
            $error("scan_shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                   expected);
        end
      end
      if ((cycle + 1) % 256 == 0) $display("scan_shift: %0d of %0d cycles", cycle + 1, total);
    end

    // verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] > 0) begin
        passed++;
        $display("scan_shift: pass chain %0d, %0d cycles, %s, %0d bits compared", chain, cycles[chain],
                 invert[chain] ? "inverting" : "keeping polarity", compared[chain]);
      end else begin
        failed++;
        $display("scan_shift: FAIL chain %0d, %0d of %0d bits wrong", chain, wrong[chain], compared[chain]);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("scan_shift: %0d chains failed", failed);
    $finish;
  end

endmodule
