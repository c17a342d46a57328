// Load rates of the groups that keep a hold select

module load_rates;

  localparam int LANES = 3;

  longint cycles;
  longint lane_loads [LANES];
  longint cost_loads;
  longint vector_loads;

  // count the cycles in which each group takes a new value
  always @(posedge rru_tb.dut.core_clk) begin
    if (rru_tb.dut.core_rst_sync_n === 1'b1) begin
      cycles <= cycles + 1;
      if (rru_tb.dut.u_search.tag_valid_q[8] & rru_tb.dut.u_search.tag_q[8].last
          & rru_tb.dut.u_search.g_lane[0].best_slot.valid
          & ((rru_tb.dut.u_search.tag_q[8].cycle == 4'd0)
             | ({rru_tb.dut.u_search.g_lane[0].cost_q.cost, rru_tb.dut.u_search.g_lane[0].cost_q.num}
                < {rru_tb.dut.u_search.lane_best_q[0].cost, rru_tb.dut.u_search.lane_best_q[0].num})))
        lane_loads[0] <= lane_loads[0] + 1;
      if (rru_tb.dut.u_search.tag_valid_q[8] & rru_tb.dut.u_search.tag_q[8].last
          & rru_tb.dut.u_search.g_lane[1].best_slot.valid
          & ((rru_tb.dut.u_search.tag_q[8].cycle == 4'd0)
             | ({rru_tb.dut.u_search.g_lane[1].cost_q.cost, rru_tb.dut.u_search.g_lane[1].cost_q.num}
                < {rru_tb.dut.u_search.lane_best_q[1].cost, rru_tb.dut.u_search.lane_best_q[1].num})))
        lane_loads[1] <= lane_loads[1] + 1;
      if (rru_tb.dut.u_search.tag_valid_q[8] & rru_tb.dut.u_search.tag_q[8].last
          & rru_tb.dut.u_search.g_lane[2].best_slot.valid
          & ((rru_tb.dut.u_search.tag_q[8].cycle == 4'd0)
             | ({rru_tb.dut.u_search.g_lane[2].cost_q.cost, rru_tb.dut.u_search.g_lane[2].cost_q.num}
                < {rru_tb.dut.u_search.lane_best_q[2].cost, rru_tb.dut.u_search.lane_best_q[2].num})))
        lane_loads[2] <= lane_loads[2] + 1;
      if (rru_tb.dut.u_search.merge_run
          & ({rru_tb.dut.u_search.merge_cand.cost, rru_tb.dut.u_search.merge_cand.num}
             < {rru_tb.dut.u_search.best_q.cost, rru_tb.dut.u_search.best_q.num}))
        vector_loads <= vector_loads + 1;
      if (rru_tb.dut.u_search.prep_load
          | (rru_tb.dut.u_search.merge_run
             & ({rru_tb.dut.u_search.merge_cand.cost, rru_tb.dut.u_search.merge_cand.num}
                < {rru_tb.dut.u_search.best_q.cost, rru_tb.dut.u_search.best_q.num})))
        cost_loads <= cost_loads + 1;
    end
  end

  // report at the end of the run
  final begin
    if (cycles == 0) begin
      $error("load_rates: no core cycle out of reset was seen");
    end else begin
      for (int l = 0; l < LANES; l++) begin
        $display("load_rates: lane %0d best %0d loads in %0d cycles, %.2f%%", l, lane_loads[l], cycles,
                 100.0 * lane_loads[l] / cycles);
      end
      $display("load_rates: held best cost and number %0d loads, %.2f%%", cost_loads, 100.0 * cost_loads / cycles);
      $display("load_rates: held best vector %0d loads, %.2f%%", vector_loads, 100.0 * vector_loads / cycles);
    end
  end

endmodule
