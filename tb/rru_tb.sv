// Cornwallite-RRU testbench

module rru_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rru_tb_pkg::*;

  // segment capacity
  localparam int RING_MAX = 1024;
  localparam int SI_MAX   = 16384;
  localparam int REQ_MAX  = 4096;
  localparam int WIN_MAX  = 32 * 1024;
  localparam int PIX_MAX  = 16 * 2048;
  localparam int DEC_MAX  = 16384;

  localparam real CORE_SKEW_NS    = 0.1;
  localparam real RING_SKEW_NS    = 1.0;
  localparam int  WATCHDOG_CYCLES = 40000;
  localparam real RUN_LIMIT_NS    = 1.5e6;
  localparam int  MOST_ERRORS     = 12;

  // run options
  string       test_name  = "workload";
  string       cases_root = "tests/cases";
  int unsigned seed       = 1;
  bit          stalls     = 1'b0;

  // clocks
  real core_period_ns = 0.941;
  real core_high_ns   = 0.470;
  real core_low_ns    = 0.471;
  real ring_period_ns = 5.0;
  real ring_stretch_ns = 0.0;

  // pins
  logic         core_clk       = 1'b0;
  logic         core_rst_n     = 1'b1;
  logic         ring_clk       = 1'b0;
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
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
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

  // verdict
  int unsigned errors      = 0;
  string       first_error = "";
  bit          finished    = 1'b0;

  // case files of the running segment
  logic [31:0]  counts       [0:5];
  logic [95:0]  ring_mem     [0:RING_MAX-1];
  logic [63:0]  ring_exp_mem [0:RING_MAX-1];
  logic [143:0] si_mem       [0:SI_MAX-1];
  logic [63:0]  req_mem      [0:REQ_MAX-1];
  logic [255:0] win_mem      [0:WIN_MAX-1];
  logic [127:0] pix_mem      [0:PIX_MAX-1];
  logic [127:0] dec_mem      [0:DEC_MAX-1];

  string       seg_name        = "";
  int unsigned seg_serial      = 0;
  bit          seg_active      = 1'b0;
  int unsigned seg_start_cycle = 0;
  int unsigned n_ring          = 0;
  int unsigned n_si            = 0;
  int unsigned n_req           = 0;
  int unsigned n_win           = 0;
  int unsigned n_pix           = 0;
  int unsigned n_dec           = 0;
  int unsigned n_refined       = 0;

  // progress through the segment
  int unsigned si_next           = 0;
  int unsigned si_taken          = 0;
  int unsigned ring_sent_seg     = 0;
  int unsigned ring_returned_seg = 0;
  bit          ring_seg_busy     = 1'b0;
  int unsigned req_seen          = 0;
  int unsigned win_answers       = 0;
  int unsigned pix_answers       = 0;
  int unsigned dec_seen          = 0;
  int unsigned frames_seen       = 0;

  // random streams, one a clock domain
  logic [31:0] core_rng = 32'h2545_f491;
  logic [31:0] ring_rng = 32'h9e37_79b9;

  // registers as the host has written them
  logic [31:0] shadow       [0:4095];
  bit          shadow_known [0:4095];
  int          committed_bank = -1;
  int          frame_bank [$];

  // core clock bookkeeping
  int unsigned core_cycle      = 0;
  int unsigned core_low_edges  = 0;
  int unsigned core_high_edges = 0;
  bit          core_quiet      = 1'b0;
  bit          core_armed      = 1'b0;
  int unsigned last_progress   = 0;

  // core port agents
  bit           junk_inputs    = 1'b0;
  bit           dec_hold       = 1'b0;
  int           dec_stop       = -1;
  bit           req_hold       = 1'b0;
  int unsigned  dec_stall      = 0;
  int unsigned  req_stall      = 0;
  bit           si_fire        = 1'b0;
  int unsigned  si_serial      = 0;
  int unsigned  si_stale       = 0;
  beat_t        ref_queue [$];
  beat_t        pix_queue [$];
  bit           ref_fire       = 1'b0;
  bit           pix_fire       = 1'b0;
  int unsigned  ref_beat       = 0;
  int unsigned  pix_beat       = 0;
  int           ref_bad_answer = -1;
  int           pix_bad_answer = -1;
  int unsigned  flushes_due    = 0;
  bit           req_waiting    = 1'b0;
  logic [63:0]  req_held       = '0;
  bit           dec_waiting    = 1'b0;
  logic [127:0] dec_held       = '0;

  // decision timing
  bit           timing_on       = 1'b0;
  bit           prev_dec_known  = 1'b0;
  logic [127:0] prev_dec        = '0;
  int unsigned  prev_dec_cycle  = 0;
  int           prev_dec_bank   = -1;
  int unsigned  refined_gap_max = 0;
  int unsigned  passed_gap_max  = 0;
  int unsigned  refined_pairs   = 0;
  int unsigned  passed_pairs    = 0;
  real          first_dec_ns    = 0.0;
  real          last_dec_ns     = 0.0;

  // ring clock bookkeeping and the ring host
  int unsigned  ring_cycle         = 0;
  int unsigned  ring_low_edges     = 0;
  int unsigned  ring_high_edges    = 0;
  bit           ring_quiet         = 1'b0;
  bit           ring_armed         = 1'b0;
  int unsigned  core_up_ring_edges = 0;
  int unsigned  ring_last_sent     = 0;
  int unsigned  ring_extra         = 0;
  bit           ring_hold          = 1'b0;
  int unsigned  ring_lost          = 0;
  ring_entry_t  ring_pending [$];
  ring_send_t   ring_tx [$];
  ring_result_t ring_results [$];

  // generate the core clock at the period the run is given
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.941;
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // Take the stretch at the falling edge, half a cycle clear of the rising edge where the capture
  // sweep sets it, and add it to the low phase that follows.
  initial begin
    real low_ns;
    forever begin
      low_ns = ring_period_ns / 2.0 + ring_stretch_ns;
      ring_stretch_ns = 0.0;
      #(low_ns) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  // reports

  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error = text;
    $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // segments

  task automatic load_segment(input string name);
    string folder = {cases_root, "/", name, "/"};
    foreach (counts[i]) counts[i] = 32'hffff_ffff;
    $readmemh({folder, "counts.hex"}, counts);
    if (counts[5] === 32'hffff_ffff || $isunknown(counts[5])) begin
      fail($sformatf("cannot read %scounts.hex", folder));
      finish_bench();
    end
    n_ring = counts[0];
    n_si   = counts[1];
    n_req  = counts[2];
    n_win  = counts[3];
    n_pix  = counts[4];
    n_dec  = counts[5];
    if (n_ring > RING_MAX || n_si > SI_MAX || n_req > REQ_MAX || n_win > WIN_MAX || n_pix > PIX_MAX || n_dec > DEC_MAX) begin
      fail($sformatf("segment %s is larger than the testbench holds", name));
      finish_bench();
    end
    if (n_ring != 0) begin
      $readmemh({folder, "ring.hex"}, ring_mem);
      $readmemh({folder, "ring_exp.hex"}, ring_exp_mem);
    end
    if (n_si != 0) $readmemh({folder, "si.hex"}, si_mem);
    if (n_req != 0) $readmemh({folder, "req.hex"}, req_mem);
    if (n_win != 0) $readmemh({folder, "win.hex"}, win_mem);
    if (n_pix != 0) $readmemh({folder, "pix.hex"}, pix_mem);
    if (n_dec != 0) $readmemh({folder, "dec.hex"}, dec_mem);
    n_refined = 0;
    for (int i = 0; i < n_dec; i++) if (dec_mem[i][44]) n_refined++;

    seg_name = name;
    seg_serial++;
    si_next = 0;
    si_taken = 0;
    ring_sent_seg = 0;
    ring_returned_seg = 0;
    ring_seg_busy = 1'b0;
    win_answers = 0;
    pix_answers = 0;
    dec_seen = 0;
    frames_seen = 0;
    seg_start_cycle = core_cycle;

    // flushes already taken since the last core reset open the segment
    req_seen = 0;
    while (req_seen < 2 - flushes_due && req_seen < n_req && req_mem[req_seen] === 64'(2 + req_seen)) req_seen++;
    if (req_seen != 2 - flushes_due) fail($sformatf("segment %s does not open with the flushes that followed the core reset", name));
    flushes_due = 0;
    seg_active = 1'b1;
    note($sformatf("segment %s: %0d decisions (%0d refined), %0d requests, %0d ring frames, %0d records",
                   name, n_dec, n_refined, n_req, n_ring, n_si));
  endtask

  function automatic bit segment_complete();
    return seg_active && dec_seen == n_dec && req_seen == n_req && si_taken == n_si && ring_returned_seg == n_ring
           && ref_queue.size() == 0 && pix_queue.size() == 0;
  endfunction

  // run the loaded segment to its end, then watch the outputs stay quiet for a while
  task automatic finish_segment();
    while (!segment_complete()) @(posedge core_clk);
    note($sformatf("segment %s done in %0d cycles", seg_name, core_cycle - seg_start_cycle));
    repeat (200) @(posedge core_clk);
  endtask

  task automatic play_segment(input string name);
    load_segment(name);
    finish_segment();
  endtask

  // random numbers

  function automatic int unsigned core_pick(int unsigned range);
    core_rng = xorshift(core_rng);
    return core_rng % range;
  endfunction

  function automatic int unsigned ring_pick(int unsigned range);
    ring_rng = xorshift(ring_rng);
    return ring_rng % range;
  endfunction

  function automatic logic [31:0] core_word();
    core_rng = xorshift(core_rng);
    return core_rng;
  endfunction

  // register shadow

  initial foreach (shadow_known[i]) shadow_known[i] = 1'b0;

  function automatic void note_ring_return(logic [63:0] frame, logic [63:0] back);
    logic [11:0] address = frame[43:32];
    if (frame[47:44] != 4'd0 || frame[49:48] != OP_WRITE || frame_status(back) != ST_OK) return;
    if (address == REG_COMMIT) committed_bank = frame[0];
    if (register_mask(address) != 0) begin
      shadow[address] = frame[31:0] & register_mask(address);
      shadow_known[address] = 1'b1;
    end
  endfunction

  function automatic bit tile_unscaled(int bank, logic [3:0] tile);
    logic [11:0] address = bank_base(bank) + 12'(4 * tile) + 12'd1;
    return bank >= 0 && shadow_known[address] && shadow[address][11:0] == 12'd1024;
  endfunction

  // core clock bookkeeping

  // count edges from each change of the pin; the pin never moves at an edge
  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      if (core_high_edges != 0) core_low_edges = 0;
      core_high_edges = 0;
      core_low_edges++;
      if (core_low_edges >= 3) core_armed = 1'b1;
    end else if (core_high_edges < 32'h4000_0000) begin
      core_high_edges++;
    end
    core_quiet = core_low_edges >= 3 && (!core_rst_n || core_high_edges <= 4);
    #(CORE_SKEW_NS);
    if (!finished) core_step();
  end

  function automatic void progress();
    last_progress = core_cycle;
  endfunction

  // core ports

  task automatic core_step();
    if (junk_inputs) begin
      check_core_outputs();
      drive_junk();
      return;
    end
    collect_fires();
    check_core_outputs();
    sink_decisions();
    sink_requests();
    drive_ref();
    drive_pix();
    drive_si();
    si_fire = si_valid && si_ready === 1'b1;
    ref_fire = ref_tvalid && ref_tready === 1'b1;
    pix_fire = pix_tvalid && pix_tready === 1'b1;
    if (core_cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles in segment %s (decisions %0d/%0d, requests %0d/%0d, records %0d/%0d, ring %0d/%0d, beats queued %0d/%0d)",
                     WATCHDOG_CYCLES, seg_name, dec_seen, n_dec, req_seen, n_req, si_taken, n_si, ring_returned_seg, n_ring,
                     ref_queue.size(), pix_queue.size()));
      finish_bench();
    end
  endtask

  // random inputs while the unit is held in reset
  task automatic drive_junk();
    si_valid = core_pick(2) == 0;
    si_data = {core_word(), core_word(), core_word(), core_word()};
    ref_tvalid = core_pick(2) == 0;
    ref_tdata = {8{core_word()}};
    ref_tlast = core_pick(2) == 0;
    ref_tuser = core_word();
    pix_tvalid = core_pick(2) == 0;
    pix_tdata = {4{core_word()}};
    pix_tlast = core_pick(2) == 0;
    pix_tuser = core_word();
    dec_ready = core_pick(2) == 0;
    req_ready = core_pick(2) == 0;
    si_fire = 1'b0;
    ref_fire = 1'b0;
    pix_fire = 1'b0;
    req_waiting = 1'b0;
    dec_waiting = 1'b0;
  endtask

  task automatic stop_junk();
    junk_inputs = 1'b0;
    si_valid = 1'b0;
    ref_tvalid = 1'b0;
    pix_tvalid = 1'b0;
    dec_ready = 1'b0;
    req_ready = 1'b0;
  endtask

  task automatic collect_fires();
    beat_t beat;
    if (si_fire) begin
      progress();
      if (si_serial == seg_serial) begin
        si_taken++;
        if (si_data[1:0] == 2'd1 && committed_bank >= 0) frame_bank.push_back(committed_bank);
      end else begin
        si_stale++;
      end
      si_valid = 1'b0;
    end
    if (ref_fire) begin
      progress();
      beat = ref_queue.pop_front();
      ref_beat = beat.last ? 0 : ref_beat + 1;
      ref_tvalid = 1'b0;
    end
    if (pix_fire) begin
      progress();
      beat = pix_queue.pop_front();
      pix_beat = beat.last ? 0 : pix_beat + 1;
      pix_tvalid = 1'b0;
    end
  endtask

  task automatic check_core_outputs();
    logic [4:0] handshake = {si_ready, pix_tready, ref_tready, req_valid, dec_valid};
    if (core_armed && $isunknown(handshake))
      fail($sformatf("unknown ready or valid output (si_ready, pix_tready, ref_tready, req_valid, dec_valid = %b)", handshake));
    if (core_quiet && handshake !== 5'b0)
      fail($sformatf("ready or valid high in core reset, %0d edges after the pin %s (si_ready, pix_tready, ref_tready, req_valid, dec_valid = %b)",
                     core_rst_n ? core_high_edges : core_low_edges, core_rst_n ? "rose" : "fell", handshake));
    if (core_armed && req_valid === 1'b1 && $isunknown(req_data)) fail($sformatf("unknown bits in req_data %h", req_data));
    if (core_armed && dec_valid === 1'b1 && $isunknown(dec_data)) fail($sformatf("unknown bits in dec_data %h", dec_data));
    if (req_waiting && !core_quiet && (req_valid !== 1'b1 || req_data !== req_held))
      fail($sformatf("request %h withdrawn or changed before req_ready (now valid %b, data %h)", req_held, req_valid, req_data));
    if (dec_waiting && !core_quiet && (dec_valid !== 1'b1 || dec_data !== dec_held))
      fail($sformatf("decision %h withdrawn or changed before dec_ready (now valid %b, data %h)", dec_held, dec_valid, dec_data));
  endtask

  // ready with random stalls of up to 40 cycles
  function automatic bit stall_ready(inout int unsigned stall);
    if (!stalls) return 1'b1;
    if (stall != 0) begin
      stall--;
      return 1'b0;
    end
    if (core_pick(12) == 0) stall = 1 + core_pick(40);
    return core_pick(4) != 0;
  endfunction

  task automatic sink_decisions();
    int unsigned cycle = core_cycle + 1;
    // dec_stop holds back one decision of the segment, by its number
    dec_ready = !dec_hold && !(dec_stop >= 0 && dec_seen == dec_stop) && stall_ready(dec_stall);
    if (dec_valid === 1'b1 && dec_ready && core_armed) begin
      progress();
      if (!seg_active || dec_seen >= n_dec) begin
        fail($sformatf("unexpected decision %h after the %0d of segment %s", dec_data, n_dec, seg_name));
      end else begin
        if (dec_data !== dec_mem[dec_seen])
          fail($sformatf("decision %0d of %s: expected %h, seen %h (expected/seen:%s)", dec_seen, seg_name,
                         dec_mem[dec_seen], dec_data, decision_diff(dec_mem[dec_seen], dec_data)));
        time_decision(dec_data, cycle);
        dec_seen++;
        if (dec_data[49]) begin
          frames_seen++;
          note($sformatf("segment %s: frame %0d done, %0d of %0d decisions", seg_name, frames_seen, dec_seen, n_dec));
        end
      end
    end
    dec_waiting = dec_valid === 1'b1 && !dec_ready;
    dec_held = dec_data;
  endtask

  // gaps between decisions for the figures
  function automatic void time_decision(logic [127:0] decision, int unsigned cycle);
    int unsigned gap = cycle - prev_dec_cycle;
    int bank = frame_bank.size() > 0 ? frame_bank[0] : -1;
    if (first_dec_ns == 0.0) first_dec_ns = $realtime;
    last_dec_ns = $realtime;
    if (timing_on && prev_dec_known && !prev_dec[49]) begin
      if (decision[44] && prev_dec[44]) begin
        refined_pairs++;
        if (gap > refined_gap_max) refined_gap_max = gap;
        if (gap > 260)
          fail($sformatf("refined decision (%0d,%0d) came %0d cycles after the refined one before it, over 260",
                         decision[7:0], decision[15:8], gap));
      end
      if (!decision[44] && !prev_dec[44] && !decision[47] && !prev_dec[47]
          && tile_unscaled(bank, decision[54:51]) && tile_unscaled(prev_dec_bank, prev_dec[54:51])) begin
        passed_pairs++;
        if (gap > passed_gap_max) passed_gap_max = gap;
      end
    end
    prev_dec_known = 1'b1;
    prev_dec = decision;
    prev_dec_cycle = cycle;
    prev_dec_bank = bank;
    if (decision[49] && frame_bank.size() > 0) void'(frame_bank.pop_front());
  endfunction

  function automatic int unsigned answer_latency();
    return stalls ? 1 + core_pick(160) : 64;
  endfunction

  task automatic sink_requests();
    logic [63:0] request = req_data;
    bit ready = !req_hold && stall_ready(req_stall);
    beat_t beat;
    int unsigned due;
    // a flush waits until every earlier answer of its stream has been taken
    if (req_valid === 1'b1 && request[1:0] == 2'd2 && ref_queue.size() != 0) ready = 1'b0;
    if (req_valid === 1'b1 && request[1:0] == 2'd3 && pix_queue.size() != 0) ready = 1'b0;
    req_ready = ready;
    if (req_valid === 1'b1 && ready && core_armed) begin
      progress();
      // a core reset with no segment after it leaves the two flushes alone
      if ((!seg_active || req_seen >= n_req) && flushes_due != 0) begin
        if (request !== 64'(4 - flushes_due))
          fail($sformatf("request %h after a core reset, expected the flush %h", request, 64'(4 - flushes_due)));
        flushes_due--;
        req_waiting = 1'b0;
        return;
      end
      if (!seg_active || req_seen >= n_req)
        fail($sformatf("unexpected request %h after the %0d of segment %s", request, n_req, seg_name));
      else if (request !== req_mem[req_seen])
        fail($sformatf("request %0d of %s: expected %h, seen %h (expected/seen:%s)", req_seen, seg_name,
                       req_mem[req_seen], request, request_diff(req_mem[req_seen], request)));
      req_seen++;
      due = core_cycle + 1 + answer_latency();
      case (request[1:0])
        2'd0: begin
          if (32 * (win_answers + 1) > n_win) fail($sformatf("window request %0d has no answer in win.hex", win_answers));
          for (int row = 0; row < 32; row++) begin
            beat.data = win_mem[(32 * win_answers + row) % WIN_MAX];
            beat.user = {request[17:10], request[9:2]};
            beat.last = row == 31;
            beat.due = due;
            if (win_answers == ref_bad_answer && row == 5) beat.user ^= 16'h0101;
            ref_queue.push_back(beat);
          end
          win_answers++;
        end
        2'd1: begin
          if (16 * (pix_answers + 1) > n_pix) fail($sformatf("pixel request %0d has no answer in pix.hex", pix_answers));
          for (int row = 0; row < 16; row++) begin
            beat.data = {128'd0, pix_mem[(16 * pix_answers + row) % PIX_MAX]};
            beat.user = {request[17:10], request[9:2]};
            beat.last = row == 15 || (pix_answers == pix_bad_answer && row == 7);
            beat.due = due;
            pix_queue.push_back(beat);
          end
          pix_answers++;
        end
        default: ;
      endcase
    end
    req_waiting = req_valid === 1'b1 && !ready;
    req_held = request;
  endtask

  task automatic drive_ref();
    if (ref_tvalid) return;
    if (ref_queue.size() != 0 && ref_queue[0].due <= core_cycle && !(stalls && core_pick(5) == 0)) begin
      ref_tvalid = 1'b1;
      ref_tdata = ref_queue[0].data;
      ref_tlast = ref_queue[0].last;
      ref_tuser = ref_queue[0].user;
    end else if (stalls) begin
      ref_tdata = {8{core_word()}};
      ref_tlast = core_pick(2) == 0;
      ref_tuser = core_word();
    end
  endtask

  task automatic drive_pix();
    if (pix_tvalid) return;
    if (pix_queue.size() != 0 && pix_queue[0].due <= core_cycle && !(stalls && core_pick(5) == 0)) begin
      pix_tvalid = 1'b1;
      pix_tdata = pix_queue[0].data[127:0];
      pix_tlast = pix_queue[0].last;
      pix_tuser = pix_queue[0].user;
    end else if (stalls) begin
      pix_tdata = {4{core_word()}};
      pix_tlast = core_pick(2) == 0;
      pix_tuser = core_word();
    end
  endtask

  task automatic drive_si();
    if (si_valid) return;
    if (seg_active && si_next < n_si && si_mem[si_next][143:128] <= ring_returned_seg && !(stalls && core_pick(4) == 0)) begin
      si_valid = 1'b1;
      si_data = si_mem[si_next][127:0];
      si_serial = seg_serial;
      si_next++;
    end else if (stalls) begin
      si_data = {core_word(), core_word(), core_word(), core_word()};
    end
  endtask

  // offer a stale record on the side-information link if none is held
  task automatic offer_stale_record();
    if (si_valid) return;
    si_valid = 1'b1;
    si_data = {core_word(), core_word(), core_word(), core_word()};
    si_data[1:0] = 2'd2;
    si_serial = 0;
  endtask

  // queue a stale answer on a stream that has none
  task automatic offer_stale_beats();
    beat_t beat;
    beat.due = core_cycle;
    if (ref_queue.size() == 0) begin
      for (int row = 0; row < 3; row++) begin
        beat.data = {8{core_word()}};
        beat.user = core_word();
        beat.last = 1'b0;
        ref_queue.push_back(beat);
      end
    end
    if (pix_queue.size() == 0) begin
      for (int row = 0; row < 3; row++) begin
        beat.data = {8{core_word()}};
        beat.user = core_word();
        beat.last = 1'b0;
        pix_queue.push_back(beat);
      end
    end
  endtask

  // ring clock bookkeeping and the ring host

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      if (ring_high_edges != 0) ring_low_edges = 0;
      ring_high_edges = 0;
      ring_low_edges++;
      if (ring_low_edges >= 3) ring_armed = 1'b1;
    end else if (ring_high_edges < 32'h4000_0000) begin
      ring_high_edges++;
    end
    ring_quiet = ring_low_edges >= 3 && (!ring_rst_n || ring_high_edges <= 4);
    if (core_rst_n) begin
      if (core_up_ring_edges < 32'h4000_0000) core_up_ring_edges++;
    end else begin
      core_up_ring_edges = 0;
    end
    #(RING_SKEW_NS);
    if (!finished) ring_step();
  end

  task automatic ring_step();
    ring_entry_t entry;
    bit due;
    ring_in_valid = 1'b0;
    if (ring_armed && $isunknown(ring_out_valid)) fail("unknown ring_out_valid");

    // frames inside the node when its reset acts are lost
    if (ring_quiet)
      for (int i = 0; i < ring_pending.size(); i++) ring_pending[i].lost = 1'b1;

    due = ring_pending.size() != 0 && ring_pending[0].sent + RING_DELAY == ring_cycle;
    if (due) entry = ring_pending.pop_front();
    if (ring_pending.size() != 0 && ring_pending[0].sent + RING_DELAY < ring_cycle) begin
      fail("ring frames were sent out of step");
      void'(ring_pending.pop_front());
    end
    if (due && !entry.lost) begin
      if (ring_out_valid !== 1'b1)
        fail($sformatf("ring frame %h sent in ring cycle %0d did not come back 12 cycles later", entry.frame, entry.sent));
    end else if (ring_armed && ring_out_valid !== 1'b0) begin
      fail($sformatf("unexpected ring frame %h (ring_out_valid %b)%s", ring_out_data, ring_out_valid,
                     ring_quiet ? " during ring reset" : ""));
    end
    if (due) ring_return(entry, ring_out_valid === 1'b1 && !entry.lost ? ring_out_data : 64'h0);

    ring_send();
  endtask

  task automatic ring_return(input ring_entry_t entry, input logic [63:0] back);
    ring_result_t result;
    progress();
    if (entry.from_segment) begin
      if (entry.index[31:16] != seg_serial[15:0]) begin
        fail("a ring frame of an earlier segment came back");
      end else if (entry.lost) begin
        ring_lost++;
        ring_sent_seg = entry.index[15:0];
        ring_seg_busy = 1'b0;
        note($sformatf("ring frame %0d of %s was lost in the ring reset and goes again", entry.index[15:0], seg_name));
      end else begin
        if (back !== entry.expected)
          fail($sformatf("ring frame %0d of %s: sent %h, expected %h back, seen %h", entry.index[15:0], seg_name,
                         entry.frame, entry.expected, back));
        note_ring_return(entry.frame, back);
        ring_returned_seg++;
        ring_seg_busy = 1'b0;
      end
    end else begin
      if (entry.lost) ring_lost++;
      else note_ring_return(entry.frame, back);
      result.frame = entry.frame;
      result.back = back;
      result.lost = entry.lost;
      result.sent = entry.sent;
      ring_results.push_back(result);
    end
  endtask

  task automatic ring_send();
    ring_entry_t entry;
    logic [95:0] line;
    entry.lost = 1'b0;
    entry.sent = ring_cycle;
    if (ring_tx.size() != 0) begin
      if (ring_seg_busy || ring_cycle - ring_last_sent < ring_tx[0].spacing) return;
      entry.frame = ring_tx[0].frame;
      entry.expected = '0;
      entry.from_segment = 1'b0;
      entry.index = '0;
      void'(ring_tx.pop_front());
    end else begin
      if (!seg_active || ring_hold || ring_seg_busy || ring_sent_seg >= n_ring) return;
      if (core_up_ring_edges < RING_SPACING || !ring_rst_n || ring_high_edges < 8) return;
      if (ring_cycle - ring_last_sent < RING_SPACING + ring_extra) return;
      line = ring_mem[ring_sent_seg];
      if (dec_seen < line[95:64]) return;
      entry.frame = line[63:0];
      entry.expected = ring_exp_mem[ring_sent_seg];
      entry.from_segment = 1'b1;
      entry.index = {seg_serial[15:0], 16'(ring_sent_seg)};
      ring_sent_seg++;
      ring_seg_busy = 1'b1;
      ring_extra = stalls ? ring_pick(12) : 0;
    end
    ring_in_valid = 1'b1;
    ring_in_data = entry.frame;
    ring_last_sent = ring_cycle;
    ring_pending.push_back(entry);
  endtask

  // directed ring access from the test sequences
  task automatic ring_queue(input logic [63:0] frame, input int unsigned spacing);
    ring_send_t item;
    item.frame = frame;
    item.spacing = spacing;
    ring_tx.push_back(item);
  endtask

  task automatic ring_collect(output ring_result_t result);
    int unsigned start = ring_cycle;
    while (ring_results.size() == 0) begin
      @(posedge ring_clk);
      if (ring_cycle - start > 400) begin
        fail("a directed ring frame never came back to the host");
        finish_bench();
      end
    end
    result = ring_results.pop_front();
  endtask

  task automatic ring_access(input logic [63:0] frame, output logic [63:0] back);
    ring_result_t result;
    ring_queue(frame, RING_SPACING);
    ring_collect(result);
    if (result.lost) fail($sformatf("ring frame %h was lost", frame));
    back = result.back;
  endtask

  function automatic logic [10:0] spare_bits();
    ring_rng = xorshift(ring_rng);
    return ring_rng[20:10];
  endfunction

  // access a register and check the frame that comes back
  task automatic reg_access(input string what, input logic [1:0] op, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] status, input logic [31:0] read_data);
    logic [63:0] frame = ring_frame(op, address, data, 4'd0, spare_bits());
    logic [63:0] expected = performed(frame, status, status == ST_OK ? read_data : 32'h0);
    logic [63:0] back;
    if (op == OP_READ && status != ST_OK && status != ST_BAD_ADDRESS) expected[31:0] = data;
    ring_access(frame, back);
    if (back !== expected)
      fail($sformatf("%s: ring frame %h came back as %h, expected %h (status %0d, expected %0d)", what, frame, back, expected,
                     frame_status(back), status));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] status);
    reg_access($sformatf("write %h to %h", data, address), OP_WRITE, address, data, status, 32'h0);
  endtask

  task automatic reg_read(input logic [11:0] address, input logic [31:0] expected);
    reg_access($sformatf("read of %h", address), OP_READ, address, spare_bits(), ST_OK, expected);
  endtask

  // resets

  function automatic void forget_core_state();
    flushes_due = 2;
    committed_bank = -1;
    frame_bank.delete();
    prev_dec_known = 1'b0;
  endfunction

  // move a pin mid-cycle, clear of both edges
  task automatic core_midcycle();
    @(posedge core_clk);
    #(core_period_ns * 0.45);
  endtask

  task automatic ring_midcycle();
    @(posedge ring_clk);
    #(ring_period_ns * 0.5);
  endtask

  task automatic core_reset_fall();
    core_midcycle();
    core_rst_n = 1'b0;
    forget_core_state();
  endtask

  task automatic core_reset_rise(input int unsigned cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns * 0.45);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int unsigned cycles);
    ring_midcycle();
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(ring_period_ns * 0.5);
    ring_rst_n = 1'b1;
  endtask

  // both pins fall together, each rises after its own count of cycles
  task automatic power_up(input int unsigned core_cycles, input int unsigned ring_cycles, input bit junk);
    real fall_ns;
    #(1.0);
    fall_ns = $realtime;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    flushes_due = 2;
    junk_inputs = junk;
    fork
      begin
        #(core_cycles * core_period_ns);
        core_rst_n = 1'b1;
        if (junk) stop_junk();
      end
      begin
        #(ring_cycles * ring_period_ns);
        ring_rst_n = 1'b1;
      end
    join
    note($sformatf("resets released: core after %0.3f ns, ring after %0.3f ns", core_cycles * core_period_ns,
                   ring_cycles * ring_period_ns));
    repeat (8) @(posedge core_clk);
  endtask

  // runs

  // one refined segment with answers at the stated latency, timed
  task automatic run_workload();
    timing_on = 1'b1;
    play_segment("workload/s0");
    $display("FIGURE refined_mb_cycles %0d", refined_gap_max);
    $display("FIGURE passthrough_mb_cycles %0d", passed_gap_max);
    $display("FIGURE traffic_start_ns %0.1f", first_dec_ns);
    $display("FIGURE traffic_end_ns %0.1f", last_dec_ns);
    note($sformatf("%0d pairs of refined and %0d pairs of unscaled passed decisions timed", refined_pairs, passed_pairs));
    if (refined_pairs == 0) fail("the workload has no consecutive refined decisions to time");
    if (passed_pairs == 0) fail("the workload has no consecutive passed decisions in an unscaled tile to time");
  endtask

  // the layouts case, then the mosaic of sixteen tiles and the two intake segments, each after a core reset
  task automatic run_layouts();
    play_segment("layouts/s0");
    core_reset_fall();
    core_reset_rise(30);
    play_segment("layouts/s1");
    core_reset_fall();
    core_reset_rise(30);
    play_segment("intake/s0");
    core_reset_fall();
    core_reset_rise(30);
    play_segment("intake/s1");
  endtask

  // the rate-term cases, then the median predictor's lone references and the rows below a release point, each after a core reset
  task automatic run_ties();
    play_segment("ties/s0");
    core_reset_fall();
    core_reset_rise(30);
    play_segment("predictor/s0");
    core_reset_fall();
    core_reset_rise(30);
    play_segment("late/s0");
  endtask

  task automatic run_stalls();
    stalls = 1'b1;
    play_segment(seed % 2 == 1 ? "basic/s0" : "layouts/s0");
  endtask

  // wait until both streams are inside an answer, or the window stream alone after a while
  task automatic wait_mid_answers();
    int unsigned start = core_cycle;
    while (1) begin
      @(posedge core_clk);
      if (ring_returned_seg == n_ring && ref_beat != 0 && ref_queue.size() != 0 && pix_beat != 0 && pix_queue.size() != 0) break;
      if (core_cycle - start > 20000 && ring_returned_seg == n_ring && ref_beat != 0 && ref_queue.size() != 0) begin
        note("the pixel stream never overlapped a window answer; resetting in a window answer alone");
        break;
      end
      if (seg_active && dec_seen == n_dec) begin
        fail($sformatf("segment %s ended before any answer was in progress", seg_name));
        break;
      end
    end
  endtask

  // a ring read in the first ring cycle after the core pin rises comes back ok or core reset
  task automatic ring_read_after_core_reset();
    ring_result_t result;
    logic [11:0] address = REG_LAMBDA + 12'd51;
    ring_queue(ring_frame(OP_READ, address, 32'h0, 4'd0, spare_bits()), 1);
    ring_collect(result);
    if (result.lost) fail("a ring read after the core reset was lost");
    else if (frame_status(result.back) != ST_OK && frame_status(result.back) != ST_CORE_RESET)
      fail($sformatf("a ring read in the first cycle after the core reset returned status %0d", frame_status(result.back)));
    else if (frame_status(result.back) == ST_OK && shadow_known[address] && frame_data(result.back) !== shadow[address])
      fail($sformatf("a ring read after the core reset returned %h, expected %h", frame_data(result.back), shadow[address]));
  endtask

  task automatic run_core_reset();
    // reset inside a window and a pixel answer
    load_segment("reset/pre");
    wait_mid_answers();
    ring_hold = 1'b1;
    note($sformatf("core reset inside an answer: window beat %0d, pixel beat %0d", ref_beat, pix_beat));
    core_reset_fall();
    repeat (4) @(posedge core_clk);
    load_segment("reset/post");
    offer_stale_beats();
    core_reset_rise(26);
    offer_stale_record();
    ring_hold = 1'b0;
    ring_read_after_core_reset();
    finish_segment();
    if (si_stale == 0) fail("the stale record was never taken after the core reset");

    // second reset while the first flush waits behind a stale answer
    core_reset_fall();
    repeat (4) @(posedge core_clk);
    core_reset_rise(24);
    load_segment("reset/pre");
    while (!(win_answers != 0 && ring_returned_seg == n_ring)) @(posedge core_clk);
    repeat (2) @(posedge core_clk);
    core_reset_fall();
    repeat (4) @(posedge core_clk);
    load_segment("reset/post");
    core_reset_rise(24);
    while (!(req_valid === 1'b1 && req_data[1:0] == 2'd2)) begin
      @(posedge core_clk);
      if (core_high_edges > 200) begin
        fail("no flush request after the core reset");
        break;
      end
    end
    if (ref_queue.size() == 0) fail("the stale window answer was gone before the second reset");
    note($sformatf("flush offered with %0d stale window beats queued; second core reset", ref_queue.size()));
    repeat (2) @(posedge core_clk);
    core_reset_fall();
    repeat (4) @(posedge core_clk);
    load_segment("reset/post");
    core_reset_rise(24);
    finish_segment();
  endtask

  task automatic run_ring_reset();
    ring_result_t result;
    int unsigned lost_before;
    load_segment("basic/s0");

    // reset the ring while a frame of the segment is inside the node
    while (!(ring_returned_seg >= 2 && ring_seg_busy && ring_cycle - ring_last_sent == 4)) begin
      @(posedge ring_clk);
      if (ring_sent_seg >= n_ring && !ring_seg_busy) begin
        fail("basic/s0 has too few ring frames for the ring reset");
        break;
      end
    end
    lost_before = ring_lost;
    ring_hold = 1'b1;
    ring_midcycle();
    ring_rst_n = 1'b0;
    note("ring reset with a frame inside the node");
    repeat (4) @(posedge ring_clk);
    ring_queue(ring_frame(OP_NONE, 12'h0, 32'h5a5a_0001, 4'd0, spare_bits()), 1);
    repeat (6) @(posedge ring_clk);
    #(ring_period_ns * 0.5);
    ring_rst_n = 1'b1;

    // frames in each of the first eight cycles: an access, then frames for other nodes
    ring_queue(ring_frame(OP_READ, REG_LAMBDA, 32'h0, 4'd0, spare_bits()), 1);
    for (int i = 1; i < 8; i++) ring_queue(ring_frame(OP_NONE, 12'(i), 32'h5a5a_0100 + i, 4'(i), spare_bits()), 1);
    for (int i = 0; i < 9; i++) begin
      ring_collect(result);
      if (!result.lost && result.back !== forwarded(result.frame))
        fail($sformatf("frame %h came back after the ring reset as %h", result.frame, result.back));
    end
    if (ring_lost - lost_before < 3) fail("frames inside the node were not lost in the ring reset");
    note($sformatf("%0d frames lost in the ring reset", ring_lost - lost_before));

    // the node serves accesses again, busy at most once
    for (int attempt = 0; attempt < 2; attempt++) begin
      ring_queue(ring_frame(OP_READ, REG_STATUS, 32'h0, 4'd0, spare_bits()), RING_SPACING);
      ring_collect(result);
      if (!result.lost && frame_status(result.back) == ST_OK) break;
      if (attempt == 1 || result.lost || frame_status(result.back) != ST_BUSY)
        fail($sformatf("a read after the ring reset came back as %h", result.back));
    end
    ring_hold = 1'b0;
    finish_segment();

    sweep_ring_reset();
  endtask

  // ring reset of the minimum length, alone, met by a read and by a write at each cycle of the access
  localparam int RING_RESET_CYCLES = 8;

  // The domain reset acts from the third edge after the pin falls, so the sweep starts with the pin
  // falling two cycles before the access enters, to meet its entry and the cycle that starts its request.
  localparam int RING_SWEEP_FIRST  = -2;
  localparam int RING_SWEEP_LAST   = RING_DELAY;

  function automatic string sweep_op(bit write);
    return write ? "write" : "read";
  endfunction

  // Hold a decision at the port, so that the reset meets the core with an output waiting to go.
  task automatic hold_decision();
    int unsigned start = core_cycle;
    dec_hold = 1'b1;
    while (!dec_waiting) begin
      @(posedge core_clk);
      if (dec_seen >= n_dec || core_cycle - start > 2000) begin
        fail($sformatf("ring reset sweep: %s has no decision left to hold during the reset", seg_name));
        finish_bench();
      end
    end
  endtask

  // The start state comes from the seed: the register values, the idle ring cycles before each access,
  // which set the phase of the two clocks and how far the segment on the core side has got, and a
  // frame for another node that enters at a random cycle after the access and sits somewhere in the node.
  task automatic sweep_ring_reset();
    // lambda of QPs that the segment's frames do not use
    logic [11:0] read_address = REG_LAMBDA + 12'd51;
    logic [11:0] write_address = REG_LAMBDA + 12'd50;
    logic [31:0] read_value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] first_value;
    logic [63:0] frame;
    logic [63:0] other;
    logic [63:0] check;
    logic [63:0] back;
    ring_result_t result;
    int unsigned base;
    int unsigned entry;
    int unsigned fall;
    int unsigned rise;
    int unsigned other_delay;
    int unsigned dec_before;
    int unsigned resets = 0;
    int unsigned lost = 0;
    int unsigned answered = 0;
    int unsigned first_ok = 0;
    int unsigned first_busy = 0;
    int unsigned writes_kept = 0;
    int unsigned writes_dropped = 0;
    int unsigned decisions = 0;
    string outcome;
    string fate;

    // segment on the core side, tables written before the sweep takes the ring
    core_reset_fall();
    core_reset_rise(30);
    load_segment("workload/s0");
    wait_ring_returned(n_ring, "ring reset sweep");
    ring_hold = 1'b1;
    read_value = 32'(ring_pick(4096));
    old_value = 32'(ring_pick(4096));
    reg_write(read_address, read_value, ST_OK);
    reg_write(write_address, old_value, ST_OK);
    note($sformatf("ring reset sweep: %0d ring cycles low, the pin falling in cycles %0d to %0d of an access (0 entry, %0d exit), lambda %h = %h, %h = %h",
                   RING_RESET_CYCLES, RING_SWEEP_FIRST, RING_SWEEP_LAST, RING_DELAY, read_address, read_value, write_address, old_value));

    for (int op = 0; op < 2; op++) begin
      for (int offset = RING_SWEEP_FIRST; offset <= RING_SWEEP_LAST; offset++) begin
        bit write = op == 1;
        bit expect_lost = offset + 3 <= RING_DELAY;
        bit busy_allowed;
        int unsigned idle = ring_pick(8);

        new_value = 32'(ring_pick(4096));
        if (new_value == old_value) new_value ^= 32'h1;
        frame = write ? ring_frame(OP_WRITE, write_address, new_value, 4'd0, spare_bits())
                      : ring_frame(OP_READ, read_address, 32'(ring_pick(4096)), 4'd0, spare_bits());
        // a frame for another node enters while the access is inside the node, before the next access
        other = ring_frame(2'(ring_pick(4)), 12'(ring_pick(4096)), 32'(ring_pick(65536)), 4'(1 + ring_pick(15)), spare_bits());
        other_delay = 1 + ring_pick(offset + RING_RESET_CYCLES + 3 < RING_DELAY - 1 ? offset + RING_RESET_CYCLES + 3 : RING_DELAY - 1);
        hold_decision();

        // plan the cycles: the access enters, the pin falls and rises, the next access follows at once
        ring_midcycle();
        while (ring_cycle + 1 - ring_last_sent < RING_SPACING + idle) ring_midcycle();
        base = ring_cycle;
        entry = offset >= 0 ? base + 1 : base + 1 - offset;
        fall = entry + offset;
        rise = fall + RING_RESET_CYCLES;
        check = ring_frame(OP_READ, write ? write_address : read_address, 32'(ring_pick(4096)), 4'd0, spare_bits());

        for (int unsigned cycle = base; cycle <= rise + RING_DELAY + 3; cycle++) begin
          if (cycle != base) ring_midcycle();
          if (ring_cycle != cycle) begin
            fail("ring reset sweep: the sweep lost count of the ring cycles");
            finish_bench();
          end
          if (cycle + 1 == entry) begin
            ring_queue(frame, 1);
            ring_queue(other, other_delay);
          end
          if (cycle == entry && ring_last_sent != entry)
            fail($sformatf("ring reset sweep: the %s did not enter in its planned cycle", sweep_op(write)));
          if (cycle == fall) ring_rst_n = 1'b0;
          if (cycle == fall + 3) begin
            dec_hold = 1'b0;
            dec_before = dec_seen;
          end

          // nothing leaves from the third edge after the fall until the next access comes back
          if (cycle >= fall + 3 && ring_out_valid !== 1'b0)
            fail($sformatf("ring reset sweep: ring_out_valid is %b %0d edges after the pin %s (%s, pin fell in cycle %0d of the access)",
                           ring_out_valid, cycle > rise ? cycle - rise : cycle - fall, cycle > rise ? "rose" : "fell",
                           sweep_op(write), offset));

          if (cycle == rise) ring_rst_n = 1'b1;
          if (cycle == rise + 3) ring_queue(check, 1);
          if (cycle == rise + 4) begin
            if (ring_last_sent != rise + 4)
              fail("ring reset sweep: the next access did not enter in the first cycle after the reset");
            if (dec_seen == dec_before)
              fail($sformatf("ring reset sweep: the core took no decision while the ring was in reset (%s, pin fell in cycle %0d of the access)",
                             sweep_op(write), offset));
            decisions += dec_seen - dec_before;
          end
        end
        resets++;

        // the access that met the reset: lost inside the node, else answered before the reset
        ring_collect(result);
        if (result.frame !== frame || result.lost != expect_lost) begin
          fail($sformatf("ring reset sweep: the %s with the pin falling in cycle %0d of it was %s, expected %s",
                         sweep_op(write), offset, result.lost ? "lost" : "returned", expect_lost ? "lost" : "returned"));
        end else if (result.lost) begin
          lost++;
        end else if (result.back !== performed(frame, ST_OK, read_value)) begin
          fail($sformatf("ring reset sweep: the %s answered before the reset came back as %h, expected status ok", sweep_op(write), result.back));
        end else begin
          answered++;
          if (write) old_value = new_value;
        end
        ring_collect(result);
        if (result.frame !== other || !result.lost && result.back !== forwarded(other))
          fail($sformatf("ring reset sweep: frame %h for another node came back as %h", other, result.back));

        // the first access after the reset is answered; busy only within the spacing of the swept one
        busy_allowed = rise + 4 - entry < RING_SPACING;
        outcome = "";
        ring_collect(result);
        if (result.frame !== check || result.lost) begin
          fail($sformatf("ring reset sweep: the access in the first cycle after the reset was lost (%s, pin fell in cycle %0d of the access)",
                         sweep_op(write), offset));
        end else if (frame_status(result.back) == ST_OK) begin
          first_ok++;
          first_value = frame_data(result.back);
          outcome = "ok";
        end else if (frame_status(result.back) == ST_BUSY && busy_allowed) begin
          first_busy++;
          outcome = "busy";
        end else begin
          fail($sformatf("ring reset sweep: the access in the first cycle after the reset returned status %0d (%s, pin fell in cycle %0d of the access)",
                         frame_status(result.back), sweep_op(write), offset));
        end

        // an access a full spacing later is never busy and reads what the first one read
        ring_access(check, back);
        if (frame_status(back) != ST_OK) begin
          fail($sformatf("ring reset sweep: an access %0d cycles after the first one returned status %0d (%s, pin fell in cycle %0d of the access)",
                         RING_SPACING, frame_status(back), sweep_op(write), offset));
          continue;
        end
        if (outcome == "ok" && frame_data(back) !== first_value)
          fail($sformatf("ring reset sweep: two reads after the reset returned %h and %h", first_value, frame_data(back)));
        first_value = frame_data(back);

        // the register keeps the old value or takes the new one
        if (!write) begin
          if (first_value !== read_value)
            fail($sformatf("ring reset sweep: lambda %h reads %h after a read met the reset, expected %h", read_address, first_value, read_value));
        end else if (first_value === new_value) begin
          if (expect_lost) writes_kept++;
          old_value = new_value;
        end else if (first_value === old_value) begin
          if (expect_lost) writes_dropped++;
          else fail($sformatf("ring reset sweep: the write answered ok before the reset left lambda at %h, expected %h", first_value, new_value));
        end else begin
          fail($sformatf("ring reset sweep: lambda %h holds %h after a write met the reset, neither %h nor %h", write_address, first_value,
                         old_value, new_value));
        end
        if (!expect_lost) fate = "answered";
        else if (!write) fate = "lost";
        else if (first_value === new_value) fate = "lost, write performed";
        else fate = "lost, write not performed";
        note($sformatf("ring reset sweep: %s, pin fell in cycle %0d of the access: %s, next access %s", sweep_op(write), offset, fate,
                       outcome));
      end
    end

    note($sformatf("ring reset sweep: %0d resets, %0d accesses lost and %0d answered before the reset; first access after it %0d ok, %0d busy; lost writes %0d performed, %0d not; %0d decisions taken during the resets",
                   resets, lost, answered, first_ok, first_busy, writes_kept, writes_dropped, decisions));
    if (lost == 0 || answered == 0) fail("ring reset sweep: the sweep never covered both a lost and an answered access");
    ring_hold = 1'b0;
    finish_segment();
  endtask

  // core reset started at each core cycle of a ring access
  task automatic sweep_crossing();
    logic [11:0] read_address = REG_LAMBDA + 12'd51;
    logic [11:0] write_address = REG_LAMBDA + 12'd50;
    logic [31:0] read_value = 32'h0000_0a5c;
    logic [31:0] old_value = 32'h0000_0123;
    logic [31:0] new_value;
    logic [63:0] frame;
    logic [63:0] back;
    ring_result_t result;
    int unsigned sent_before;
    int unsigned ok_seen = 0;
    int unsigned reset_seen = 0;

    reg_write(read_address, read_value, ST_OK);
    reg_write(write_address, old_value, ST_OK);
    for (int offset = -6; offset <= 70; offset++) begin
      bit write = offset % 2 != 0;
      new_value = 32'((offset + 7) * 37) & 32'hfff;
      frame = write ? ring_frame(OP_WRITE, write_address, new_value, 4'd0, spare_bits())
                    : ring_frame(OP_READ, read_address, 32'h0, 4'd0, spare_bits());
      while (ring_cycle - ring_last_sent < RING_SPACING) @(posedge ring_clk);
      if (offset < 0) begin
        core_reset_fall();
        repeat (-offset) @(posedge core_clk);
        ring_queue(frame, RING_SPACING);
        core_reset_rise(24 + offset);
      end else begin
        sent_before = ring_last_sent;
        ring_queue(frame, RING_SPACING);
        while (ring_last_sent == sent_before) @(posedge core_clk);
        @(posedge ring_clk);
        repeat (offset) @(posedge core_clk);
        core_midcycle();
        core_rst_n = 1'b0;
        forget_core_state();
        core_reset_rise(24);
      end
      ring_collect(result);
      if (result.lost) begin
        fail($sformatf("ring access %h was lost in a core reset", frame));
      end else if (frame_status(result.back) == ST_OK) begin
        ok_seen++;
        if (!write && frame_data(result.back) !== read_value)
          fail($sformatf("read with a core reset %0d core cycles after it entered returned %h, expected %h", offset,
                         frame_data(result.back), read_value));
        if (write) old_value = new_value;
      end else if (frame_status(result.back) == ST_CORE_RESET) begin
        reset_seen++;
      end else begin
        fail($sformatf("access %h with a core reset %0d core cycles after it entered returned status %0d", frame, offset,
                       frame_status(result.back)));
      end

      // the node must serve the next access once the core is up
      while (!(core_rst_n && core_up_ring_edges >= RING_SPACING)) @(posedge ring_clk);
      ring_access(ring_frame(OP_READ, write ? write_address : read_address, 32'h0, 4'd0, spare_bits()), back);
      if (frame_status(back) != ST_OK) begin
        fail($sformatf("the ring node did not recover from a core reset %0d core cycles into an access (status %0d)", offset,
                       frame_status(back)));
      end else if (write) begin
        if (frame_data(back) !== old_value && frame_data(back) !== new_value)
          fail($sformatf("lambda holds %h after a write that met a core reset, neither %h nor %h", frame_data(back),
                         old_value, new_value));
        old_value = frame_data(back);
      end else if (frame_data(back) !== read_value) begin
        fail($sformatf("lambda reads %h after a core reset, expected %h", frame_data(back), read_value));
      end
    end
    note($sformatf("crossing sweep: %0d accesses ok, %0d returned core reset", ok_seen, reset_seen));
    if (ok_seen == 0 || reset_seen == 0) fail("the sweep never covered both outcomes of a crossing");
  endtask

  task automatic run_resets();
    play_segment("basic/s0");
    sweep_crossing();
  endtask

  // lambda entries first, then each bank's tiles, frame size and threshold
  function automatic logic [11:0] table_address(int index);
    int entry;
    if (index < 52) return REG_LAMBDA + 12'(index);
    entry = (index - 52) % 50;
    return bank_base((index - 52) / 50) + (entry < 48 ? 12'(4 * (entry / 3) + entry % 3) : 12'(8'h40 + entry - 48));
  endfunction

  function automatic logic [31:0] table_pattern(logic [11:0] address, int pass);
    logic [31:0] pattern = xorshift(32'h6d2b_79f5 ^ {20'd0, address});
    return pass == 0 ? 32'hffff_ffff : pass == 1 ? pattern : ~pattern;
  endfunction

  task automatic run_ring();
    logic [31:0] values [0:11];
    logic [2:0]  status [0:11];
    ring_result_t result;
    logic [63:0] frame;
    logic [63:0] back;
    int unsigned last_ok;
    bit busy_left;

    // status after reset, write-only registers read zero
    reg_read(REG_STATUS, 32'h0);
    reg_read(REG_COMMIT, 32'h0);
    reg_read(REG_CLEAR, 32'h0);

    // write every register, in both orders, then read them all back, so that a write cannot reach a neighbour
    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 0; i < 152; i++) begin
        logic [11:0] address = table_address(pass == 1 ? 151 - i : i);
        reg_write(address, table_pattern(address, pass), ST_OK);
      end
      for (int i = 0; i < 152; i++)
        reg_read(table_address(i), table_pattern(table_address(i), pass) & register_mask(table_address(i)));
      note($sformatf("all table registers written and read back, pass %0d", pass));
    end

    // addresses with no register (0x003 holds the frame counts from release 1.1, checked by the counts run)
    begin
      logic [11:0] bad [0:10] = '{12'h004, 12'h03f, 12'h074, 12'h0ff, 12'h103, 12'h13f, 12'h142, 12'h1ff, 12'h243, 12'h300, 12'hfff};
      foreach (bad[i]) begin
        reg_access($sformatf("read of %h", bad[i]), OP_READ, bad[i], 32'hdead_beef, ST_BAD_ADDRESS, 32'h0);
        reg_access($sformatf("write to %h", bad[i]), OP_WRITE, bad[i], 32'hdead_beef, ST_BAD_ADDRESS, 32'h0);
      end
    end
    note("bad addresses checked");

    // frames for other nodes and frames with no operation pass unchanged
    reg_write(REG_LAMBDA + 12'd1, 32'h0000_0555, ST_OK);
    for (int hop = 1; hop < 16; hop += 7) begin
      frame = ring_frame(OP_WRITE, REG_LAMBDA + 12'd1, 32'h0000_0777, 4'(hop), spare_bits());
      ring_access(frame, back);
      if (back !== forwarded(frame)) fail($sformatf("frame %h for another node came back as %h", frame, back));
    end
    for (int op = 0; op < 4; op += 3) begin
      frame = ring_frame(2'(op), REG_LAMBDA + 12'd1, 32'h0000_0777, 4'd0, spare_bits());
      ring_access(frame, back);
      if (back !== forwarded(frame)) fail($sformatf("frame %h with no operation came back as %h", frame, back));
    end
    reg_read(REG_LAMBDA + 12'd1, 32'h0000_0555);

    // commits and refused writes
    reg_write(bank_base(0) + 12'd5, 32'h0000_0321, ST_OK);
    reg_write(REG_COMMIT, 32'h0, ST_OK);
    reg_read(REG_STATUS, 32'h0000_0002);
    reg_write(bank_base(0) + 12'd5, 32'h0000_0123, ST_REFUSED);
    reg_read(bank_base(0) + 12'd5, 32'h0000_0321);
    reg_write(bank_base(1) + 12'd5, 32'h0000_0456, ST_OK);
    reg_write(REG_COMMIT, 32'h1, ST_OK);
    reg_read(REG_STATUS, 32'h0000_0003);
    reg_write(bank_base(1) + 12'd5, 32'h0000_0789, ST_REFUSED);
    reg_read(bank_base(1) + 12'd5, 32'h0000_0456);
    reg_write(bank_base(0) + 12'd5, 32'h0000_0abc, ST_OK);
    reg_read(bank_base(0) + 12'd5, 32'h0000_0abc);
    note("commits and refusals checked");

    // back-to-back writes: busy while a crossing is under way
    for (int i = 0; i < 12; i++) begin
      values[i] = 32'(12'h100 + 12'h11 * i);
      reg_write(REG_LAMBDA + 12'(10 + i), 32'h0, ST_OK);
    end
    for (int i = 0; i < 12; i++) ring_queue(ring_frame(OP_WRITE, REG_LAMBDA + 12'(10 + i), values[i], 4'd0, spare_bits()), i == 0 ? RING_SPACING : 1);
    last_ok = 0;
    for (int i = 0; i < 12; i++) begin
      ring_collect(result);
      status[i] = frame_status(result.back);
      if (result.lost) fail($sformatf("burst frame %0d was lost", i));
      else if (result.back !== performed(result.frame, status[i], 32'h0) || (status[i] != ST_OK && status[i] != ST_BUSY))
        fail($sformatf("burst write %0d came back as %h", i, result.back));
      else if (i == 0 && status[i] != ST_OK) fail("the first write of a burst was not performed");
      else if (i != 0 && status[i] == ST_OK && result.sent - last_ok < 2)
        fail($sformatf("burst write %0d, one ring cycle after a performed one, was not busy", i));
      if (status[i] == ST_OK) last_ok = result.sent;
    end
    note($sformatf("burst statuses (1 ok, 2 busy): %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", status[0], status[1], status[2],
                   status[3], status[4], status[5], status[6], status[7], status[8], status[9], status[10], status[11]));
    busy_left = 1'b0;
    for (int i = 0; i < 12; i++) begin
      reg_read(REG_LAMBDA + 12'(10 + i), status[i] == ST_OK ? values[i] : 32'h0);
      if (status[i] == ST_BUSY) busy_left = 1'b1;
    end
    if (!busy_left) fail("no write of the burst was busy");
    for (int i = 0; i < 12; i++) if (status[i] == ST_BUSY) reg_write(REG_LAMBDA + 12'(10 + i), values[i], ST_OK);
    for (int i = 0; i < 12; i++) reg_read(REG_LAMBDA + 12'(10 + i), values[i]);

    // back-to-back reads keep the host's data when busy
    for (int i = 0; i < 6; i++) ring_queue(ring_frame(OP_READ, REG_LAMBDA + 12'(10 + i), 32'hface_0000 + i, 4'd0, spare_bits()), i == 0 ? RING_SPACING : 1);
    for (int i = 0; i < 6; i++) begin
      ring_collect(result);
      status[i] = frame_status(result.back);
      if (result.lost || !(status[i] == ST_OK && result.back === performed(result.frame, ST_OK, values[i])
                           || status[i] == ST_BUSY && i != 0 && result.back === performed(result.frame, ST_BUSY, result.frame[31:0])))
        fail($sformatf("burst read %0d came back as %h", i, result.back));
    end
    note("busy and retries checked");

    // accesses while the core is in reset are not performed
    core_reset_fall();
    repeat (40) @(posedge core_clk);
    reg_access("read in core reset", OP_READ, REG_LAMBDA + 12'd10, 32'h1111_2222, ST_CORE_RESET, 32'h0);
    reg_access("write in core reset", OP_WRITE, REG_LAMBDA + 12'd10, 32'h0000_0999, ST_CORE_RESET, 32'h0);
    core_reset_rise(1);
    while (core_up_ring_edges < RING_SPACING) @(posedge ring_clk);
    reg_read(REG_LAMBDA + 12'd10, values[0]);
    reg_read(REG_STATUS, 32'h0);
    reg_read(bank_base(1) + 12'd5, 32'h0000_0456);
    reg_write(bank_base(1) + 12'd5, 32'h0000_0321, ST_OK);
    reg_read(bank_base(1) + 12'd5, 32'h0000_0321);
    note("core reset seen from the ring");
  endtask

  function automatic bit refined_ahead(int unsigned from);
    for (int unsigned i = from; i < n_dec; i++) if (dec_mem[i][44]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_errors();
    logic [63:0] back;
    logic [31:0] expected;
    load_segment("basic/s0");
    ref_bad_answer = n_win / 32 - 1;

    // status in mid-frame, with a refined decision still ahead: bank and context in use
    while (!(dec_seen != 0 && refined_ahead(dec_seen + 1))) begin
      @(posedge core_clk);
      if (dec_seen == n_dec) begin
        fail("basic/s0 has no refined decision after its first");
        break;
      end
    end
    ring_access(ring_frame(OP_READ, REG_STATUS, 32'h0, 4'd0, spare_bits()), back);
    expected = 32'h0000_0002 | (dec_mem[0][50] ? 32'h40 : 32'h20) | (committed_bank == 1 ? 32'h9 : 32'h4);
    if (frame_status(back) != ST_OK || frame_data(back) !== expected)
      fail($sformatf("status in mid-frame reads %h (status %0d), expected %h", frame_data(back), frame_status(back), expected));
    finish_segment();

    expected = 32'h0000_0012 | (committed_bank == 1 ? 32'h1 : 32'h0);
    reg_read(REG_STATUS, expected);
    reg_write(REG_CLEAR, 32'h1, ST_OK);
    reg_read(REG_STATUS, expected & ~32'h10);
    note("window tuser error seen and cleared");

    // a pixel beat with tlast in mid-answer
    core_reset_fall();
    core_reset_rise(30);
    ref_bad_answer = -1;
    load_segment("basic/s0");
    pix_bad_answer = 0;
    finish_segment();
    reg_read(REG_STATUS, 32'h0000_0012 | (committed_bank == 1 ? 32'h1 : 32'h0));
    core_reset_fall();
    core_reset_rise(30);
    while (core_up_ring_edges < RING_SPACING) @(posedge ring_clk);
    reg_read(REG_STATUS, 32'h0);
    note("pixel tlast error seen and cleared by the core reset");
  endtask

  // frame counts (register 0x003, release 1.1)

  // The capture sweep lets the held frame_end record go on the edge after the (FIRST + k)-th core edge
  // after the ring edge where the k-th swept read enters the node. The read enters 0.12 to 0.34 ns
  // after a core edge: in that window the number of core edges between it and each of the next eight
  // ring edges does not change, so the crossing takes the same number of core cycles every time.
  localparam int  COUNTS_SWEEP_FIRST   = 1;
  localparam real COUNTS_PHASE_LOW_NS  = 0.12;
  localparam real COUNTS_PHASE_HIGH_NS = 0.34;

  real last_core_edge_ns = 0.0;
  always @(posedge core_clk) last_core_edge_ns = $realtime;

  // segment ring accesses to 0x003, in order
  task automatic count_accesses(output int found [$]);
    found.delete();
    for (int i = 0; i < n_ring; i++)
      if (ring_mem[i][43:32] == REG_COUNTS && ring_mem[i][47:44] == 4'd0) found.push_back(i);
  endtask

  function automatic bit count_read(int index);
    return ring_mem[index][49:48] == OP_READ;
  endfunction

  // refined decisions of the current frame that have been transferred
  function automatic int unsigned refined_in_frame();
    int unsigned refined = 0;
    for (int i = int'(dec_seen) - 1; i >= 0 && !dec_mem[i][49]; i--) if (dec_mem[i][44]) refined++;
    return refined;
  endfunction

  task automatic wait_ring_returned(input int unsigned count, input string what);
    int unsigned start = core_cycle;
    while (ring_returned_seg < count) begin
      @(posedge core_clk);
      if (core_cycle - start > 30000) begin
        fail($sformatf("%s: ring access %0d of %s never came back", what, count - 1, seg_name));
        finish_bench();
      end
    end
  endtask

  // hold the frame_end decision number 'index' back until it is offered
  task automatic hold_frame_end(input int index, input string what);
    int unsigned start = core_cycle;
    if (index < 0 || !dec_mem[index][49]) begin
      fail($sformatf("%s: %s has no frame end to hold", what, seg_name));
      finish_bench();
    end
    dec_stop = index;
    // dec_waiting: offered and not taken at the last edge
    while (!(dec_seen == index && dec_waiting && dec_held[49])) begin
      @(posedge core_clk);
      if (core_cycle - start > 30000) begin
        fail($sformatf("%s: decision %0d of %s was never offered", what, index, seg_name));
        finish_bench();
      end
    end
  endtask

  // frames of both contexts, a ring reset between two reads in mid-frame, writes in mid-frame
  task automatic counts_frames();
    int reads [$];
    int pair = -1;
    int unsigned start;
    load_segment("counts/s0");
    count_accesses(reads);
    for (int i = 0; i + 1 < reads.size(); i++)
      if (count_read(reads[i]) && count_read(reads[i + 1]) && reads[i + 1] == reads[i] + 1
          && ring_mem[reads[i]][95:64] == ring_mem[reads[i + 1]][95:64]) begin
        pair = reads[i];
        break;
      end
    if (pair < 0 || ring_mem[pair][95:64] == 0) begin
      fail("counts/s0 has no two reads of 0x003 after a frame for the ring reset");
      finish_bench();
    end

    // the first read of the pair goes, the second waits; the frame after them runs up to its held row
    while (ring_sent_seg <= pair) @(posedge ring_clk);
    ring_hold = 1'b1;
    wait_ring_returned(pair + 1, "ring reset");
    start = core_cycle;
    while (!(dec_seen > ring_mem[pair][95:64] && refined_in_frame() != 0)) begin
      @(posedge core_clk);
      if (core_cycle - start > 20000) begin
        fail("counts/s0: no refined decision of the frame after the pair of reads before the ring reset");
        break;
      end
    end
    note($sformatf("ring reset after %0d refined decisions of the running frame; counts must survive it", refined_in_frame()));
    ring_reset_pulse(10);
    if (dec_seen == ring_mem[pair][95:64] || dec_mem[dec_seen - 1][49])
      fail("counts/s0: the ring reset did not come in mid-frame");
    ring_hold = 1'b0;
    finish_segment();
  endtask

  // a core reset in mid-frame, after the frame before it was counted; accesses during the reset
  task automatic counts_cut();
    int reads [$];
    int unsigned refined;
    core_reset_fall();
    repeat (40) @(posedge core_clk);
    reg_access("read of 0x003 in core reset", OP_READ, REG_COUNTS, 32'h1357_9bdf, ST_CORE_RESET, 32'h0);
    reg_access("write to 0x003 in core reset", OP_WRITE, REG_COUNTS, 32'h0000_0000, ST_CORE_RESET, 32'h0);
    core_reset_rise(1);

    load_segment("counts/cut");
    count_accesses(reads);
    if (reads.size() == 0) begin
      fail("counts/cut has no read of 0x003");
      finish_bench();
    end
    wait_ring_returned(reads[reads.size() - 1] + 1, "core reset in mid-frame");
    if (ring_returned_seg != n_ring) fail("counts/cut has ring accesses after its last read of 0x003");
    // the last frame stops at its frame_end record, which the reset then drops
    hold_frame_end(n_dec - 1, "core reset in mid-frame");
    refined = refined_in_frame();
    if (refined == 0) fail("counts/cut: no refined decision before the core reset in mid-frame");
    note($sformatf("core reset in mid-frame after %0d refined decisions of it", refined));
    ring_hold = 1'b1;
    core_reset_fall();
    repeat (4) @(posedge core_clk);
    dec_stop = -1;
  endtask

  // after the core reset: cleared counts, then the read swept against the end of each small frame
  //
  // Each read of the segment ends one small frame, and the next frame starts only after it. While the
  // frame_end record of a frame is held back, the bench sends a read of 0x003 of its own, at one phase
  // of the ring clock against the core clock, so that the core domain takes it the same number of core
  // cycles after it enters the node each time. The frame_end record then goes one core cycle later at
  // each frame. The check: each swept read returns, with status ok, either the value of the segment's
  // read before the frame (the count before the frame end) or that of the read after it, never another
  // value; the answers switch once, from after to before, as the frame end moves later; and both are
  // seen. Where they switch, the read is taken on the edge that changes the register or next to it.
  task automatic counts_post();
    int reads [$];
    int ends [$];
    int first_before = -1;
    int last_after = -1;
    string pattern = "";
    logic [63:0] frame;
    logic [31:0] before_end;
    logic [31:0] after_end;
    ring_result_t result;
    real phase_ns;
    int unsigned tries;

    load_segment("counts/post");
    core_reset_rise(26);
    ring_hold = 1'b0;
    count_accesses(reads);
    for (int i = 0; i < n_dec; i++) if (dec_mem[i][49]) ends.push_back(i);
    if (ends.size() < 8 || reads.size() != ends.size() + 1) begin
      fail("counts/post does not hold one read of 0x003 before its frames and one after each");
      finish_bench();
    end

    foreach (ends[k]) begin
      before_end = ring_exp_mem[reads[k]][31:0];
      after_end = ring_exp_mem[reads[k + 1]][31:0];
      if (before_end == after_end) fail($sformatf("counts/post: frame %0d does not change the frame counts", k));
      wait_ring_returned(reads[k] + 1, "capture sweep");
      hold_frame_end(ends[k], "capture sweep");

      // send at a ring edge whose next edge, where the node takes the frame, has the set phase
      tries = 0;
      while (1) begin
        @(posedge ring_clk);
        phase_ns = $realtime + ring_period_ns - last_core_edge_ns;
        while (phase_ns >= core_period_ns) phase_ns -= core_period_ns;
        if (!ring_seg_busy && ring_cycle - ring_last_sent >= RING_SPACING
            && phase_ns >= COUNTS_PHASE_LOW_NS && phase_ns <= COUNTS_PHASE_HIGH_NS) break;
        if (++tries > 200) begin
          fail("capture sweep: no ring edge at the set phase");
          finish_bench();
        end

        // Stretch the coming low phase so that the edge after next falls mid-window. The phase
        // drifts too slowly near a whole ratio of the clocks and never at an exact one.
        if (phase_ns < COUNTS_PHASE_LOW_NS || phase_ns > COUNTS_PHASE_HIGH_NS) begin
          phase_ns += ring_period_ns;
          while (phase_ns >= core_period_ns) phase_ns -= core_period_ns;
          ring_stretch_ns = (COUNTS_PHASE_LOW_NS + COUNTS_PHASE_HIGH_NS) / 2.0 - phase_ns;
          if (ring_stretch_ns < 0.0) ring_stretch_ns += core_period_ns;
        end
      end
      frame = ring_frame(OP_READ, REG_COUNTS, 32'h0, 4'd0, spare_bits());
      ring_queue(frame, 1);
      #(RING_SKEW_NS + 0.05);
      if (ring_tx.size() != 0 || ring_in_valid !== 1'b1 || ring_in_data !== frame)
        fail("capture sweep: the read did not go at the chosen edge");

      // let the frame_end record go on the edge after the (first + k)-th core edge after the read entered
      @(posedge ring_clk);
      repeat (COUNTS_SWEEP_FIRST + k) @(posedge core_clk);
      dec_stop = -1;
      ring_collect(result);
      if (result.lost) begin
        fail("capture sweep: a read was lost");
      end else if (result.back === performed(frame, ST_OK, after_end)) begin
        pattern = {pattern, "a"};
        last_after = k;
      end else if (result.back === performed(frame, ST_OK, before_end)) begin
        pattern = {pattern, "b"};
        if (first_before < 0) first_before = k;
      end else begin
        pattern = {pattern, "x"};
        fail($sformatf("capture sweep %0d: read of 0x003 came back as %h, expected the counts %h before or %h after the frame end",
                       k, result.back, before_end, after_end));
      end
    end
    note($sformatf("capture sweep (a: value after the frame end, b: before): %s", pattern));
    if (last_after < 0 || first_before < 0)
      fail("capture sweep: the reads did not see both the value before and after a frame end");
    else if (last_after > first_before)
      fail($sformatf("capture sweep: the answers do not switch once from after to before as the frame end moves later (%s)", pattern));
    finish_segment();
  endtask

  task automatic run_counts();
    counts_frames();
    counts_cut();
    counts_post();
  endtask

  // sequence

  task automatic finish_bench();
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first error: %s", first_error);
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // stop at the error limit
  always @(posedge core_clk) if (errors >= MOST_ERRORS && !finished) finish_bench();

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: the run is still going after %0.0f ns", RUN_LIMIT_NS));
    finish_bench();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("seed=%d", seed));
    core_rng = xorshift(core_rng ^ (seed * 32'h0101_0101));
    ring_rng = xorshift(ring_rng ^ (seed * 32'h1001_0001));
    #(0.2);
    note($sformatf("test %s, seed %0d, core clock %0.3f ns, ring clock %0.3f ns", test_name, seed, core_period_ns, ring_period_ns));

    if (test_name == "resets") power_up(24, 8, 1'b1);
    else power_up(32, 10, 1'b0);

    case (test_name)
      "workload":   run_workload();
      "stalls":     run_stalls();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "resets":     run_resets();
      "frames":     play_segment("frames/s0");
      "ring":       run_ring();
      "ties":       run_ties();
      "layouts":    run_layouts();
      "errors":     run_errors();
      "counts":     run_counts();
      default:      fail($sformatf("no test named %s", test_name));
    endcase
    finish_bench();
  end

endmodule
