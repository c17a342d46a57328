// Refinement search

module rru_refine_seq
  import rru_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  output logic               idle,
  input  logic signed [11:0] centre_x,
  input  logic signed [9:0]  centre_y,
  input  logic signed [13:0] mvp_x,
  input  logic signed [11:0] mvp_y,
  input  logic [11:0]        lambda,
  input  logic               win_slot,
  input  logic [2:0]         cur_slot,

  output logic               done,
  output logic signed [13:0] best_mv_x,
  output logic signed [11:0] best_mv_y,
  output logic [17:0]        best_cost,
  output logic [5:0]         best_num,

  output logic               win_rd_en,
  output logic [5:0]         win_rd_addr,
  input  logic [255:0]       win_rd_data,
  output logic               cur_rd_en,
  output logic [5:0]         cur_rd_addr,
  input  logic [255:0]       cur_rd_data,
  output logic               win_release,
  output logic               cur_release
);

  // Rows 0 to 5 of the register file hold window rows (columns 4 to 27), so an integer
  // candidate reads at column offset dx + 2. Rows 6 to 11 hold the half samples around
  // the best integer position (X0, Y0), with b and j starting at X0 - 1/2 and h at X0,
  // so a candidate half a pel to the right reads at offset 1. Rows 6 and 7 hold b,
  // 8 and 9 hold h, and 10 and 11 hold j, alternating from one block row to the next.

  localparam int INT_CYCLES = (25 + LANES - 1) / LANES;
  localparam int INT_LAST = 24 / LANES;
  localparam int HALF_CYCLES = 3;
  localparam int HALF_LAST = 7 / LANES;
  localparam int HALF_ISSUE = 14;
  localparam int LAST_WINDOW_ROW = 21;
  localparam logic [18:0] NO_COST = '1;

  // decode a lane slot
  typedef struct packed {
    logic       valid;
    logic [2:0] xi;
    logic [2:0] yi;
    logic [5:0] num;
  } slot_t;

  function automatic slot_t slot_decode(input logic half, input logic [3:0] cycle, input int lane);
    int    index;
    int    position;
    slot_t slot;
    index = int'(cycle) * LANES + lane;
    slot = '0;
    if (!half) begin
      if (index < 25) begin
        slot.valid = 1'b1;
        slot.xi = 3'(index % 5);
        slot.yi = 3'(index / 5);
        slot.num = 6'(index);
      end
    end else begin
      if (index < 8) begin
        position = (index < 4) ? index : index + 1;
        slot.valid = 1'b1;
        slot.xi = 3'(position % 3);
        slot.yi = 3'(position / 3);
        slot.num = 6'(25 + index);
      end
    end
    return slot;
  endfunction

  // rank by cost, then number
  typedef struct packed {
    logic [18:0] cost;
    logic [5:0]  num;
    logic [2:0]  xi;
    logic [2:0]  yi;
  } cand_t;

  function automatic logic better(input logic [24:0] challenger, input logic [24:0] holder);
    return challenger < holder;
  endfunction

  // count the magnitude bits
  function automatic logic [4:0] bit_length(input logic signed [15:0] value);
    logic [15:0] magnitude;
    logic [4:0]  length;
    magnitude = value[15] ? 16'(-value) : 16'(value);
    length = '0;
    for (int b = 0; b < 16; b++) begin
      if (magnitude[b]) begin
        length = 5'(b + 1);
      end
    end
    return length;
  endfunction

  // capture the request
  logic signed [13:0] mvp_x_q;
  logic signed [11:0] mvp_y_q;
  logic [11:0]        lambda_q;
  logic               win_slot_q;
  logic [2:0]         cur_slot_q;
  logic               go_int;
  logic               request_clk;

  assign go_int = start & idle;

  rru_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (go_int),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    mvp_x_q <= mvp_x;
    mvp_y_q <= mvp_y;
    lambda_q <= lambda;
    win_slot_q <= win_slot;
    cur_slot_q <= cur_slot;
  end

  // hold the best candidate
  cand_t              best_q;
  logic signed [13:0] best_mv_x_q;
  logic signed [11:0] best_mv_y_q;

  assign best_cost = best_q.cost[17:0];
  assign best_num = best_q.num;
  assign best_mv_x = best_mv_x_q;
  assign best_mv_y = best_mv_y_q;

  // lead the half-pel search
  logic       half_run;
  logic [5:0] half_count;
  logic [4:0] half_row;
  logic [1:0] half_gap;
  logic       half_read;
  logic       go_half;
  logic       go_half_lead;

  assign half_read = half_run & (half_gap == 2'd0);
  assign go_half = half_run & (half_count == 6'(HALF_ISSUE - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_run <= 1'b0;
    end else if (go_half_lead) begin
      half_run <= 1'b1;
    end else if (half_read & (half_row == 5'(LAST_WINDOW_ROW))) begin
      half_run <= 1'b0;
    end
  end

  // clock the half-pel count and gap
  logic       half_load;
  logic       half_clk;

  assign half_load = go_half_lead | half_run;

  rru_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (half_load),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    if (go_half_lead) begin
      half_count <= '0;
      half_gap <= '0;
    end else begin
      half_count <= half_count + 6'd1;
      if (half_read) begin
        half_gap <= (half_row >= 5'd5) ? 2'd2 : 2'd0;
      end else begin
        half_gap <= half_gap - 2'd1;
      end
    end
  end

  // advance the half-pel row
  always_ff @(posedge clk) begin
    if (go_half_lead) begin
      half_row <= '0;
    end else if (half_read) begin
      half_row <= half_row + 5'd1;
    end
  end

  // count steps and cycles
  logic       issue_run;
  logic       issue_half;
  logic [3:0] issue_step;
  logic [3:0] issue_cycle;
  logic [2:0] issue_base;
  logic       step_end;

  assign step_end = issue_cycle == (issue_half ? 4'(HALF_CYCLES - 1) : 4'(INT_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_run <= 1'b0;
    end else if (go_int | go_half) begin
      issue_run <= 1'b1;
    end else if (step_end & (issue_step == 4'd15)) begin
      issue_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go_int | go_half) begin
      issue_half <= go_half;
      issue_step <= '0;
      issue_cycle <= '0;
      issue_base <= 3'd4;
    end else if (issue_run) begin
      if (step_end) begin
        issue_cycle <= '0;
        issue_step <= issue_step + 4'd1;
        issue_base <= (issue_base == 3'd5) ? 3'd0 : issue_base + 3'd1;
      end else begin
        issue_cycle <= issue_cycle + 4'd1;
      end
    end
  end

  // address the lanes
  slot_t [LANES-1:0]     issue_slot;
  logic [LANES-1:0][3:0] int_row;
  logic [LANES-1:0][3:0] rd_row_q;
  logic [LANES-1:0][3:0] rd_offset_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      issue_slot[l] = slot_decode(issue_half, issue_cycle, l);
      int_row[l] = 4'(issue_base) + 4'(issue_slot[l].yi);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!issue_half) begin
        rd_row_q[l] <= (int_row[l] >= 4'd6) ? int_row[l] - 4'd6 : int_row[l];
        rd_offset_q[l] <= 4'(issue_slot[l].xi);
      end else if (issue_slot[l].yi == 3'd1) begin
        rd_row_q[l] <= {3'b011, ~issue_step[0]};
        rd_offset_q[l] <= 4'(issue_slot[l].xi == 3'd2);
      end else begin
        rd_row_q[l] <= {2'b10, issue_slot[l].xi != 3'd1, issue_step[0] ^ (issue_slot[l].yi == 3'd2)};
        rd_offset_q[l] <= 4'(issue_slot[l].xi == 3'd2);
      end
    end
  end

  // read window rows
  logic       rd_int;
  logic       rd_emit;
  logic [4:0] rd_window_row;

  always_comb begin
    rd_int = 1'b0;
    rd_window_row = '0;
    if (go_int) begin
      rd_int = 1'b1;
      rd_window_row = 5'd4;
    end else if (issue_run & ~issue_half & (issue_step == 4'd0) & (issue_cycle < 4'd4)) begin
      rd_int = 1'b1;
      rd_window_row = 5'd5 + 5'(issue_cycle);
    end else if (issue_run & ~issue_half & (issue_cycle == 4'd5) & (issue_step != 4'd15)) begin
      rd_int = 1'b1;
      rd_window_row = 5'd9 + 5'(issue_step);
    end else begin
      rd_window_row = 5'(best_q.yi) + 5'd1 + half_row;
    end
  end

  assign rd_emit = half_row >= 5'd5;

  // place integer rows
  logic [2:0] int_row6;

  always_ff @(posedge clk) begin
    if (go_int) begin
      int_row6 <= 3'd5;
    end else if (rd_int) begin
      int_row6 <= (int_row6 == 3'd5) ? 3'd0 : int_row6 + 3'd1;
    end
  end

  logic       win_rd_en_q;
  logic [5:0] win_rd_addr_q;
  logic       read_int_q;
  logic       read_half_q;
  logic       read_emit_q;
  logic       read_parity_q;
  logic [2:0] read_row6_q;
  logic       win_release_q;
  logic       last_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_rd_en_q <= 1'b0;
      read_int_q <= 1'b0;
      read_half_q <= 1'b0;
      last_read_q <= 1'b0;
      win_release_q <= 1'b0;
    end else begin
      win_rd_en_q <= rd_int | half_read;
      read_int_q <= rd_int;
      read_half_q <= half_read & ~rd_int;
      last_read_q <= half_read & (half_row == 5'(LAST_WINDOW_ROW));
      win_release_q <= last_read_q;
    end
  end

  always_ff @(posedge clk) begin
    win_rd_addr_q <= {go_int ? win_slot : win_slot_q, rd_window_row};
    read_emit_q <= rd_emit;
    read_parity_q <= ~half_row[0];
    read_row6_q <= go_int ? 3'd4 : int_row6;
  end

  assign win_rd_en = win_rd_en_q;
  assign win_rd_addr = win_rd_addr_q;
  assign win_release = win_release_q;

  // steer the window data
  logic       data_int_q;
  logic       data_half_q;
  logic       data_emit_q;
  logic       data_parity_q;
  logic [2:0] data_row6_q;
  logic       port_a_en_q;
  logic [2:0] port_a_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_int_q <= 1'b0;
      data_half_q <= 1'b0;
      port_a_en_q <= 1'b0;
    end else begin
      data_int_q <= read_int_q;
      data_half_q <= read_half_q;
      port_a_en_q <= data_int_q;
    end
  end

  always_ff @(posedge clk) begin
    data_emit_q <= read_emit_q;
    data_parity_q <= read_parity_q;
    data_row6_q <= read_row6_q;
    port_a_row_q <= data_row6_q;
  end

  logic         port_a_clk;
  logic [191:0] port_a_data_q;

  rru_clock_gate u_port_a_gate (
    .clk         (clk),
    .enable      (data_int_q),
    .test_enable (scan_en),
    .gated_clk   (port_a_clk)
  );

  always_ff @(posedge port_a_clk) begin
    port_a_data_q <= win_rd_data[223:32];
  end

  // load the current row
  logic       cur_rd_en_q;
  logic [5:0] cur_rd_addr_q;
  logic       cur_load_q;
  logic       cur_upper_q;
  logic       cur_upper_data_q;
  logic       cur_release_q;
  logic       last_cur_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_rd_en_q <= 1'b0;
      cur_load_q <= 1'b0;
      last_cur_q <= 1'b0;
      cur_release_q <= 1'b0;
    end else begin
      cur_rd_en_q <= issue_run & (issue_cycle == 4'd0);
      cur_load_q <= cur_rd_en_q;
      last_cur_q <= issue_run & issue_half & (issue_cycle == 4'd0) & (issue_step == 4'd15);
      cur_release_q <= last_cur_q;
    end
  end

  always_ff @(posedge clk) begin
    cur_rd_addr_q <= {cur_slot_q, issue_step[3:1]};
    cur_upper_q <= issue_step[0];
    cur_upper_data_q <= cur_upper_q;
  end

  assign cur_rd_en = cur_rd_en_q;
  assign cur_rd_addr = cur_rd_addr_q;
  assign cur_release = cur_release_q;

  logic         cur_clk;
  logic [127:0] cur_row_q;

  rru_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (cur_load_q),
    .test_enable (scan_en),
    .gated_clk   (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_row_q <= cur_upper_data_q ? cur_rd_data[255:128] : cur_rd_data[127:0];
  end

  // follow each issue down the lanes
  localparam int TAG_STAGES = 8;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       half;
    logic [3:0] cycle;
  } tag_t;

  logic [1:TAG_STAGES] tag_valid_q;
  tag_t                tag_q [1:TAG_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {issue_run, tag_valid_q[1:TAG_STAGES-1]};
    end
  end

  always_ff @(posedge clk) begin
    tag_q[1].first <= issue_step == 4'd0;
    tag_q[1].last <= issue_step == 4'd15;
    tag_q[1].half <= issue_half;
    tag_q[1].cycle <= issue_cycle;
    for (int n = 2; n <= TAG_STAGES; n++) begin
      tag_q[n] <= tag_q[n-1];
    end
  end

  // connect the register file and interpolator
  logic                    port_b_en;
  logic [2:0]              port_b_row;
  logic [191:0]            port_b_data;
  logic [LANES-1:0][127:0] ref_pixels;

  rru_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk       (clk),
    .scan_en   (scan_en),
    .a_en      (port_a_en_q),
    .a_row     (port_a_row_q),
    .a_data    (port_a_data_q),
    .b_en      (port_b_en),
    .b_row     (port_b_row),
    .b_data    (port_b_data),
    .rd_row    (rd_row_q),
    .rd_offset (rd_offset_q),
    .rd_pixels (ref_pixels)
  );

  rru_interp u_interp (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (data_half_q),
    .emit       (data_emit_q),
    .parity     (data_parity_q),
    .column     (best_q.xi),
    .win_pixels (win_rd_data),
    .b_en       (port_b_en),
    .b_row      (port_b_row),
    .b_data     (port_b_data)
  );

  // The rate of a candidate is lambda len(mvd_x) plus lambda len(mvd_y), so it is kept
  // as a column rate and a row rate, with the vectors and Level 4.1 checks beside them.
  logic                     prep_load;
  logic                     prep_run;
  logic                     prep_half;
  logic [2:0]               prep_index;
  logic signed [11:0]       centre_x_q;
  logic signed [9:0]        centre_y_q;
  logic signed [14:0]       prep_x;
  logic signed [12:0]       prep_y;
  logic [3:1]               rate_run_q;
  logic [3:1][2:0]          rate_index_q;
  logic signed [15:0]       mvd_x_q;
  logic signed [15:0]       mvd_y_q;
  logic [5:0]               length_x_q;
  logic [5:0]               length_y_q;
  logic [1:0][14:0]         part_x_q;
  logic [1:0][14:0]         part_y_q;
  // Each entry of these tables is written in its own block on its own gated clock. The
  // linter takes this for a multiple driver, so that check is off for the tables alone.
  /* verilator lint_off MULTIDRIVEN */
  logic [4:0][13:0]         column_mv_q;
  logic [4:0][11:0]         row_mv_q;
  logic [4:0]               column_ok_q;
  logic [4:0]               row_ok_q;
  logic [4:0][17:0]         column_rates_q;
  logic [4:0][17:0]         row_rates_q;
  /* verilator lint_on MULTIDRIVEN */

  always_ff @(posedge request_clk) begin
    centre_x_q <= centre_x;
    centre_y_q <= centre_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_load <= 1'b0;
      prep_run <= 1'b0;
      rate_run_q <= '0;
    end else begin
      prep_load <= go_int;
      if (prep_load | (half_run & (half_count == 6'd0))) begin
        prep_run <= 1'b1;
      end else if (prep_index == (prep_half ? 3'd2 : 3'd4)) begin
        prep_run <= 1'b0;
      end
      rate_run_q <= {rate_run_q[2:1], prep_run};
    end
  end

  // step through the vectors
  logic vector_load;
  logic vector_clk;

  assign vector_load = prep_load | (half_run & (half_count == 6'd0)) | prep_run;

  rru_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_load),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (prep_load) begin
      prep_index <= '0;
      prep_x <= 15'(centre_x_q) * 15'sd4 - 15'sd8;
      prep_y <= 13'(centre_y_q) * 13'sd4 - 13'sd8;
    end else if (half_run & (half_count == 6'd0)) begin
      prep_index <= '0;
      prep_x <= 15'(best_mv_x_q) - 15'sd2;
      prep_y <= 13'(best_mv_y_q) - 13'sd2;
    end else begin
      prep_index <= prep_index + 3'd1;
      prep_x <= prep_x + (prep_half ? 15'sd2 : 15'sd4);
      prep_y <= prep_y + (prep_half ? 13'sd2 : 13'sd4);
    end
  end

  // mark the half-pel pass
  always_ff @(posedge clk) begin
    if (prep_load) begin
      prep_half <= 1'b0;
    end else if (half_run & (half_count == 6'd0)) begin
      prep_half <= 1'b1;
    end
  end

  // store each vector and its range checks
  logic [4:0] vector_store;
  logic [4:0] vector_store_clk;

  for (genvar i = 0; i < 5; i++) begin : g_vector
    assign vector_store[i] = prep_run & (prep_index == 3'(i));

    rru_clock_gate u_vector_store_gate (
      .clk         (clk),
      .enable      (vector_store[i]),
      .test_enable (scan_en),
      .gated_clk   (vector_store_clk[i])
    );

    always_ff @(posedge vector_store_clk[i]) begin
      column_mv_q[i] <= prep_x[13:0];
      row_mv_q[i] <= prep_y[11:0];
      column_ok_q[i] <= prep_x[14] == prep_x[13];
      row_ok_q[i] <= prep_y[12] == prep_y[11];
    end
  end

  // subtract the predictor
  logic difference_clk;

  rru_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (prep_run),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    mvd_x_q <= 16'(prep_x) - 16'(mvp_x_q);
    mvd_y_q <= 16'(prep_y) - 16'(mvp_y_q);
  end

  // price the difference lengths
  always_ff @(posedge clk) begin
    rate_index_q <= {rate_index_q[2:1], prep_index};
    length_x_q <= {bit_length(mvd_x_q), 1'b1};
    length_y_q <= {bit_length(mvd_y_q), 1'b1};
    part_x_q[0] <= 15'(lambda_q) * 15'(length_x_q[2:0]);
    part_x_q[1] <= 15'(lambda_q) * 15'(length_x_q[5:3]);
    part_y_q[0] <= 15'(lambda_q) * 15'(length_y_q[2:0]);
    part_y_q[1] <= 15'(lambda_q) * 15'(length_y_q[5:3]);
  end

  // store each column and row rate
  logic [4:0] rate_store;
  logic [4:0] rate_store_clk;

  for (genvar i = 0; i < 5; i++) begin : g_rate
    assign rate_store[i] = rate_run_q[3] & (rate_index_q[3] == 3'(i));

    rru_clock_gate u_rate_store_gate (
      .clk         (clk),
      .enable      (rate_store[i]),
      .test_enable (scan_en),
      .gated_clk   (rate_store_clk[i])
    );

    always_ff @(posedge rate_store_clk[i]) begin
      column_rates_q[i] <= 18'(part_x_q[0]) + (18'(part_x_q[1]) << 3);
      row_rates_q[i] <= 18'(part_y_q[0]) + (18'(part_y_q[1]) << 3);
    end
  end

  // cost each lane's candidates
  cand_t [LANES-1:0] lane_best_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [15:0] total;

    rru_sad_lane #(
      .DEPTH      (INT_CYCLES),
      .HALF_DEPTH (HALF_CYCLES)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (tag_valid_q[3]),
      .in_first   (tag_q[3].first),
      .in_half    (tag_q[3].half),
      .ref_pixels (ref_pixels[l]),
      .cur_pixels (cur_row_q),
      .total      (total)
    );

    // add column and row rates
    slot_t       rate_slot;
    logic [17:0] column_rate_q;
    logic [17:0] row_rate_q;
    logic [18:0] rate_q;

    assign rate_slot = slot_decode(tag_q[5].half, tag_q[5].cycle, l);

    always_ff @(posedge clk) begin
      column_rate_q <= column_rates_q[rate_slot.xi];
      row_rate_q <= row_rates_q[rate_slot.yi];
      rate_q <= 19'(column_rate_q) + 19'(row_rate_q);
    end

    // add the rate and saturate
    slot_t       cost_slot;
    logic [19:0] cost_sum;
    cand_t       cost_q;

    assign cost_slot = slot_decode(tag_q[7].half, tag_q[7].cycle, l);
    assign cost_sum = 20'(total) + 20'(rate_q);

    always_ff @(posedge clk) begin
      if (cost_slot.valid & column_ok_q[cost_slot.xi] & row_ok_q[cost_slot.yi]) begin
        cost_q.cost <= (cost_sum > 20'(COST_MAX)) ? 19'(COST_MAX) : 19'(cost_sum);
      end else begin
        cost_q.cost <= NO_COST;
      end
      cost_q.num <= cost_slot.num;
      cost_q.xi <= cost_slot.xi;
      cost_q.yi <= cost_slot.yi;
    end

    // keep the lane's best
    slot_t best_slot;

    assign best_slot = slot_decode(tag_q[8].half, tag_q[8].cycle, l);

    always_ff @(posedge clk) begin
      if (tag_valid_q[8] & tag_q[8].last & best_slot.valid) begin
        if ((tag_q[8].cycle == 4'd0) | better({cost_q.cost, cost_q.num}, {lane_best_q[l].cost, lane_best_q[l].num})) begin
          lane_best_q[l] <= cost_q;
        end
      end
    end
  end

  // merge the lane bests
  logic                     merge_run;
  logic                     merge_half;
  logic [$clog2(LANES)-1:0] merge_lane;
  logic                     merge_last;
  logic                     phase_end;
  cand_t                    merge_cand;
  logic                     done_q;
  logic                     idle_q;

  assign phase_end = tag_valid_q[8] & tag_q[8].last
                   & (tag_q[8].cycle == (tag_q[8].half ? 4'(HALF_LAST) : 4'(INT_LAST)));
  assign merge_cand = lane_best_q[merge_lane];
  assign merge_last = merge_run & (merge_lane == ($clog2(LANES))'(LANES - 1));
  assign go_half_lead = merge_last & ~merge_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_run <= 1'b0;
      done_q <= 1'b0;
      idle_q <= 1'b1;
    end else begin
      if (phase_end) begin
        merge_run <= 1'b1;
      end else if (merge_last) begin
        merge_run <= 1'b0;
      end
      done_q <= merge_last & merge_half;
      if (go_int) begin
        idle_q <= 1'b0;
      end else if (merge_last & merge_half) begin
        idle_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_end) begin
      merge_half <= tag_q[8].half;
      merge_lane <= '0;
    end else if (merge_run) begin
      merge_lane <= merge_lane + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (prep_load) begin
      best_q.cost <= NO_COST;
      best_q.num <= '1;
    end else if (merge_run & better({merge_cand.cost, merge_cand.num}, {best_q.cost, best_q.num})) begin
      best_q <= merge_cand;
      best_mv_x_q <= column_mv_q[merge_cand.xi];
      best_mv_y_q <= row_mv_q[merge_cand.yi];
    end
  end

  assign done = done_q;
  assign idle = idle_q;

endmodule
