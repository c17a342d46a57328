// Decisions, median predictor and output rows

module rru_decision
  import rru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  bank_t        bank0,
  input  bank_t        bank1,
  input  context_t     ctx0,
  input  context_t     ctx1,

  input  logic         head_valid,
  input  mb_entry_t    head_entry,
  output logic         head_pop,

  input  logic [1:0]   win_full,
  input  logic [7:0]   cur_full,

  output logic         srch_start,
  input  logic         srch_idle,
  output logic [11:0]  srch_centre_x,
  output logic [9:0]   srch_centre_y,
  output logic [13:0]  srch_mvp_x,
  output logic [11:0]  srch_mvp_y,
  output logic [11:0]  srch_lambda,
  output logic         srch_win_slot,
  output logic [2:0]   srch_cur_slot,
  input  logic         srch_done,
  input  logic [13:0]  srch_best_mv_x,
  input  logic [11:0]  srch_best_mv_y,
  input  logic [17:0]  srch_best_cost,
  input  logic [5:0]   srch_best_num,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [127:0] dec_data,

  output logic         frame_done_valid,
  output logic         frame_done_context,
  output logic         refined_done_valid
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    MEDIAN,
    START,
    SEARCH,
    RECORD
  } state_e;

  // one output-row entry: intra flag and vector
  typedef struct packed {
    logic        intra;
    logic [11:0] mv_y;
    logic [13:0] mv_x;
  } neighbour_t;

  state_e      state;
  mb_entry_t   entry;
  logic [2:0]  refined_count;
  logic        take;
  logic        entry_clk;

  // macroblock in hand
  assign take = head_valid & ((state == IDLE) | ((state == RECORD) & ~dec_valid));

  rru_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= head_entry;
  end

  // frame context of the entry
  context_t    frame;
  bank_t       bank;
  logic [7:0]  width_m1;

  assign frame = entry.frame_context ? ctx1 : ctx0;
  assign bank = frame.bank ? bank1 : bank0;
  assign width_m1 = bank.frame_w_m1;

  // position in the frame
  logic        at_left;
  logic        at_top;
  logic        at_right;
  logic [8:0]  prefetch_column;
  logic        prefetch;

  assign at_left = (entry.mb_x == 8'd0);
  assign at_top = (entry.mb_y == 8'd0);
  assign at_right = (entry.mb_x == width_m1);
  assign prefetch_column = {1'b0, entry.mb_x} + 9'd2;
  assign prefetch = (state == PREPARE) & ~at_top & (prefetch_column <= {1'b0, width_m1});

  // neighbour window over the row above
  neighbour_t  previous;
  neighbour_t  column_zero;
  neighbour_t  column_one;
  neighbour_t  above;
  neighbour_t  above_right;
  neighbour_t  prefetched;
  neighbour_t  window_left;
  neighbour_t  window_centre;
  neighbour_t  window_right;

  assign window_left = above;
  assign window_centre = at_left ? column_zero : above_right;
  assign window_right = at_left ? column_one : prefetched;

  // clock the registers loaded in PREPARE
  logic        prepare_load;
  logic        prepare_clk;

  assign prepare_load = state == PREPARE;

  rru_clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (prepare_load),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    above <= window_centre;
    above_right <= window_right;
  end

  // neighbours A, B and C (or D), zero unless usable
  logic        a_available;
  logic        b_available;
  logic        c_available;
  logic        d_available;
  neighbour_t  c_source;
  logic        a_ref;
  logic        b_ref;
  logic        c_ref;
  logic [13:0] a_x;
  logic [11:0] a_y;
  logic [13:0] b_x;
  logic [11:0] b_y;
  logic [13:0] c_x;
  logic [11:0] c_y;

  assign a_available = ~at_left;
  assign b_available = ~at_top;
  assign c_available = ~at_top & ~at_right;
  assign d_available = ~at_top & ~at_left;
  assign c_source = c_available ? window_right : window_left;

  always_ff @(posedge prepare_clk) begin
    a_ref <= a_available & ~previous.intra;
    b_ref <= b_available & ~window_centre.intra;
    c_ref <= (c_available | d_available) & ~c_source.intra;
  end

  always_ff @(posedge prepare_clk) begin
    a_x <= (a_available & ~previous.intra) ? previous.mv_x : 14'd0;
    a_y <= (a_available & ~previous.intra) ? previous.mv_y : 12'd0;
    b_x <= (b_available & ~window_centre.intra) ? window_centre.mv_x : 14'd0;
    b_y <= (b_available & ~window_centre.intra) ? window_centre.mv_y : 12'd0;
    c_x <= ((c_available | d_available) & ~c_source.intra) ? c_source.mv_x : 14'd0;
    c_y <= ((c_available | d_available) & ~c_source.intra) ? c_source.mv_y : 12'd0;
  end

  // take the median of three, per component
  logic        ab_x;
  logic        ac_x;
  logic        bc_x;
  logic        ab_y;
  logic        ac_y;
  logic        bc_y;
  logic [13:0] median_x;
  logic [11:0] median_y;
  logic        single_ref;
  logic [13:0] predictor_x;
  logic [11:0] predictor_y;

  assign ab_x = $signed(a_x) < $signed(b_x);
  assign ac_x = $signed(a_x) < $signed(c_x);
  assign bc_x = $signed(b_x) < $signed(c_x);
  assign ab_y = $signed(a_y) < $signed(b_y);
  assign ac_y = $signed(a_y) < $signed(c_y);
  assign bc_y = $signed(b_y) < $signed(c_y);

  always_comb begin
    if (ab_x) begin
      median_x = bc_x ? b_x : (ac_x ? c_x : a_x);
    end else begin
      median_x = ac_x ? a_x : (bc_x ? c_x : b_x);
    end
    if (ab_y) begin
      median_y = bc_y ? b_y : (ac_y ? c_y : a_y);
    end else begin
      median_y = ac_y ? a_y : (bc_y ? c_y : b_y);
    end
  end

  // Unavailable neighbours already count as zero vectors with no reference, so the rule for the top
  // row (A alone) gives the same result as the single-reference rule and needs no logic of its own.
  assign single_ref = (a_ref & ~b_ref & ~c_ref) | (~a_ref & b_ref & ~c_ref) | (~a_ref & ~b_ref & c_ref);

  always_comb begin
    if (single_ref) begin
      predictor_x = a_ref ? a_x : (b_ref ? b_x : c_x);
      predictor_y = a_ref ? a_y : (b_ref ? b_y : c_y);
    end else begin
      predictor_x = median_x;
      predictor_y = median_y;
    end
  end

  // load the predictor in MEDIAN
  logic        median_load;
  logic        median_clk;

  assign median_load = state == MEDIAN;

  rru_clock_gate u_median_gate (
    .clk         (clk),
    .enable      (median_load),
    .test_enable (scan_en),
    .gated_clk   (median_clk)
  );

  always_ff @(posedge median_clk) begin
    srch_mvp_x <= predictor_x;
    srch_mvp_y <= predictor_y;
  end

  // round the scaled vector to the search centre
  logic        zero_vector;
  logic [14:0] sum_x;
  logic [12:0] sum_y;
  logic [12:0] round_x;
  logic [10:0] round_y;

  assign zero_vector = entry.intra | entry.background;
  assign sum_x = zero_vector ? 15'd0 : {entry.mv_x[13], entry.mv_x} + {14'd0, ~entry.mv_x[13]} + 15'd1;
  assign sum_y = zero_vector ? 13'd0 : {entry.mv_y[11], entry.mv_y} + {12'd0, ~entry.mv_y[11]} + 13'd1;
  assign round_x = sum_x[14:2];
  assign round_y = sum_y[12:2];

  logic [5:0]  qp;

  always_ff @(posedge prepare_clk) begin
    srch_centre_x <= (~round_x[12] & round_x[11]) ? 12'h7ff : round_x[11:0];
    srch_centre_y <= (~round_y[10] & round_y[9]) ? 10'h1ff : round_y[9:0];
    srch_lambda <= frame.lambda;
    qp <= frame.qp;
  end

  // use slots k mod 2 and k mod 8 for the k-th refined macroblock
  assign srch_win_slot = refined_count[0];
  assign srch_cur_slot = refined_count;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      head_pop <= 1'b0;
      srch_start <= 1'b0;
      refined_count <= '0;
    end else begin
      head_pop <= take;
      srch_start <= 1'b0;

      case (state)
        IDLE: begin
          if (take) begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          state <= MEDIAN;
        end

        MEDIAN: begin
          state <= entry.refined ? START : RECORD;
        end

        START: begin
          if (srch_idle & win_full[refined_count[0]] & cur_full[refined_count]) begin
            srch_start <= 1'b1;
            state <= SEARCH;
          end
        end

        SEARCH: begin
          if (srch_done) begin
            refined_count <= refined_count + 3'd1;
            state <= RECORD;
          end
        end

        RECORD: begin
          if (!dec_valid) begin
            state <= take ? PREPARE : IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // select the final vector and row entry
  logic        record;
  logic        record_clk;
  neighbour_t  decided;

  assign record = (state == RECORD) & ~dec_valid;

  rru_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_comb begin
    if (entry.refined) begin
      decided.intra = 1'b0;
      decided.mv_x = srch_best_mv_x;
      decided.mv_y = srch_best_mv_y;
    end else begin
      decided.intra = entry.intra & ~entry.background;
      decided.mv_x = zero_vector ? 14'd0 : entry.mv_x;
      decided.mv_y = zero_vector ? 12'd0 : entry.mv_y;
    end
  end

  always_ff @(posedge record_clk) begin
    previous <= decided;
  end

  // keep the first two entries of the row
  logic        column_zero_load;
  logic        column_zero_clk;
  logic        column_one_load;
  logic        column_one_clk;

  assign column_zero_load = record & (entry.mb_x == 8'd0);
  assign column_one_load = record & (entry.mb_x == 8'd1);

  rru_clock_gate u_column_zero_gate (
    .clk         (clk),
    .enable      (column_zero_load),
    .test_enable (scan_en),
    .gated_clk   (column_zero_clk)
  );

  rru_clock_gate u_column_one_gate (
    .clk         (clk),
    .enable      (column_one_load),
    .test_enable (scan_en),
    .gated_clk   (column_one_clk)
  );

  always_ff @(posedge column_zero_clk) begin
    column_zero <= decided;
  end

  always_ff @(posedge column_one_clk) begin
    column_one <= decided;
  end

  // output rows, the current row into one memory and the row above from the other
  logic         read_row_b;
  logic         write_row_b;
  logic         row_a_ce;
  logic         row_a_we;
  logic [7:0]   row_a_addr;
  logic [127:0] row_a_rdata;
  logic         row_b_ce;
  logic         row_b_we;
  logic [7:0]   row_b_addr;
  logic [127:0] row_b_rdata;
  logic [127:0] row_wdata;
  logic         prefetch_row_b;

  assign read_row_b = ~entry.mb_y[0];
  assign write_row_b = entry.mb_y[0];
  assign row_a_ce = (prefetch & ~read_row_b) | (record & ~write_row_b);
  assign row_a_we = record & ~write_row_b;
  assign row_a_addr = record ? entry.mb_x : prefetch_column[7:0];
  assign row_b_ce = (prefetch & read_row_b) | (record & write_row_b);
  assign row_b_we = record & write_row_b;
  assign row_b_addr = record ? entry.mb_x : prefetch_column[7:0];
  assign row_wdata = {101'd0, decided};

  rru_sram_256x128 u_row_a (
    .clk   (clk),
    .ce    (row_a_ce),
    .we    (row_a_we),
    .addr  (row_a_addr),
    .wdata (row_wdata),
    .rdata (row_a_rdata)
  );

  rru_sram_256x128 u_row_b (
    .clk   (clk),
    .ce    (row_b_ce),
    .we    (row_b_we),
    .addr  (row_b_addr),
    .wdata (row_wdata),
    .rdata (row_b_rdata)
  );

  // take the prefetched entry the cycle after its read
  always_ff @(posedge clk) begin
    if (prefetch) begin
      prefetch_row_b <= read_row_b;
    end
  end

  logic prefetch_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_pending <= 1'b0;
    end else begin
      prefetch_pending <= prefetch;
    end
  end

  logic prefetched_clk;

  rru_clock_gate u_prefetched_gate (
    .clk         (clk),
    .enable      (prefetch_pending),
    .test_enable (scan_en),
    .gated_clk   (prefetched_clk)
  );

  always_ff @(posedge prefetched_clk) begin
    prefetched <= prefetch_row_b ? row_b_rdata[26:0] : row_a_rdata[26:0];
  end

  // load the decision record, with the reserved top bit tied low
  logic [126:0] decision;

  assign dec_data = {1'b0, decision};

  always_ff @(posedge record_clk) begin
    decision[7:0] <= entry.mb_x;
    decision[15:8] <= entry.mb_y;
    decision[29:16] <= decided.mv_x;
    decision[41:30] <= decided.mv_y;
    decision[43:42] <= (entry.refined | entry.background) ? 2'd0 : entry.part;
    decision[44] <= entry.refined;
    decision[45] <= entry.seam;
    decision[46] <= entry.disagree;
    decision[47] <= entry.background;
    decision[48] <= decided.intra;
    decision[49] <= entry.frame_end;
    decision[50] <= entry.frame_context;
    decision[54:51] <= entry.background ? 4'd0 : entry.tile;
    decision[60:55] <= entry.refined ? srch_best_num : 6'd0;
    decision[78:61] <= entry.refined ? srch_best_cost : 18'd0;
    decision[94:79] <= entry.background ? 16'd0 : entry.mode;
    decision[100:95] <= qp;
    decision[114:101] <= srch_mvp_x;
    decision[126:115] <= srch_mvp_y;
  end

  // decision handshake and frame end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      frame_done_valid <= 1'b0;
      refined_done_valid <= 1'b0;
    end else begin
      dec_valid <= record | (dec_valid & ~dec_ready);
      frame_done_valid <= dec_valid & dec_ready & decision[49];
      refined_done_valid <= dec_valid & dec_ready & decision[44];
    end
  end

  always_ff @(posedge clk) begin
    frame_done_context <= decision[50];
  end

endmodule
