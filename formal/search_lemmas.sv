// Search lemmas

module search_lemmas #(
  parameter bit ASSUME = 1'b0
) (
  input logic            enable,
  input logic            issue_run,
  input logic            issue_half,
  input logic [3:0]      issue_step,
  input logic [3:0]      issue_cycle,
  input logic [1:8]      tag_valid,
  input logic [1:8][6:0] tags,
  input logic            merge_run,
  input logic            merge_half,
  input logic [1:0]      merge_lane,
  input logic [30:0]     lane0_best,
  input logic [30:0]     best,
  input logic [12:0]     lane1_slot,
  input logic [30:0]     lane1_cost
);

  // Candidates rank by cost, then number. A rank of at most NO_COST with number 0 is
  // what lane 1's empty slot 25 carries, so such a best can never lose to it.
  localparam logic [24:0] EMPTY_RANK = {19'h7ffff, 6'd0};
  localparam logic [30:0] EMPTY_CAND = {19'h7ffff, 12'd0};

  // name the tag fields
  logic [1:8]      tag_last;
  logic [1:8]      tag_half;
  logic [1:8][3:0] tag_cycle;

  always_comb begin
    for (int n = 1; n <= 8; n++) begin
      {tag_last[n], tag_half[n], tag_cycle[n]} = tags[n][5:0];
    end
  end

  logic lane0_kept;
  logic lane0_taken;
  logic cycle_bounded;
  logic cycle_follows;
  logic empty_slot;

  // lane 0 keeps number 0 or better through an integer merge
  assign lane0_kept = !(merge_run && !merge_half) || lane0_best[30:6] <= EMPTY_RANK;

  // the best has taken lane 0 before lane 1 merges
  assign lane0_taken = !(merge_run && !merge_half && merge_lane != 2'd0) || best[30:6] <= EMPTY_RANK;

  // The issue counter and every tag carry only the cycles of their phase, and each
  // cycle of a last step follows the one before it down the stages.
  always_comb begin
    cycle_bounded = !issue_run || (issue_half ? issue_cycle <= 4'd2 : issue_cycle <= 4'd8);
    cycle_follows = !(issue_run && issue_step == 4'd15 && issue_cycle != 4'd0)
                  || (tag_valid[1] && tag_last[1] && tag_half[1] == issue_half && tag_cycle[1] == issue_cycle - 4'd1);
    for (int n = 1; n <= 8; n++) begin
      cycle_bounded &= !tag_valid[n] || (tag_half[n] ? tag_cycle[n] <= 4'd2 : tag_cycle[n] <= 4'd8);
    end
    for (int n = 1; n < 8; n++) begin
      cycle_follows &= !(tag_valid[n] && tag_last[n] && tag_cycle[n] != 4'd0)
                     || (tag_valid[n+1] && tag_last[n+1] && tag_half[n+1] == tag_half[n]
                         && tag_cycle[n+1] == tag_cycle[n] - 4'd1);
    end
  end

  // an empty slot costs nothing and points nowhere
  assign empty_slot = lane1_slot[12] || lane1_cost == EMPTY_CAND;

  // assume them in the miter, prove them in the check
  if (ASSUME) begin : g_assume
    always_comb begin
      if (enable) begin
        assume (lane0_kept);
        assume (lane0_taken);
        assume (cycle_bounded);
        assume (cycle_follows);
        assume (empty_slot);
      end
    end
  end else begin : g_assert
    always_comb begin
      if (enable) begin
        assert (lane0_kept);
        assert (lane0_taken);
        assert (cycle_bounded);
        assert (cycle_follows);
        assert (empty_slot);
      end
    end
  end

endmodule
