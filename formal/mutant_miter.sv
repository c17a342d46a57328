// Search mutant miter

module mutant_miter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [11:0] centre_x,
  input  logic signed [9:0]  centre_y,
  input  logic signed [13:0] mvp_x,
  input  logic signed [11:0] mvp_y,
  input  logic [11:0]        lambda,
  input  logic               win_slot,
  input  logic [2:0]         cur_slot,
  input  logic [255:0]       win_rd_data,
  input  logic [255:0]       cur_rd_data
);

  // gather the outputs of one copy
  typedef struct packed {
    logic               idle;
    logic               done;
    logic signed [13:0] best_mv_x;
    logic signed [11:0] best_mv_y;
    logic [17:0]        best_cost;
    logic [5:0]         best_num;
    logic               win_rd_en;
    logic [5:0]         win_rd_addr;
    logic               cur_rd_en;
    logic [5:0]         cur_rd_addr;
    logic               win_release;
    logic               cur_release;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  // count the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The observable-mutant run looks for one difference, so it starts a search at once
  // on zero pixels and never resets again, which keeps its unrolling small.
  logic         rst_n_in;
  logic         scan_en_in;
  logic         start_in;
  logic [255:0] win_data;
  logic [255:0] cur_data;

`ifdef OBSERVE
  assign rst_n_in = started;
  assign scan_en_in = 1'b0;
  assign start_in = 1'b1;
  assign win_data = '0;
  assign cur_data = '0;
`else
  assign rst_n_in = rst_n;
  assign scan_en_in = scan_en;
  assign start_in = start;
  assign win_data = win_rd_data;
  assign cur_data = cur_rd_data;
`endif

  rru_refine_seq original (
    .clk         (clk),
    .rst_n       (rst_n_in),
    .scan_en     (scan_en_in),
    .start       (start_in),
    .idle        (original_out.idle),
    .centre_x    (centre_x),
    .centre_y    (centre_y),
    .mvp_x       (mvp_x),
    .mvp_y       (mvp_y),
    .lambda      (lambda),
    .win_slot    (win_slot),
    .cur_slot    (cur_slot),
    .done        (original_out.done),
    .best_mv_x   (original_out.best_mv_x),
    .best_mv_y   (original_out.best_mv_y),
    .best_cost   (original_out.best_cost),
    .best_num    (original_out.best_num),
    .win_rd_en   (original_out.win_rd_en),
    .win_rd_addr (original_out.win_rd_addr),
    .win_rd_data (win_data),
    .cur_rd_en   (original_out.cur_rd_en),
    .cur_rd_addr (original_out.cur_rd_addr),
    .cur_rd_data (cur_data),
    .win_release (original_out.win_release),
    .cur_release (original_out.cur_release)
  );

  rru_refine_seq_mutant mutant (
    .clk         (clk),
    .rst_n       (rst_n_in),
    .scan_en     (scan_en_in),
    .start       (start_in),
    .idle        (mutant_out.idle),
    .centre_x    (centre_x),
    .centre_y    (centre_y),
    .mvp_x       (mvp_x),
    .mvp_y       (mvp_y),
    .lambda      (lambda),
    .win_slot    (win_slot),
    .cur_slot    (cur_slot),
    .done        (mutant_out.done),
    .best_mv_x   (mutant_out.best_mv_x),
    .best_mv_y   (mutant_out.best_mv_y),
    .best_cost   (mutant_out.best_cost),
    .best_num    (mutant_out.best_num),
    .win_rd_en   (mutant_out.win_rd_en),
    .win_rd_addr (mutant_out.win_rd_addr),
    .win_rd_data (win_data),
    .cur_rd_en   (mutant_out.cur_rd_en),
    .cur_rd_addr (mutant_out.cur_rd_addr),
    .cur_rd_data (cur_data),
    .win_release (mutant_out.win_release),
    .cur_release (mutant_out.cur_release)
  );

  // Both copies power up in the same arbitrary state and reset in cycle 0.
`define SEARCH_PAIR(name) assume (original.name == mutant.name);
  always_comb begin
    if (!started) begin
      assume (!rst_n_in);
`include "start_pairs.svh"
    end
    assume (!scan_en_in);
  end
`undef SEARCH_PAIR

  // compare every output
  always_comb begin
    assert (original_out == mutant_out);
  end

`ifndef OBSERVE
  // use the lemmas that lemma_check proves of one copy
  search_lemmas #(
    .ASSUME (1'b1)
  ) u_lemmas (
    .enable      (started),
    .issue_run   (original.issue_run),
    .issue_half  (original.issue_half),
    .issue_step  (original.issue_step),
    .issue_cycle (original.issue_cycle),
    .tag_valid   (original.tag_valid_q),
    .tags        ({original.tag_q[1], original.tag_q[2], original.tag_q[3], original.tag_q[4],
                   original.tag_q[5], original.tag_q[6], original.tag_q[7], original.tag_q[8]}),
    .merge_run   (original.merge_run),
    .merge_half  (original.merge_half),
    .merge_lane  (original.merge_lane),
    .lane0_best  (original.lane_best_q[0]),
    .best        (original.best_q),
    .lane1_slot  (original.g_lane[1].best_slot),
    .lane1_cost  (original.g_lane[1].cost_q)
  );

  // hold every other register equal
`define SEARCH_PAIR(name) assert (original.name == mutant.name);
  always_comb begin
`include "held_pairs.svh"
  end
`undef SEARCH_PAIR

  // The lane 1 bests may differ in two ways. In a settled one, the mutant took its empty
  // slot 25 over a best with no cost either, and neither can then win the integer merge.
  // In a stale one, left by the reset cycle, a cycle 0 overwrites both before any merge.
  localparam logic [30:0] EMPTY_CAND = {19'h7ffff, 12'd0};

  logic lane1_apart;
  logic lane1_settled;
  logic lane1_stale;

  assign lane1_apart = original.lane_best_q[1] != mutant.lane_best_q[1];
  assign lane1_settled = original.lane_best_q[1][30:12] == 19'h7ffff && mutant.lane_best_q[1] == EMPTY_CAND;

  always_comb begin
    lane1_stale = !original.merge_run;
    for (int n = 1; n <= 8; n++) begin
      lane1_stale &= !(original.tag_valid_q[n] && original.tag_q[n].last && 5'(original.tag_q[n].cycle) > 5'(8 - n));
    end
  end

  always_comb begin
    assert (original.lane_best_q[0] == mutant.lane_best_q[0]);
    assert (original.lane_best_q[2] == mutant.lane_best_q[2]);
    assert (!lane1_apart || lane1_settled || lane1_stale);
    assert (!lane1_apart || !(original.merge_run && original.merge_half));
    assert (!lane1_apart || !(original.tag_valid_q[8] && original.tag_q[8].last && original.tag_q[8].half
                              && original.tag_q[8].cycle != 4'd0));
  end
`endif

endmodule
