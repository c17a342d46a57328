// Search lemma check

module lemma_check (
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic               start,
  input logic signed [11:0] centre_x,
  input logic signed [9:0]  centre_y,
  input logic signed [13:0] mvp_x,
  input logic signed [11:0] mvp_y,
  input logic [11:0]        lambda,
  input logic               win_slot,
  input logic [2:0]         cur_slot,
  input logic [255:0]       win_rd_data,
  input logic [255:0]       cur_rd_data
);

  rru_refine_seq original (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .idle        (),
    .centre_x    (centre_x),
    .centre_y    (centre_y),
    .mvp_x       (mvp_x),
    .mvp_y       (mvp_y),
    .lambda      (lambda),
    .win_slot    (win_slot),
    .cur_slot    (cur_slot),
    .done        (),
    .best_mv_x   (),
    .best_mv_y   (),
    .best_cost   (),
    .best_num    (),
    .win_rd_en   (),
    .win_rd_addr (),
    .win_rd_data (win_rd_data),
    .cur_rd_en   (),
    .cur_rd_addr (),
    .cur_rd_data (cur_rd_data),
    .win_release (),
    .cur_release ()
  );

  // count the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // reset in cycle 0, functional mode throughout
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // The lemmas follow from the search's fixed timeline, so a model of that timeline
  // holds the induction together. A search runs from the cycle after go_int, numbered
  // 0, to cycle 227, and a reset ends it at any point.
  localparam int INT_END = 143;
  localparam int HALF_START = 169;
  localparam int HALF_END = 216;
  localparam int LEAD_START = 155;
  localparam int LEAD_END = 208;
  localparam int INT_MERGE = 152;
  localparam int HALF_MERGE = 225;
  localparam int SEARCH_END = 227;

  logic       busy;
  logic [7:0] time_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (original.go_int) begin
      busy <= 1'b1;
      time_q <= '0;
    end else if (busy) begin
      busy <= time_q != 8'(SEARCH_END);
      time_q <= time_q + 8'd1;
    end
  end

  // expect an issue at a given time
  function automatic logic issuing(input int at);
    return at >= 0 && (at <= INT_END || (at >= HALF_START && at <= HALF_END));
  endfunction

  // expect the counters and tag of that issue
  function automatic logic [8:0] issue_count(input int at);
    int index;
    index = at >= HALF_START ? at - HALF_START : at;
    return at >= HALF_START ? {1'b1, 4'(index / 3), 4'(index % 3)} : {1'b0, 4'(index / 9), 4'(index % 9)};
  endfunction

  function automatic logic [6:0] issue_tag(input int at);
    logic [8:0] count;
    count = issue_count(at);
    return {count[7:4] == 4'd0, count[7:4] == 4'd15, count[8], count[3:0]};
  endfunction

  // compare the control state with the timeline
  int         now;
  logic [6:0] tag_now;
  logic       on_time;

  assign now = int'(time_q);

  always_comb begin
    on_time = original.idle_q == !busy && (!busy || now <= SEARCH_END);
    on_time &= original.prep_load == (busy && now == 0);
    on_time &= original.issue_run == (busy && issuing(now));
    on_time &= !original.issue_run || {original.issue_half, original.issue_step, original.issue_cycle} == issue_count(now);
    for (int n = 1; n <= 8; n++) begin
      tag_now = original.tag_q[n];
      on_time &= original.tag_valid_q[n] == (busy && issuing(now - n));
      on_time &= !original.tag_valid_q[n] || tag_now == issue_tag(now - n);
    end
    on_time &= original.merge_run == (busy && ((now >= INT_MERGE && now <= INT_MERGE + 2)
                                               || (now >= HALF_MERGE && now <= HALF_MERGE + 2)));
    on_time &= !original.merge_run || original.merge_half == (now >= HALF_MERGE);
    on_time &= !original.merge_run || int'(original.merge_lane) == now - (now >= HALF_MERGE ? HALF_MERGE : INT_MERGE);
    on_time &= original.half_run == (busy && now >= LEAD_START && now <= LEAD_END);
    on_time &= !original.half_run || int'(original.half_count) == now - LEAD_START;
    if (original.half_run && now - LEAD_START <= 5) begin
      on_time &= int'(original.half_row) == now - LEAD_START && original.half_gap == 2'd0;
    end else if (original.half_run) begin
      on_time &= int'(original.half_row) == 6 + (now - LEAD_START - 6) / 3;
      on_time &= int'(original.half_gap) == 2 - (now - LEAD_START - 6) % 3;
    end
  end

  // Lane 0 takes number 0 when the last integer step overwrites it in cycle 143, and
  // only improves until the merge. The best takes lane 0 in cycle 152.
  localparam logic [24:0] EMPTY_RANK = {19'h7ffff, 6'd0};

  logic lane0_numbered;
  logic lane0_ready;
  logic best_ready;

  assign lane0_numbered = original.g_lane[0].cost_q[11:6] == original.g_lane[0].best_slot[5:0];
  assign lane0_ready = !(busy && now > INT_END && now < INT_MERGE + 3) || original.lane_best_q[0][30:6] <= EMPTY_RANK;
  assign best_ready = !(busy && now > INT_MERGE && now < INT_MERGE + 3) || original.best_q[30:6] <= EMPTY_RANK;

  always_comb begin
    if (started) begin
      assert (on_time);
      assert (lane0_numbered);
      assert (lane0_ready);
      assert (best_ready);
    end
  end

  // prove the lemmas that the miter uses
  search_lemmas #(
    .ASSUME (1'b0)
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

endmodule
