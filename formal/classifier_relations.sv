// Classifier mutant relations

module classifier_relations
  import rru_pkg::*;
(
  input logic             enable,
  input logic             r_valid,
  input logic             r_owned,
  input logic             r_scaled,
  input logic             r_has_right,
  input logic             r_has_below,
  input logic [7:0]       r_column,
  input logic [3:0]       r_words,
  input logic [3:0]       r_words_done,
  input logic             delivery_valid,
  input logic [1:0]       delivery_word,
  input logic [1:0]       delivery_lane,
  input logic             d_valid,
  input logic             d_owned,
  input logic             d_scaled,
  input logic             d_has_right,
  input logic             d_has_below,
  input logic             g_valid,
  input logic             g_owned,
  input logic             g_scaled,
  input logic             g_has_right,
  input logic             g_has_below,
  input logic             c_valid,
  input logic             c_owned,
  input logic             c_scaled,
  input logic             out_valid,
  input logic [3:0][28:0] original_group,
  input logic [3:0][28:0] mutant_group,
  input logic [51:0]      original_range,
  input logic [51:0]      mutant_range,
  input mb_entry_t        original_entry,
  input mb_entry_t        mutant_entry
);

  // rebuild the word set from the stage's own fields
  logic [3:0] expected_words;

  assign expected_words[0] = r_owned;
  assign expected_words[1] = r_owned && r_scaled && r_has_right && r_column[1:0] == 2'd3;
  assign expected_words[2] = r_owned && r_scaled && r_has_below;
  assign expected_words[3] = expected_words[1] && r_has_below;

  // Words are delivered lowest first, so the done words are the lower part of the set.
  logic done_in_order;

  always_comb begin
    done_in_order = (r_words_done & ~r_words) == 4'd0;
    for (int high = 1; high < 4; high++) begin
      for (int low = 0; low < high; low++) begin
        done_in_order &= !(r_words_done[high] && r_words[low] && !r_words_done[low]);
      end
    end
  end

  // A macroblock counts member 3 when it is owned, scaled and has both neighbours. Its last
  // word is 3 in lane 3 and 2 elsewhere, and that delivery loads member 3 in both copies.
  logic r_counts;
  logic d_counts;
  logic g_counts;
  logic r_last_done;
  logic load_both;
  logic group3_equal;
  logic group3_settled;

  assign r_counts    = r_owned && r_scaled && r_has_right && r_has_below;
  assign d_counts    = d_owned && d_scaled && d_has_right && d_has_below;
  assign g_counts    = g_owned && g_scaled && g_has_right && g_has_below;
  assign r_last_done = r_column[1:0] == 2'd3 ? r_words_done[3] : r_words_done[2];

  assign load_both      = delivery_valid && delivery_word[1] && (delivery_word[0] || delivery_lane != 2'd3);
  assign group3_equal   = original_group[3] == mutant_group[3];
  assign group3_settled = load_both || (!delivery_valid && group3_equal);

  // Only disagree and refined follow the group range, and both are taken only with out_valid.
  mb_entry_t original_fixed;
  mb_entry_t mutant_fixed;

  always_comb begin
    original_fixed          = original_entry;
    mutant_fixed            = mutant_entry;
    original_fixed.disagree = 1'b0;
    original_fixed.refined  = 1'b0;
    mutant_fixed.disagree   = 1'b0;
    mutant_fixed.refined    = 1'b0;
  end

  always_comb begin
    assert (original_group[2:0] == mutant_group[2:0]);
    assert (original_fixed == mutant_fixed);
    if (enable) begin
      assert (!r_valid || r_words == expected_words);
      assert (!r_valid || done_in_order);
      assert (!(r_valid && r_counts && r_last_done) || group3_settled);
      assert (!(d_valid && d_counts) || group3_settled);
      assert (!(g_valid && g_counts) || group3_equal);
      assert (!(c_valid && c_owned && c_scaled) || original_range == mutant_range);
      assert (!out_valid || original_entry == mutant_entry);
    end
  end

endmodule
