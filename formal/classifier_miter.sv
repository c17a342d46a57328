// Classifier mutant miter

module classifier_miter
  import rru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  bank_t                 bank0,
  input  bank_t                 bank1,
  input  context_t              ctx0,
  input  context_t              ctx1,
  input  logic                  bind_valid,
  input  logic                  bind_context,
  input  logic [1:0][15:0][1:0] ring_offset,
  input  logic [1:0][15:0][8:0] rows_received,
  input  logic                  vec_rd_grant,
  input  logic [127:0]          vec_rd_data,
  input  logic                  mode_rd_grant,
  input  logic [31:0]           mode_rd_data,
  input  logic                  queue_almost_full
);

  // gather the outputs of one copy
  typedef struct packed {
    logic       release_valid;
    logic       release_context;
    logic [3:0] release_tile;
    logic [8:0] release_rows;
    logic       release_all;
    logic       vec_rd_en;
    logic [7:0] vec_rd_addr;
    logic       mode_rd_en;
    logic       mode_rd_sel;
    logic [7:0] mode_rd_addr;
    logic       out_valid;
  } controls_t;

  typedef struct packed {
    mb_entry_t   entry;
    logic [11:0] scale;
  } result_t;

  controls_t original_controls;
  controls_t mutant_controls;
  result_t   original_result;
  result_t   mutant_result;

  // count the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The searches look for one difference, so they bind one frame in cycle 1 and read tile 0 of
  // bank 0 alone, which covers the frame and its source from ring word 0 with an inverse of 1.5
  // (1536). Every row is received and every read granted at once, and reset comes in cycle 0
  // only. Any trace found under these limits is a trace of the design.
  logic                  bound = 1'b0;
  logic                  bind_valid_in;
  logic                  rst_n_in;
  bank_t                 bank0_in;
  bank_t                 bank1_in;
  logic [1:0][15:0][1:0] ring_offset_in;
  logic [1:0][15:0][8:0] rows_received_in;
  logic                  vec_rd_grant_in;
  logic                  mode_rd_grant_in;
  logic                  queue_almost_full_in;

`ifdef SEARCH
  always_comb begin
    bank0_in = bank0;
    for (int t = 1; t < 16; t++) begin
      bank0_in.tiles[t].enable = 1'b0;
    end
    bank0_in.frame_w_m1              = 8'd255;
    bank0_in.frame_h_m1              = 8'd255;
    bank0_in.tiles[0].enable         = 1'b1;
    bank0_in.tiles[0].x0             = 8'd0;
    bank0_in.tiles[0].y0             = 8'd0;
    bank0_in.tiles[0].x1             = 8'd255;
    bank0_in.tiles[0].y1             = 8'd255;
    bank0_in.tiles[0].ring_word_base = 6'd0;
    bank0_in.tiles[0].src_w_m1       = 8'd255;
    bank0_in.tiles[0].src_h_m1       = 8'd255;
    bank0_in.tiles[0].scale          = 12'd683;
    bank0_in.tiles[0].inverse        = 12'd1536;
  end

  always_ff @(posedge clk) begin
    bound <= started;
  end

  assign bind_valid_in        = started && !bound;

  assign bank1_in             = bank0_in;
  assign rst_n_in             = started;
  assign ring_offset_in       = '0;
  assign rows_received_in     = '1;
  assign vec_rd_grant_in      = 1'b1;
  assign mode_rd_grant_in     = 1'b1;
  assign queue_almost_full_in = 1'b0;
`else
  assign bank0_in             = bank0;
  assign bank1_in             = bank1;
  assign bind_valid_in        = bind_valid;
  assign rst_n_in             = rst_n;
  assign ring_offset_in       = ring_offset;
  assign rows_received_in     = rows_received;
  assign vec_rd_grant_in      = vec_rd_grant;
  assign mode_rd_grant_in     = mode_rd_grant;
  assign queue_almost_full_in = queue_almost_full;
