// Cornwallite-RRU top

module rru
  import rru_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         si_valid,
  output logic         si_ready,
  input  logic [127:0] si_data,

  input  logic         pix_tvalid,
  output logic         pix_tready,
  input  logic [127:0] pix_tdata,
  input  logic         pix_tlast,
  input  logic [15:0]  pix_tuser,

  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [255:0] ref_tdata,
  input  logic         ref_tlast,
  input  logic [15:0]  ref_tuser,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [63:0]  req_data,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [127:0] dec_data,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // domain resets
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  rru_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  rru_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_sync_n)
  );

  // table access from the ring
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [2:0]  acc_status;
  logic [31:0] acc_rdata;
  logic [31:0] frame_count_word;

  rru_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_done        (acc_done),
    .acc_status      (acc_status),
    .acc_rdata       (acc_rdata),
    .count_word      (frame_count_word)
  );

  // tables and frame contexts
  bank_t       bank0;
  bank_t       bank1;
  context_t    ctx0;
  context_t    ctx1;
  logic        committed_valid;
  logic        bind_valid;
  logic        bind_context;
  logic [5:0]  bind_qp;
  logic        frame_done_valid;
  logic        frame_done_context;
  logic        refined_done_valid;
  logic        win_stream_error;
  logic        pix_stream_error;

  rru_tables u_tables (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .acc_valid          (acc_valid),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_done           (acc_done),
    .acc_status         (acc_status),
    .acc_rdata          (acc_rdata),
    .bank0              (bank0),
    .bank1              (bank1),
    .ctx0               (ctx0),
    .ctx1               (ctx1),
    .committed_valid    (committed_valid),
    .bind_valid         (bind_valid),
    .bind_context       (bind_context),
    .bind_qp            (bind_qp),
    .frame_done_valid   (frame_done_valid),
    .frame_done_context (frame_done_context),
    .stream_error_set   (win_stream_error | pix_stream_error)
  );

  // intake and source rings
  logic [1:0][15:0][1:0] ring_offset;
  logic [1:0][15:0][8:0] rows_received;
  logic                  release_valid;
  logic                  release_context;
  logic [3:0]            release_tile;
  logic [8:0]            release_rows;
  logic                  release_all;
  logic                  vec_rd_en;
  logic [7:0]            vec_rd_addr;
  logic                  vec_rd_grant;
  logic [127:0]          vec_rd_data;
  logic                  mode_rd_en;
  logic                  mode_rd_sel;
  logic [7:0]            mode_rd_addr;
  logic                  mode_rd_grant;
  logic [31:0]           mode_rd_data;

  rru_intake u_intake (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .si_valid        (si_valid),
    .si_ready        (si_ready),
    .si_data         (si_data),
    .bank0           (bank0),
    .bank1           (bank1),
    .ctx0            (ctx0),
    .ctx1            (ctx1),
    .committed_valid (committed_valid),
    .bind_valid      (bind_valid),
    .bind_context    (bind_context),
    .bind_qp         (bind_qp),
    .ring_offset     (ring_offset),
    .rows_received   (rows_received),
    .release_valid   (release_valid),
    .release_context (release_context),
    .release_tile    (release_tile),
    .release_rows    (release_rows),
    .release_all     (release_all),
    .vec_rd_en       (vec_rd_en),
    .vec_rd_addr     (vec_rd_addr),
    .vec_rd_grant    (vec_rd_grant),
    .vec_rd_data     (vec_rd_data),
    .mode_rd_en      (mode_rd_en),
    .mode_rd_sel     (mode_rd_sel),
    .mode_rd_addr    (mode_rd_addr),
    .mode_rd_grant   (mode_rd_grant),
    .mode_rd_data    (mode_rd_data)
  );

  // classifier and scaler
  logic      cls_valid;
  mb_entry_t cls_entry;
  logic [11:0] cls_scale;
  logic      scaled_valid;
  mb_entry_t scaled_entry;
  logic      queue_almost_full;

  rru_classifier u_classifier (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .bank0             (bank0),
    .bank1             (bank1),
    .ctx0              (ctx0),
    .ctx1              (ctx1),
    .bind_valid        (bind_valid),
    .bind_context      (bind_context),
    .ring_offset       (ring_offset),
    .rows_received     (rows_received),
    .release_valid     (release_valid),
    .release_context   (release_context),
    .release_tile      (release_tile),
    .release_rows      (release_rows),
    .release_all       (release_all),
    .vec_rd_en         (vec_rd_en),
    .vec_rd_addr       (vec_rd_addr),
    .vec_rd_grant      (vec_rd_grant),
    .vec_rd_data       (vec_rd_data),
    .mode_rd_en        (mode_rd_en),
    .mode_rd_sel       (mode_rd_sel),
    .mode_rd_addr      (mode_rd_addr),
    .mode_rd_grant     (mode_rd_grant),
    .mode_rd_data      (mode_rd_data),
    .out_valid         (cls_valid),
    .out_entry         (cls_entry),
    .out_scale         (cls_scale),
    .queue_almost_full (queue_almost_full)
  );

  rru_scaler u_scaler (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (cls_valid),
    .in_entry  (cls_entry),
    .in_scale  (cls_scale),
    .out_valid (scaled_valid),
    .out_entry (scaled_entry)
  );

  // macroblock queue
  logic      fetch_valid;
  mb_entry_t fetch_entry;
  logic      fetch_advance;
  logic      head_valid;
  mb_entry_t head_entry;
  logic      head_pop;

  rru_mb_queue u_mb_queue (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .push_valid    (scaled_valid),
    .push_entry    (scaled_entry),
    .almost_full   (queue_almost_full),
    .fetch_valid   (fetch_valid),
    .fetch_entry   (fetch_entry),
    .fetch_advance (fetch_advance),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .head_pop      (head_pop)
  );

  // fetch requests
  logic        win_release;
  logic        cur_release;
  logic        win_flush_done;
  logic        pix_flush_done;
  logic        win_req_valid;
  logic        pix_req_valid;
  logic [15:0] req_mb_addr;

  rru_fetch u_fetch (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .fetch_valid    (fetch_valid),
    .fetch_entry    (fetch_entry),
    .fetch_advance  (fetch_advance),
    .win_release    (win_release),
    .cur_release    (cur_release),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .win_flush_done (win_flush_done),
    .pix_flush_done (pix_flush_done),
    .win_req_valid  (win_req_valid),
    .pix_req_valid  (pix_req_valid),
    .req_mb_addr    (req_mb_addr)
  );

  // reference and pixel streams
  logic         win_rd_en;
  logic [5:0]   win_rd_addr;
  logic [255:0] win_rd_data;
  logic [1:0]   win_full;
  logic         cur_rd_en;
  logic [5:0]   cur_rd_addr;
  logic [255:0] cur_rd_data;
  logic [7:0]   cur_full;

  rru_win_in u_win_in (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .ref_tvalid   (ref_tvalid),
    .ref_tready   (ref_tready),
    .ref_tdata    (ref_tdata),
    .ref_tlast    (ref_tlast),
    .ref_tuser    (ref_tuser),
    .flush_done   (win_flush_done),
    .req_valid    (win_req_valid),
    .req_mb_addr  (req_mb_addr),
    .rd_en        (win_rd_en),
    .rd_addr      (win_rd_addr),
    .rd_data      (win_rd_data),
    .slot_full    (win_full),
    .slot_release (win_release),
    .stream_error (win_stream_error)
  );

  rru_pix_in u_pix_in (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .pix_tvalid   (pix_tvalid),
    .pix_tready   (pix_tready),
    .pix_tdata    (pix_tdata),
    .pix_tlast    (pix_tlast),
    .pix_tuser    (pix_tuser),
    .flush_done   (pix_flush_done),
    .req_valid    (pix_req_valid),
    .req_mb_addr  (req_mb_addr),
    .rd_en        (cur_rd_en),
    .rd_addr      (cur_rd_addr),
    .rd_data      (cur_rd_data),
    .slot_full    (cur_full),
    .slot_release (cur_release),
    .stream_error (pix_stream_error)
  );

  // refinement search
  logic               srch_start;
  logic               srch_idle;
  logic signed [11:0] srch_centre_x;
  logic signed [9:0]  srch_centre_y;
  logic signed [13:0] srch_mvp_x;
  logic signed [11:0] srch_mvp_y;
  logic [11:0]        srch_lambda;
  logic               srch_win_slot;
  logic [2:0]         srch_cur_slot;
  logic               srch_done;
  logic signed [13:0] srch_best_mv_x;
  logic signed [11:0] srch_best_mv_y;
  logic [17:0]        srch_best_cost;
  logic [5:0]         srch_best_num;

  rru_refine_seq #(
    .LANES (LANES)
  ) u_search (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .start        (srch_start),
    .idle         (srch_idle),
    .centre_x     (srch_centre_x),
    .centre_y     (srch_centre_y),
    .mvp_x        (srch_mvp_x),
    .mvp_y        (srch_mvp_y),
    .lambda       (srch_lambda),
    .win_slot     (srch_win_slot),
    .cur_slot     (srch_cur_slot),
    .done         (srch_done),
    .best_mv_x    (srch_best_mv_x),
    .best_mv_y    (srch_best_mv_y),
    .best_cost    (srch_best_cost),
    .best_num     (srch_best_num),
    .win_rd_en    (win_rd_en),
    .win_rd_addr  (win_rd_addr),
    .win_rd_data  (win_rd_data),
    .cur_rd_en    (cur_rd_en),
    .cur_rd_addr  (cur_rd_addr),
    .cur_rd_data  (cur_rd_data),
    .win_release  (win_release),
    .cur_release  (cur_release)
  );

  // decisions and output rows
  rru_decision u_decision (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .bank0              (bank0),
    .bank1              (bank1),
    .ctx0               (ctx0),
    .ctx1               (ctx1),
    .head_valid         (head_valid),
    .head_entry         (head_entry),
    .head_pop           (head_pop),
    .win_full           (win_full),
    .cur_full           (cur_full),
    .srch_start         (srch_start),
    .srch_idle          (srch_idle),
    .srch_centre_x      (srch_centre_x),
    .srch_centre_y      (srch_centre_y),
    .srch_mvp_x         (srch_mvp_x),
    .srch_mvp_y         (srch_mvp_y),
    .srch_lambda        (srch_lambda),
    .srch_win_slot      (srch_win_slot),
    .srch_cur_slot      (srch_cur_slot),
    .srch_done          (srch_done),
    .srch_best_mv_x     (srch_best_mv_x),
    .srch_best_mv_y     (srch_best_mv_y),
    .srch_best_cost     (srch_best_cost),
    .srch_best_num      (srch_best_num),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_data           (dec_data),
    .frame_done_valid   (frame_done_valid),
    .frame_done_context (frame_done_context),
    .refined_done_valid (refined_done_valid)
  );

  // refined macroblocks and frames on dec_*
  rru_frame_count u_frame_count (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .refined_done (refined_done_valid),
    .frame_done   (frame_done_valid),
    .count_word   (frame_count_word)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
