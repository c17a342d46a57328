// Side-information intake and source rings

module rru_intake
  import rru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  si_valid,
  output logic                  si_ready,
  input  logic [127:0]          si_data,

  input  bank_t                 bank0,
  input  bank_t                 bank1,
  input  context_t              ctx0,
  input  context_t              ctx1,
  input  logic                  committed_valid,
  output logic                  bind_valid,
  output logic                  bind_context,
  output logic [5:0]            bind_qp,

  output logic [1:0][15:0][1:0] ring_offset,
  output logic [1:0][15:0][8:0] rows_received,
  input  logic                  release_valid,
  input  logic                  release_context,
  input  logic [3:0]            release_tile,
  input  logic [8:0]            release_rows,
  input  logic                  release_all,

  input  logic                  vec_rd_en,
  input  logic [7:0]            vec_rd_addr,
  output logic                  vec_rd_grant,
  output logic [127:0]          vec_rd_data,
  input  logic                  mode_rd_en,
  input  logic                  mode_rd_sel,
  input  logic [7:0]            mode_rd_addr,
  output logic                  mode_rd_grant,
  output logic [31:0]           mode_rd_data
);

  localparam int RECORD_BITS = 67;

  typedef enum logic [2:0] {
    STATE_RUN,
    STATE_FETCH,
    STATE_CALC,
    STATE_COMMIT,
    STATE_BIND
  } intake_state_e;

  // input slice
  // Each slot is written on its own gated clock, which lint would report as several drivers. The
  // array is packed, so that no tool reads it as a memory with two write clocks.
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][RECORD_BITS-1:0] slot_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]             slot_valid;
  logic                   push;
  logic                   pop;

  // head record fields
  logic [RECORD_BITS-1:0] head;
  logic [1:0]             head_type;
  logic [3:0]             head_tile;
  logic [7:0]             head_x;
  logic [7:0]             head_y;
  logic [13:0]            head_mv_x;
  logic [11:0]            head_mv_y;
  logic [1:0]             head_part;
  logic                   head_intra;
  logic [15:0]            head_mode;
  logic [5:0]             head_qp;
  logic [31:0]            head_vector;
  logic                   head_enable;

  // frame state
  intake_state_e          state;
  logic                   frame_ok;
  logic                   frame_context;
  logic                   next_context;
  logic                   frame_bank;
  logic                   next_in_flight;

  // current source row
  logic [3:0]             current_tile;
  logic [7:0]             current_row;
  logic                   current_keep;
  logic [1:0]             current_ring;
  logic [5:0]             current_base;
  logic [7:0]             current_width_m1;
  logic [7:0]             current_span;
  logic [11:0]            current_inverse;
  logic [9:0]             last_needed;
  logic [7:0]             current_point;
  logic                   current_all;
  logic                   current_started;
  logic [1:0]             current_offset;
  logic [1:0][15:0]       overlap;
  logic [5:0]             current_end;
  logic [1:0][15:0][5:0]  other_start;
  logic [1:0][15:0][5:0]  other_end;
  logic [1:0][15:0]       bank_overlap;
  tile_t                  fetched_tile;

  // ring row state of every tile and context
  logic [1:0][15:0][7:0]  release_point;
  logic [1:0][15:0][3:0]  held;
  logic [1:0][15:0][7:0]  point_next;
  logic [1:0][15:0][1:0]  offset_next;
  // Each tile's count is written on its own gated clock, which lint would report as several drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [15:0][8:0]       received_rows;
  /* verilator lint_on MULTIDRIVEN */
  logic [15:0]            row_started;
  logic [15:0]            released;
  logic [15:0]            released_next;
  logic [15:0]            started_next;
  logic [1:0]             frame_complete;

  // allocation
  logic                   keep;
  logic [3:0]             busy;
  logic [1:0]             pair_ring;
  logic                   pair_found;
  logic [1:0]             chosen_ring;
  logic                   ring_free;
  logic                   allocate;
  logic [1:0]             new_offset;

  // release
  logic [7:0]             released_point;
  logic [7:0]             release_limit;
  logic [1:0]             released_offset;
  logic [9:0]             release_span;
  logic [2:0]             release_count;
  logic [3:0]             release_run;
  logic [1:0]             release_rotate;
  logic [3:0]             release_clear;

  // record processing
  logic                   take_record;
  logic                   record_keep;
  logic [1:0]             record_ring;
  logic                   record_row_end;
  logic [7:0]             record_column;

  // ring writes
  // Each lane and half word is written on its own gated clock, which lint would report as several
  // drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [127:0]           vec_word;
  logic [31:0]            mode_word;
  /* verilator lint_on MULTIDRIVEN */
  logic                   vec_write;
  logic [7:0]             vec_write_address;
  logic                   mode_write;
  logic                   mode_write_select;
  logic [7:0]             mode_write_address;
  logic                   row_done;
  logic [3:0]             row_done_tile;
  logic [8:0]             row_done_count;
  logic                   mode_read_select;
  logic                   mode0_read;
  logic                   mode1_read;
  logic [31:0]            mode0_rdata;
  logic [31:0]            mode1_rdata;

  // take records into the two-entry slice
  assign push = si_valid && si_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      si_ready   <= 1'b0;
    end else begin
      case ({push, pop})
        2'b10: begin
          slot_valid[0] <= 1'b1;
          slot_valid[1] <= slot_valid[0];
          si_ready      <= !slot_valid[0];
        end
        2'b01: begin
          slot_valid[0] <= slot_valid[1];
          slot_valid[1] <= 1'b0;
          si_ready      <= 1'b1;
        end
        default: begin
          si_ready <= !slot_valid[1];
        end
      endcase
    end
  end

  // Clock each slot on its own gate. The si_valid input arrives late, so it joins each enable
  // last, after the terms from registered state.
  logic [1:0] slot_load;
  logic [1:0] slot_clk;

  assign slot_load[0] = pop || (si_valid && si_ready && (pop ? !slot_valid[1] : !slot_valid[0]));
  assign slot_load[1] = si_valid && si_ready && (pop ? slot_valid[1] : slot_valid[0]);

  rru_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (slot_load[0]),
    .test_enable (scan_en),
    .gated_clk   (slot_clk[0])
  );

  rru_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (slot_load[1]),
    .test_enable (scan_en),
    .gated_clk   (slot_clk[1])
  );

  always_ff @(posedge slot_clk[0]) begin
    if (push && (pop ? !slot_valid[1] : !slot_valid[0])) begin
      slot_data[0] <= si_data[RECORD_BITS-1:0];
    end else begin
      slot_data[0] <= slot_data[1];
    end
  end

  always_ff @(posedge slot_clk[1]) begin
    slot_data[1] <= si_data[RECORD_BITS-1:0];
  end

  // split the head record
  assign head        = slot_data[0];
  assign head_type   = head[1:0];
  assign head_tile   = head[5:2];
  assign head_x      = head[13:6];
  assign head_y      = head[21:14];
  assign head_mv_x   = head[35:22];
  assign head_mv_y   = head[47:36];
  assign head_part   = head[49:48];
  assign head_intra  = head[50];
  assign head_mode   = head[66:51];
  assign head_qp     = head[7:2];
  assign head_vector = {3'b000, head_intra, head_part,
                        head_intra ? 12'd0 : head_mv_y,
                        head_intra ? 14'd0 : head_mv_x};

  // select the frame's bank and the next context
  assign frame_bank     = frame_context ? ctx1.bank : ctx0.bank;
  assign next_in_flight = next_context ? ctx1.in_flight : ctx0.in_flight;
  assign fetched_tile   = frame_bank ? bank1.tiles[current_tile] : bank0.tiles[current_tile];

  // Look up every source record's own tile, since a disabled tile's records may arrive at any
  // column, also between the records of an open row.
  assign head_enable = frame_bank ? bank1.tiles[head_tile].enable : bank0.tiles[head_tile].enable;

  // decide whether the row is kept and which ring row it takes
  assign keep = ({2'b00, current_row} <= last_needed) &&
                (current_row >= current_point) && !current_all;

  always_comb begin
    busy = '0;
    for (int c = 0; c < 2; c++) begin
      for (int t = 0; t < 16; t++) begin
        if (overlap[c][t]) begin
          busy = busy | held[c][t];
        end
      end
    end
  end

  always_comb begin
    pair_found = 1'b0;
    pair_ring  = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (!busy[r] && !busy[(r + 1) % 4]) begin
        pair_found = 1'b1;
        pair_ring  = 2'(r);
      end
    end
  end

  assign new_offset  = pair_ring - current_row[1:0];
  assign chosen_ring = current_started ? current_offset + current_row[1:0] : pair_ring;
  assign ring_free   = current_started ? !busy[chosen_ring] : pair_found;
  assign allocate    = (state == STATE_COMMIT) && slot_valid[0] && keep && ring_free;

  // step through frame starts, row starts and records
  always_comb begin
    pop         = 1'b0;
    take_record = 1'b0;
    record_keep = current_keep;
    record_ring = current_ring;
    if (slot_valid[0]) begin
      case (state)
        STATE_RUN: begin
          if (head_type == 2'd1) begin
            pop = !committed_valid || !next_in_flight;
          end else if (head_type == 2'd0) begin
            if (!frame_ok || !head_enable) begin
              pop = 1'b1;
            end else if (head_x != 8'd0) begin
              pop         = 1'b1;
              take_record = 1'b1;
            end
          end else begin
            pop = 1'b1;
          end
        end
        STATE_COMMIT: begin
          record_keep = keep;
          record_ring = chosen_ring;
          if (!keep || ring_free) begin
            pop         = 1'b1;
            take_record = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_RUN;
      frame_ok      <= 1'b0;
      frame_context <= 1'b0;
      next_context  <= 1'b0;
      bind_valid    <= 1'b0;
      current_keep  <= 1'b0;
    end else begin
      bind_valid <= 1'b0;
      case (state)
        STATE_RUN: begin
          if (slot_valid[0] && head_type == 2'd1) begin
            if (!committed_valid) begin
              frame_ok <= 1'b0;
            end else if (!next_in_flight) begin
              frame_ok      <= 1'b1;
              frame_context <= next_context;
              next_context  <= !next_context;
              bind_valid    <= 1'b1;
              state         <= STATE_BIND;
            end
          end else if (slot_valid[0] && head_type == 2'd0 && frame_ok && head_enable &&
                       head_x == 8'd0) begin
            state <= STATE_FETCH;
          end
        end
        STATE_FETCH: begin
          state <= STATE_CALC;
        end
        STATE_CALC: begin
          state <= STATE_COMMIT;
        end
        STATE_COMMIT: begin
          if (pop) begin
            current_keep <= keep;
            state        <= STATE_RUN;
          end
        end
        default: begin
          state <= STATE_RUN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_RUN && slot_valid[0] && head_type == 2'd1) begin
      bind_context <= next_context;
      bind_qp      <= (head_qp > 6'd51) ? 6'd51 : head_qp;
    end
    if (allocate) begin
      current_ring <= chosen_ring;
    end
  end

  // take the row start
  logic row_start_load;
  logic row_start_clk;

  assign row_start_load = state == STATE_RUN && slot_valid[0] && head_type == 2'd0 && head_enable &&
                          head_x == 8'd0;

  rru_clock_gate u_row_start_gate (
    .clk         (clk),
    .enable      (row_start_load),
    .test_enable (scan_en),
    .gated_clk   (row_start_clk)
  );

  always_ff @(posedge row_start_clk) begin
    current_tile <= head_tile;
    current_row  <= head_y;
  end

  // fetch the tile entry, then its last needed row and its overlaps
  logic fetch_load;
  logic fetch_clk;

  assign fetch_load = state == STATE_FETCH;

  rru_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_load),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    current_base     <= fetched_tile.ring_word_base;
    current_width_m1 <= fetched_tile.src_w_m1;
    current_span     <= fetched_tile.y1 - fetched_tile.y0;
    current_inverse  <= fetched_tile.inverse;
  end

  always_comb begin
    current_end = current_base + current_width_m1[7:2];
    for (int t = 0; t < 16; t++) begin
      other_start[0][t] = bank0.tiles[t].ring_word_base;
      other_end[0][t]   = bank0.tiles[t].ring_word_base + bank0.tiles[t].src_w_m1[7:2];
      other_start[1][t] = bank1.tiles[t].ring_word_base;
      other_end[1][t]   = bank1.tiles[t].ring_word_base + bank1.tiles[t].src_w_m1[7:2];
    end
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < 16; t++) begin
        bank_overlap[b][t] = (current_base <= other_end[b][t]) && (other_start[b][t] <= current_end);
      end
    end
  end

  // work out the row's limit and overlaps
  logic calc_load;
  logic calc_clk;

  assign calc_load = state == STATE_CALC;

  rru_clock_gate u_calc_gate (
    .clk         (clk),
    .enable      (calc_load),
    .test_enable (scan_en),
    .gated_clk   (calc_clk)
  );

  always_ff @(posedge calc_clk) begin
    last_needed <= 10'((20'(current_span) * 20'(current_inverse)) >> 10) + 10'd1;
    overlap[0]  <= ctx0.bank ? bank_overlap[1] : bank_overlap[0];
    overlap[1]  <= ctx1.bank ? bank_overlap[1] : bank_overlap[0];
  end

  // follow the row's own tile state, releases included
  always_ff @(posedge clk) begin
    current_point   <= point_next[frame_context][current_tile];
    current_all     <= released_next[current_tile];
    current_started <= started_next[current_tile];
    current_offset  <= offset_next[frame_context][current_tile];
  end

  // work out which ring rows a release frees
  assign released_point  = release_point[release_context][release_tile];
  assign released_offset = (allocate && !current_started && frame_context == release_context &&
                            current_tile == release_tile) ? new_offset
                                                          : ring_offset[release_context][release_tile];
  assign release_span    = {1'b0, release_rows} - {2'b00, released_point};
  assign release_limit   = release_rows[8] ? 8'd255 : release_rows[7:0];

  always_comb begin
    if (release_span[9] || release_span == 10'd0) begin
      release_count = 3'd0;
    end else if (release_span >= 10'd4) begin
      release_count = 3'd4;
    end else begin
      release_count = release_span[2:0];
    end
    case (release_count)
      3'd0:    release_run = 4'b0000;
      3'd1:    release_run = 4'b0001;
      3'd2:    release_run = 4'b0011;
      3'd3:    release_run = 4'b0111;
      default: release_run = 4'b1111;
    endcase
    release_rotate = released_offset + released_point[1:0];
    release_clear  = 4'((8'(release_run) << release_rotate) | (8'(release_run) >> (3'd4 - 3'(release_rotate))));
    if (release_all) begin
      release_clear = 4'b1111;
    end
  end

  // next state of every tile, cleared when its context is bound
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int t = 0; t < 16; t++) begin
        point_next[c][t]  = release_point[c][t];
        offset_next[c][t] = ring_offset[c][t];
        if (release_valid && release_context == 1'(c) && release_tile == 4'(t) && !release_all &&
            release_limit > release_point[c][t]) begin
          point_next[c][t] = release_limit;
        end
        if (allocate && !current_started && frame_context == 1'(c) && current_tile == 4'(t)) begin
          offset_next[c][t] = new_offset;
        end
        if (bind_valid && bind_context == 1'(c)) begin
          point_next[c][t] = '0;
        end
      end
    end
    for (int t = 0; t < 16; t++) begin
      released_next[t] = released[t];
      started_next[t]  = row_started[t];
      if (release_valid && release_context == frame_context && release_tile == 4'(t) && release_all) begin
        released_next[t] = 1'b1;
      end
      if (allocate && current_tile == 4'(t)) begin
        started_next[t] = 1'b1;
      end
      if (bind_valid) begin
        released_next[t] = 1'b0;
        started_next[t]  = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int t = 0; t < 16; t++) begin
        logic [3:0] held_new;
        held_new = held[c][t];
        if (allocate && frame_context == 1'(c) && current_tile == 4'(t)) begin
          held_new = held_new | (4'b0001 << chosen_ring);
        end
        if (release_valid && release_context == 1'(c) && release_tile == 4'(t)) begin
          held_new = held_new & ~release_clear;
        end
        if (!rst_n || (bind_valid && bind_context == 1'(c))) begin
          held[c][t]          <= '0;
          release_point[c][t] <= '0;
        end else begin
          held[c][t]          <= held_new;
          release_point[c][t] <= point_next[c][t];
        end
        ring_offset[c][t] <= offset_next[c][t];
      end
    end
  end

  // Only the frame being received keeps row counts. An older frame has all its rows, so its
  // count reads as full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_started    <= '0;
      released       <= '0;
      frame_complete <= '0;
    end else begin
      row_started <= started_next;
      released    <= released_next;
      if (state == STATE_RUN && pop && head_type == 2'd1 && committed_valid) begin
        frame_complete[next_context] <= 1'b0;
        if (frame_context != next_context) begin
          frame_complete[frame_context] <= 1'b1;
        end
      end
    end
  end

  // count the rows of each tile on its own gated clock
  logic [15:0] received_load;
  logic [15:0] received_clk;

  for (genvar t = 0; t < 16; t++) begin : g_received
    assign received_load[t] = !rst_n || bind_valid || (row_done && row_done_tile == 4'(t));

    rru_clock_gate u_received_gate (
      .clk         (clk),
      .enable      (received_load[t]),
      .test_enable (scan_en),
      .gated_clk   (received_clk[t])
    );

    always_ff @(posedge received_clk[t]) begin
      if (!rst_n) begin
        received_rows[t] <= '0;
      end else if (bind_valid) begin
        received_rows[t] <= '0;
      end else begin
        received_rows[t] <= row_done_count;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int t = 0; t < 16; t++) begin
        rows_received[c][t] = received_rows[t] | {9{frame_complete[c]}};
      end
    end
  end

  // collect records into whole words
  assign record_column  = {current_base, 2'b00} + head_x;
  assign record_row_end = head_x == current_width_m1;

  // Write each lane of the words on its own gated clock. The ranges are constant, since one front
  // end read an indexed part-select on the left as a write of the whole word.
  logic [3:0] vec_lane_load;
  logic [3:0] vec_lane_clk;
  logic [1:0] mode_half_load;
  logic [1:0] mode_half_clk;

  for (genvar l = 0; l < 4; l++) begin : g_vec_lane
    assign vec_lane_load[l] = take_record && record_keep && (head_x[1:0] == 2'(l));

    rru_clock_gate u_vec_lane_gate (
      .clk         (clk),
      .enable      (vec_lane_load[l]),
      .test_enable (scan_en),
      .gated_clk   (vec_lane_clk[l])
    );

    always_ff @(posedge vec_lane_clk[l]) begin
      vec_word[32 * l + 31 : 32 * l] <= head_vector;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_mode_half
    assign mode_half_load[h] = take_record && record_keep && (head_x[0] == 1'(h));

    rru_clock_gate u_mode_half_gate (
      .clk         (clk),
      .enable      (mode_half_load[h]),
      .test_enable (scan_en),
      .gated_clk   (mode_half_clk[h])
    );

    always_ff @(posedge mode_half_clk[h]) begin
      mode_word[16 * h + 15 : 16 * h] <= head_mode;
    end
  end

  // address the words and the row end
  always_ff @(posedge clk) begin
    vec_write_address  <= {record_ring, record_column[7:2]};
    mode_write_select  <= record_ring[1];
    mode_write_address <= {record_ring[0], record_column[7:1]};
    row_done_tile      <= current_tile;
    row_done_count     <= {1'b0, head_y} + 9'd1;
  end

  // write a word when it is full or its source row ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_write  <= 1'b0;
      mode_write <= 1'b0;
      row_done   <= 1'b0;
    end else begin
      vec_write  <= take_record && record_keep && (head_x[1:0] == 2'd3 || record_row_end);
      mode_write <= take_record && record_keep && (head_x[0] || record_row_end);
      row_done   <= take_record && record_row_end;
    end
  end

  // give the classifier the read port when no write is due
  assign vec_rd_grant  = vec_rd_en && !vec_write;
  assign mode_rd_grant = mode_rd_en && !(mode_write && mode_write_select == mode_rd_sel);
  assign mode0_read    = mode_rd_grant && !mode_rd_sel;
  assign mode1_read    = mode_rd_grant && mode_rd_sel;

  always_ff @(posedge clk) begin
    if (mode_rd_grant) begin
      mode_read_select <= mode_rd_sel;
    end
  end

  assign mode_rd_data = mode_read_select ? mode1_rdata : mode0_rdata;

  // source rings
  rru_sram_256x128 u_src_vec (
    .clk   (clk),
    .ce    (vec_write || vec_rd_grant),
    .we    (vec_write),
    .addr  (vec_write ? vec_write_address : vec_rd_addr),
    .wdata (vec_word),
    .rdata (vec_rd_data)
  );

  rru_sram_256x32 u_src_mode0 (
    .clk   (clk),
    .ce    ((mode_write && !mode_write_select) || mode0_read),
    .we    (mode_write && !mode_write_select),
    .addr  ((mode_write && !mode_write_select) ? mode_write_address : mode_rd_addr),
    .wdata (mode_word),
    .rdata (mode0_rdata)
  );

  rru_sram_256x32 u_src_mode1 (
    .clk   (clk),
    .ce    ((mode_write && mode_write_select) || mode1_read),
    .we    (mode_write && mode_write_select),
    .addr  ((mode_write && mode_write_select) ? mode_write_address : mode_rd_addr),
    .wdata (mode_word),
    .rdata (mode1_rdata)
  );

endmodule