`endif

  rru_classifier original (
    .clk               (clk),
    .rst_n             (rst_n_in),
    .scan_en           (scan_en),
    .bank0             (bank0_in),
    .bank1             (bank1_in),
    .ctx0              (ctx0),
    .ctx1              (ctx1),
    .bind_valid        (bind_valid_in),
    .bind_context      (bind_context),
    .ring_offset       (ring_offset_in),
    .rows_received     (rows_received_in),
    .release_valid     (original_controls.release_valid),
    .release_context   (original_controls.release_context),
    .release_tile      (original_controls.release_tile),
    .release_rows      (original_controls.release_rows),
    .release_all       (original_controls.release_all),
    .vec_rd_en         (original_controls.vec_rd_en),
    .vec_rd_addr       (original_controls.vec_rd_addr),
    .vec_rd_grant      (vec_rd_grant_in),
    .vec_rd_data       (vec_rd_data),
    .mode_rd_en        (original_controls.mode_rd_en),
    .mode_rd_sel       (original_controls.mode_rd_sel),
    .mode_rd_addr      (original_controls.mode_rd_addr),
    .mode_rd_grant     (mode_rd_grant_in),
    .mode_rd_data      (mode_rd_data),
    .out_valid         (original_controls.out_valid),
    .out_entry         (original_result.entry),
    .out_scale         (original_result.scale),
    .queue_almost_full (queue_almost_full_in)
  );

  rru_classifier_mutant mutant (
    .clk               (clk),
    .rst_n             (rst_n_in),
    .scan_en           (scan_en),
    .bank0             (bank0_in),
    .bank1             (bank1_in),
    .ctx0              (ctx0),
    .ctx1              (ctx1),
    .bind_valid        (bind_valid_in),
    .bind_context      (bind_context),
    .ring_offset       (ring_offset_in),
    .rows_received     (rows_received_in),
    .release_valid     (mutant_controls.release_valid),
    .release_context   (mutant_controls.release_context),
    .release_tile      (mutant_controls.release_tile),
    .release_rows      (mutant_controls.release_rows),
    .release_all       (mutant_controls.release_all),
    .vec_rd_en         (mutant_controls.vec_rd_en),
    .vec_rd_addr       (mutant_controls.vec_rd_addr),
    .vec_rd_grant      (vec_rd_grant_in),
    .vec_rd_data       (vec_rd_data),
    .mode_rd_en        (mutant_controls.mode_rd_en),
    .mode_rd_sel       (mutant_controls.mode_rd_sel),
    .mode_rd_addr      (mutant_controls.mode_rd_addr),
    .mode_rd_grant     (mode_rd_grant_in),
    .mode_rd_data      (mode_rd_data),
    .out_valid         (mutant_controls.out_valid),
    .out_entry         (mutant_result.entry),
    .out_scale         (mutant_result.scale),
    .queue_almost_full (queue_almost_full_in)
  );

  // Both copies power up in the same arbitrary state and reset in cycle 0.
`define CLASSIFIER_PAIR(name) assume (original.name == mutant.name);
  always_comb begin
    if (!started) begin
      assume (!rst_n_in);
`include "start_pairs.svh"
    end
    assume (!scan_en);
  end
`undef CLASSIFIER_PAIR

  // Compare every control output in every cycle. The queue takes the entry and scale only
  // with out_valid, so they are compared then. The strict run compares them always.
  always_comb begin
    assert (original_controls == mutant_controls);
`ifdef STRICT
    assert (original_result == mutant_result);
`else
    if (original_controls.out_valid) begin
      assert (original_result == mutant_result);
    end
`endif
  end

`ifdef PROOF
  // hold every other register equal
`define CLASSIFIER_PAIR(name) assert (original.name == mutant.name);
  always_comb begin
`include "held_pairs.svh"
  end
`undef CLASSIFIER_PAIR

  classifier_relations u_relations (
    .enable            (started),
    .r_valid           (original.r_valid),
    .r_owned           (original.r_owned),
    .r_scaled          (original.r_scaled),
    .r_has_right       (original.r_has_right),
    .r_has_below       (original.r_has_below),
    .r_column          (original.r_column),
    .r_words           (original.r_words),
    .r_words_done      (original.r_words_done),
    .delivery_valid    (original.delivery_valid),
    .delivery_word     (original.delivery_word),
    .delivery_lane     (original.delivery_lane),
    .d_valid           (original.d_valid),
    .d_owned           (original.d_owned),
    .d_scaled          (original.d_scaled),
    .d_has_right       (original.d_has_right),
    .d_has_below       (original.d_has_below),
    .g_valid           (original.g_valid),
    .g_owned           (original.g_owned),
    .g_scaled          (original.g_scaled),
    .g_has_right       (original.g_has_right),
    .g_has_below       (original.g_has_below),
    .c_valid           (original.c_valid),
    .c_owned           (original.c_owned),
    .c_scaled          (original.c_scaled),
    .out_valid         (original.out_valid),
    .original_group    (original.group),
    .mutant_group      (mutant.group),
    .original_range    ({original.c_max_x, original.c_min_x, original.c_max_y, original.c_min_y}),
    .mutant_range      ({mutant.c_max_x, mutant.c_min_x, mutant.c_max_y, mutant.c_min_y}),
    .original_entry    (original.out_entry),
    .mutant_entry      (mutant.out_entry)
  );
`endif

`ifdef COVER
  // show that the proof's cases are reached
  logic       mutant_only_load;
  logic       member3_counts;
  logic       group3_apart;
  logic       group3_was_apart = 1'b0;
  logic [1:2] mutant_loaded = '0;

  assign mutant_only_load = original.delivery_valid && original.delivery_word == 2'd2
                            && original.delivery_lane == 2'd3;
  assign member3_counts   = original.g_valid && original.g_owned && original.member[3];
  assign group3_apart     = original.group[3] != mutant.group[3];

  always_ff @(posedge clk) begin
    group3_was_apart <= started && group3_apart;
    mutant_loaded    <= {started && mutant_only_load, mutant_loaded[1]};
  end

  // The last cover is a macroblock whose word 2 loaded member 3 in the mutant alone, two cycles
  // before it counts member 3 with both copies equal again.
  always_comb begin
    if (started) begin
      cover (mutant_only_load);
      cover (member3_counts && original.group[3] != original.group[2]);
      cover (original.out_valid && original.out_entry.disagree);
      cover (group3_apart && original.r_valid);
      cover (member3_counts && mutant_loaded[2] && group3_was_apart && !group3_apart);
    end
  end
`endif

endmodule
