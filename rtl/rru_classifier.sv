// Output macroblock classifier

module rru_classifier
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
  output logic                  release_valid,
  output logic                  release_context,
  output logic [3:0]            release_tile,
  output logic [8:0]            release_rows,
  output logic                  release_all,

  output logic                  vec_rd_en,
  output logic [7:0]            vec_rd_addr,
  input  logic                  vec_rd_grant,
  input  logic [127:0]          vec_rd_data,
  output logic                  mode_rd_en,
  output logic                  mode_rd_sel,
  output logic [7:0]            mode_rd_addr,
  input  logic                  mode_rd_grant,
  input  logic [31:0]           mode_rd_data,

  output logic                  out_valid,
  output mb_entry_t             out_entry,
  output logic [11:0]           out_scale,
  input  logic                  queue_almost_full
);

  localparam logic [11:0] UNIT_SCALE = 12'd1024;
  localparam int          MAX_IN_FLIGHT = 8;

  typedef struct packed {
    logic [7:0] x;
    logic [7:0] y;
    logic       frame_context;
    logic       bank;
    logic       row_last;
    logic       frame_last_row;
  } position_t;

  // source entry as stored in the vector ring
  typedef struct packed {
    logic        intra;
    logic [1:0]  part;
    logic [11:0] mv_y;
    logic [13:0] mv_x;
  } source_t;

  // frame walk
  logic [1:0]  frames_pending;
  logic        walk_active;
  logic        walk_context;
  logic        walk_bank;
  logic [7:0]  walk_x;
  logic [7:0]  walk_y;
  logic [7:0]  walk_w_m1;
  logic [7:0]  walk_h_m1;
  logic        start_bank;
  logic        issue;
  logic        issue_last;
  logic [3:0]  in_flight;
  logic [2:0]  push_delay;

  // stage acceptance
  logic        f1_accept;
  logic        f2_accept;
  logic        f3_accept;
  logic        f4_accept;
  logic        r_accept;
  logic        r_finish;

  // tile tests
  logic        f1_valid;
  position_t   f1_position;
  tile_t [15:0] f1_tiles;
  logic [15:0] f1_contains;
  logic [15:0] f1_band;

  // owner
  logic        f2_valid;
  position_t   f2_position;
  logic [15:0] f2_contains;
  logic        f2_seam;
  logic [3:0]  f2_owner;
  logic        f2_owned;
  tile_t       f2_tile;

  // co-located products
  logic        f3_valid;
  position_t   f3_position;
  logic        f3_owned;
  logic [3:0]  f3_owner;
  logic        f3_seam;
  logic [7:0]  f3_dx;
  logic [7:0]  f3_dy;
  logic [11:0] f3_inverse;
  logic        f3_scaled;
  logic [5:0]  f3_base;
  logic [7:0]  f3_w_m1;
  logic [7:0]  f3_h_m1;

  // co-located source
  logic        f4_valid;
  position_t   f4_position;
  logic        f4_owned;
  logic [3:0]  f4_owner;
  logic        f4_seam;
  logic [9:0]  f4_px;
  logic [9:0]  f4_py;
  logic [5:0]  f4_base;
  logic [7:0]  f4_w_m1;
  logic [7:0]  f4_h_m1;
  logic        f4_has_right;
  logic        f4_has_below;
  logic [7:0]  f4_sx;
  logic [7:0]  f4_sy;
  logic [7:0]  f4_column;
  logic [8:0]  f4_need;
  logic        f4_scaled;
  logic [3:0]  f4_words;

  // ring reads
  logic        r_valid;
  position_t   r_position;
  logic        r_owned;
  logic [3:0]  r_owner;
  logic        r_seam;
  logic        r_scaled;
  logic        r_has_right;
  logic        r_has_below;
  logic [7:0]  r_column;
  logic [1:0]  r_sy_low;
  logic [8:0]  r_need;
  logic        r_rows_ok_early;
  logic [1:0]  r_offset_early;
  logic        r_rows_ok_late;
  logic [1:0]  r_offset_late;
  logic        r_waited;
  logic [3:0]  r_words;
  logic [3:0]  r_words_done;
  logic        r_mode_done;
  logic        r_sweep_issued;
  logic        rows_ok;
  logic [1:0]  ring_first;
  logic [1:0]  ring_second;
  logic [7:0]  word_address [4];
  logic [3:0]  words_pending;
  logic [1:0]  pick;
  logic [7:0]  pick_address;
  logic        pick_hit;
  logic        vec_deliver;
  logic [3:0]  words_left;
  logic        mode_pending;
  logic [8:0]  mode_tag;
  logic        mode_hit;
  logic        mode_deliver;
  logic        reads_finished;
  logic        sweep_start;
  logic        sweep_idle;

  // word cache for the co-located row
  logic         cache_valid;
  logic [7:0]   cache_tag;
  logic [127:0] cache_data;
  logic         mode_cache_valid;
  logic [8:0]   mode_cache_tag;
  logic [31:0]  mode_cache_data;

  // deliveries to the gather registers
  logic         delivery_valid;
  logic [1:0]   delivery_word;
  logic         delivery_from_read;
  logic [1:0]   delivery_lane;
  logic         mode_delivery_valid;
  logic         mode_delivery_from_read;
  logic         mode_delivery_lane;
  logic [127:0] delivered_word;
  logic [31:0]  delivered_mode;
  source_t      lane_first;
  source_t      lane_second;
  logic [1:0]   lane_next;

  // gather
  logic         d_valid;
  position_t    d_position;
  logic         d_owned;
  logic [3:0]   d_owner;
  logic         d_seam;
  logic         d_scaled;
  logic         d_has_right;
  logic         d_has_below;
  logic         g_valid;
  position_t    g_position;
  logic         g_owned;
  logic [3:0]   g_owner;
  logic         g_seam;
  logic         g_scaled;
  logic         g_has_right;
  logic         g_has_below;
  // Each member is written on its own gated clock, which lint would report as several drivers. The
  // array is packed, so that no tool reads it as a memory with four write clocks.
  /* verilator lint_off MULTIDRIVEN */
  source_t [3:0] group;
  /* verilator lint_on MULTIDRIVEN */
  logic [15:0]  gathered_mode;
  logic [3:0]   member;
  logic signed [13:0] member_x [4];
  logic signed [11:0] member_y [4];
  logic signed [13:0] pair_max_x [2];
  logic signed [13:0] pair_min_x [2];
  logic signed [11:0] pair_max_y [2];
  logic signed [11:0] pair_min_y [2];

  // group range
  logic         c_valid;
  position_t    c_position;
  logic         c_owned;
  logic [3:0]   c_owner;
  logic         c_seam;
  tile_t        c_tile;
  logic         c_scaled;
  source_t      c_source;
  logic [15:0]  c_mode;
  logic signed [13:0] c_max_x;
  logic signed [13:0] c_min_x;
  logic signed [11:0] c_max_y;
  logic signed [11:0] c_min_y;
  logic signed [14:0] range_x;
  logic signed [12:0] range_y;
  logic [13:0]  threshold;
  logic         disagree;

  // release sweep
  logic         sweep_busy;
  logic [3:0]   sweep_tile;
  logic         sweep_context;
  logic         sweep_bank;
  logic [7:0]   sweep_y;
  logic         sweep_last_row;
  tile_t        sweep_entry;
  logic         sweep_hit;
  logic         b_valid;
  logic         b_all;
  logic [3:0]   b_tile;
  logic         b_context;
  logic [8:0]   b_dy;
  logic [11:0]  b_inverse;
  logic [7:0]   b_h_m1;
  logic         s_valid;
  logic         s_all;
  logic [3:0]   s_tile;
  logic         s_context;
  logic [10:0]  s_rows;
  logic [7:0]   s_h_m1;

  // count bound frames and walk them in order
  assign start_bank = walk_context ? ctx1.bank : ctx0.bank;
  assign issue      = walk_active && f1_accept && (in_flight < 4'(MAX_IN_FLIGHT)) && !queue_almost_full;
  assign issue_last = issue && (walk_x == walk_w_m1) && (walk_y == walk_h_m1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_pending <= '0;
      walk_active    <= 1'b0;
      walk_context   <= 1'b0;
    end else begin
      frames_pending <= frames_pending + 2'(bind_valid) - 2'(issue_last);
      if (!walk_active && frames_pending != 2'd0) begin
        walk_active <= 1'b1;
      end else if (issue_last) begin
        walk_active  <= 1'b0;
        walk_context <= !walk_context;
      end
    end
  end

  // take the frame size while the walk is idle
  logic walk_size_load;
  logic walk_size_clk;

  assign walk_size_load = !walk_active;

  rru_clock_gate u_walk_size_gate (
    .clk         (clk),
    .enable      (walk_size_load),
    .test_enable (scan_en),
    .gated_clk   (walk_size_clk)
  );

  always_ff @(posedge walk_size_clk) begin
    walk_bank <= start_bank;
    walk_w_m1 <= start_bank ? bank1.frame_w_m1 : bank0.frame_w_m1;
    walk_h_m1 <= start_bank ? bank1.frame_h_m1 : bank0.frame_h_m1;
  end

  // step the column on every issue
  logic walk_x_load;
  logic walk_x_clk;

  assign walk_x_load = !walk_active || issue;

  rru_clock_gate u_walk_x_gate (
    .clk         (clk),
    .enable      (walk_x_load),
    .test_enable (scan_en),
    .gated_clk   (walk_x_clk)
  );

  always_ff @(posedge walk_x_clk) begin
    if (!walk_active) begin
      walk_x <= '0;
    end else if (walk_x == walk_w_m1) begin
      walk_x <= '0;
    end else begin
      walk_x <= walk_x + 8'd1;
    end
  end

  // step the row at the end of each row
  logic walk_y_load;
  logic walk_y_clk;

  assign walk_y_load = !walk_active || (issue && walk_x == walk_w_m1);

  rru_clock_gate u_walk_y_gate (
    .clk         (clk),
    .enable      (walk_y_load),
    .test_enable (scan_en),
    .gated_clk   (walk_y_clk)
  );

  always_ff @(posedge walk_y_clk) begin
    if (!walk_active) begin
      walk_y <= '0;
    end else begin
      walk_y <= walk_y + 8'd1;
    end
  end

  // keep at most eight macroblocks between issue and the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_delay <= '0;
      in_flight  <= '0;
    end else begin
      push_delay <= {push_delay[1:0], out_valid};
      in_flight  <= in_flight + 4'(issue) - 4'(push_delay[2]);
    end
  end

  // stage acceptance, from the ring reads back to the walk
  assign f4_accept = !f4_valid || r_accept;
  assign f3_accept = !f3_valid || f4_accept;
  assign f2_accept = !f2_valid || f3_accept;
  assign f1_accept = !f1_valid || f2_accept;

  // test the macroblock against every tile rectangle and seam band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else if (f1_accept) begin
      f1_valid <= issue;
    end
  end

  // Each stage register loads on its stage's accept, as the hold select did, so that every stage
  // register keeps exactly release 1.1's contents.
  logic f1_load;
  logic f1_clk;

  assign f1_load = f1_accept;

  rru_clock_gate u_f1_gate (
    .clk         (clk),
    .enable      (f1_load),
    .test_enable (scan_en),
    .gated_clk   (f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    f1_position.x              <= walk_x;
    f1_position.y              <= walk_y;
    f1_position.frame_context  <= walk_context;
    f1_position.bank           <= walk_bank;
    f1_position.row_last       <= walk_x == walk_w_m1;
    f1_position.frame_last_row <= walk_y == walk_h_m1;
  end

  assign f1_tiles = f1_position.bank ? bank1.tiles : bank0.tiles;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      logic [8:0] x;
      logic [8:0] y;
      logic [8:0] x0;
      logic [8:0] x1;
      logic [8:0] y0;
      logic [8:0] y1;
      logic       inside_x;
      logic       inside_y;
      logic       grown_x;
      logic       grown_y;
      logic       inner_x;
      logic       inner_y;
      x  = {1'b0, f1_position.x};
      y  = {1'b0, f1_position.y};
      x0 = {1'b0, f1_tiles[t].x0};
      x1 = {1'b0, f1_tiles[t].x1};
      y0 = {1'b0, f1_tiles[t].y0};
      y1 = {1'b0, f1_tiles[t].y1};
      inside_x = (x >= x0) && (x <= x1);
      inside_y = (y >= y0) && (y <= y1);
      grown_x  = (x + 9'd1 >= x0) && (x <= x1 + 9'd1);
      grown_y  = (y + 9'd1 >= y0) && (y <= y1 + 9'd1);
      inner_x  = (x >= x0 + 9'd1) && (x + 9'd1 <= x1);
      inner_y  = (y >= y0 + 9'd1) && (y + 9'd1 <= y1);
      f1_contains[t] = f1_tiles[t].enable && inside_x && inside_y;
      f1_band[t]     = f1_tiles[t].enable && grown_x && grown_y && !(inner_x && inner_y);
    end
  end

  // pick the lowest-numbered owner and fetch its entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else if (f2_accept) begin
      f2_valid <= f1_valid;
    end
  end

  // load the stage when a macroblock enters it
  logic f2_load;
  logic f2_clk;

  assign f2_load = f2_accept;

  rru_clock_gate u_f2_gate (
    .clk         (clk),
    .enable      (f2_load),
    .test_enable (scan_en),
    .gated_clk   (f2_clk)
  );

  always_ff @(posedge f2_clk) begin
    f2_position <= f1_position;
    f2_contains <= f1_contains;
    f2_seam     <= |f1_band;
  end

  always_comb begin
    f2_owner = 4'd0;
    for (int t = 15; t >= 0; t--) begin
      if (f2_contains[t]) begin
        f2_owner = 4'(t);
      end
    end
  end

  assign f2_owned = |f2_contains;
  assign f2_tile  = f2_position.bank ? bank1.tiles[f2_owner] : bank0.tiles[f2_owner];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f3_valid <= 1'b0;
    end else if (f3_accept) begin
      f3_valid <= f2_valid;
    end
  end

  // load the stage when a macroblock enters it
  logic f3_load;
  logic f3_clk;

  assign f3_load = f3_accept;

  rru_clock_gate u_f3_gate (
    .clk         (clk),
    .enable      (f3_load),
    .test_enable (scan_en),
    .gated_clk   (f3_clk)
  );

  always_ff @(posedge f3_clk) begin
    f3_position <= f2_position;
    f3_owned    <= f2_owned;
    f3_owner    <= f2_owner;
    f3_seam     <= f2_seam;
    f3_dx       <= f2_position.x - f2_tile.x0;
    f3_dy       <= f2_position.y - f2_tile.y0;
    f3_inverse  <= f2_tile.inverse;
    f3_scaled   <= f2_tile.scale != UNIT_SCALE;
    f3_base     <= f2_tile.ring_word_base;
    f3_w_m1     <= f2_tile.src_w_m1;
    f3_h_m1     <= f2_tile.src_h_m1;
  end

  // map the offsets into the source through r
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f4_valid <= 1'b0;
    end else if (f4_accept) begin
      f4_valid <= f3_valid;
    end
  end

  // load the stage when a macroblock enters it
  logic f4_load;
  logic f4_clk;

  assign f4_load = f4_accept;

  rru_clock_gate u_f4_gate (
    .clk         (clk),
    .enable      (f4_load),
    .test_enable (scan_en),
    .gated_clk   (f4_clk)
  );

  always_ff @(posedge f4_clk) begin
    f4_position <= f3_position;
    f4_owned    <= f3_owned;
    f4_owner    <= f3_owner;
    f4_seam     <= f3_seam;
    f4_px       <= 10'((20'(f3_dx) * 20'(f3_inverse)) >> 10);
    f4_py       <= 10'((20'(f3_dy) * 20'(f3_inverse)) >> 10);
    f4_scaled   <= f3_scaled;
    f4_base     <= f3_base;
    f4_w_m1     <= f3_w_m1;
    f4_h_m1     <= f3_h_m1;
  end

  // clamp into the source and list the ring words the group needs
  assign f4_has_right = f4_px < {2'b00, f4_w_m1};
  assign f4_has_below = f4_py < {2'b00, f4_h_m1};
  assign f4_sx        = f4_has_right ? f4_px[7:0] : f4_w_m1;
  assign f4_sy        = f4_has_below ? f4_py[7:0] : f4_h_m1;
  assign f4_column    = {f4_base, 2'b00} + f4_sx;
  assign f4_need      = f4_has_below ? f4_py[8:0] + 9'd2 : {1'b0, f4_h_m1} + 9'd1;
  assign f4_words[0]  = f4_owned;
  assign f4_words[1]  = f4_owned && f4_scaled && f4_has_right && (f4_column[1:0] == 2'd3);
  assign f4_words[2]  = f4_owned && f4_scaled && f4_has_below;
  assign f4_words[3]  = f4_words[1] && f4_has_below;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (r_accept) begin
      r_valid <= f4_valid;
    end
  end

  // load the stage when a macroblock enters it
  logic r_load;
  logic r_clk;

  assign r_load = r_accept;

  rru_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_load),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_position      <= f4_position;
    r_owned         <= f4_owned;
    r_owner         <= f4_owner;
    r_seam          <= f4_seam;
    r_scaled        <= f4_scaled;
    r_has_right     <= f4_has_right;
    r_has_below     <= f4_has_below;
    r_column        <= f4_column;
    r_sy_low        <= f4_sy[1:0];
    r_need          <= f4_need;
    r_words         <= f4_words;
    r_rows_ok_early <= !f4_owned || (rows_received[f4_position.frame_context][f4_owner] >= f4_need);
    r_offset_early  <= ring_offset[f4_position.frame_context][f4_owner];
  end

  // wait for the group's source rows, rechecking every cycle
  always_ff @(posedge clk) begin
    r_rows_ok_late <= rows_received[r_position.frame_context][r_owner] >= r_need;
    r_offset_late  <= ring_offset[r_position.frame_context][r_owner];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_waited       <= 1'b0;
      r_words_done   <= '0;
      r_mode_done    <= 1'b0;
      r_sweep_issued <= 1'b0;
    end else if (r_accept) begin
      r_waited       <= 1'b0;
      r_words_done   <= '0;
      r_mode_done    <= 1'b0;
      r_sweep_issued <= 1'b0;
    end else begin
      r_waited <= 1'b1;
      if (vec_deliver) begin
        r_words_done[pick] <= 1'b1;
      end
      if (mode_deliver) begin
        r_mode_done <= 1'b1;
      end
      if (sweep_start) begin
        r_sweep_issued <= 1'b1;
      end
    end
  end

  assign rows_ok     = r_rows_ok_early || (r_waited && r_rows_ok_late);
  assign ring_first  = (r_rows_ok_early ? r_offset_early : r_offset_late) + r_sy_low;
  assign ring_second = ring_first + 2'd1;

  assign word_address[0] = {ring_first, r_column[7:2]};
  assign word_address[1] = {ring_first, r_column[7:2] + 6'd1};
  assign word_address[2] = {ring_second, r_column[7:2]};
  assign word_address[3] = {ring_second, r_column[7:2] + 6'd1};

  // read one vector word a cycle unless the cache holds it
  assign words_pending = r_words & ~r_words_done;

  always_comb begin
    pick = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (words_pending[i]) begin
        pick = 2'(i);
      end
    end
  end

  assign pick_address = word_address[pick];
  assign pick_hit     = !pick[1] && cache_valid && (cache_tag == pick_address);
  assign vec_rd_en    = r_valid && rows_ok && (words_pending != 4'd0) && !pick_hit;
  assign vec_rd_addr  = pick_address;
  assign vec_deliver  = r_valid && rows_ok && (words_pending != 4'd0) && (pick_hit || vec_rd_grant);
  assign words_left   = words_pending & ~({3'b000, vec_deliver} << pick);

  // read the co-located mode word the same way
  assign mode_pending = r_owned && !r_mode_done;
  assign mode_tag     = {ring_first, r_column[7:1]};
  assign mode_hit     = mode_cache_valid && (mode_cache_tag == mode_tag);
  assign mode_rd_en   = r_valid && rows_ok && mode_pending && !mode_hit;
  assign mode_rd_sel  = mode_tag[8];
  assign mode_rd_addr = mode_tag[7:0];
  assign mode_deliver = r_valid && rows_ok && mode_pending && (mode_hit || mode_rd_grant);

  // leave once every read is done and, at a row end, the release sweep has started
  assign reads_finished = rows_ok && (words_left == 4'd0) && (!mode_pending || mode_deliver);
  assign sweep_start    = r_valid && r_position.row_last && reads_finished && !r_sweep_issued && sweep_idle;

  always_comb begin
    r_finish = 1'b0;
    if (r_valid && reads_finished) begin
      if (!r_position.row_last) begin
        r_finish = 1'b1;
      end else if (r_position.frame_last_row) begin
        r_finish = r_sweep_issued && sweep_idle;
      end else begin
        r_finish = sweep_start;
      end
    end
  end

  assign r_accept = !r_valid || r_finish;

  // The caches are emptied when a new output row reaches the reads. A ring row changes only after
  // a release, and releases follow the last read of a row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid      <= 1'b0;
      mode_cache_valid <= 1'b0;
    end else if (r_accept && f4_valid && f4_position.x == 8'd0) begin
      cache_valid      <= 1'b0;
      mode_cache_valid <= 1'b0;
    end else begin
      if (vec_rd_en && vec_rd_grant && !pick[1]) begin
        cache_valid <= 1'b1;
      end
      if (mode_rd_en && mode_rd_grant) begin
        mode_cache_valid <= 1'b1;
      end
    end
  end

  // tag a cached word when it is read
  logic cache_tag_load;
  logic cache_tag_clk;

  assign cache_tag_load = vec_rd_en && vec_rd_grant && !pick[1];

  rru_clock_gate u_cache_tag_gate (
    .clk         (clk),
    .enable      (cache_tag_load),
    .test_enable (scan_en),
    .gated_clk   (cache_tag_clk)
  );

  always_ff @(posedge cache_tag_clk) begin
    cache_tag <= pick_address;
  end

  logic mode_cache_tag_load;
  logic mode_cache_tag_clk;

  assign mode_cache_tag_load = mode_rd_en && mode_rd_grant;

  rru_clock_gate u_mode_cache_tag_gate (
    .clk         (clk),
    .enable      (mode_cache_tag_load),
    .test_enable (scan_en),
    .gated_clk   (mode_cache_tag_clk)
  );

  always_ff @(posedge mode_cache_tag_clk) begin
    mode_cache_tag <= mode_tag;
  end

  // keep the read data a cycle later
  logic cache_data_load;
  logic cache_data_clk;

  assign cache_data_load = delivery_valid && delivery_from_read && !delivery_word[1];

  rru_clock_gate u_cache_data_gate (
    .clk         (clk),
    .enable      (cache_data_load),
    .test_enable (scan_en),
    .gated_clk   (cache_data_clk)
  );

  always_ff @(posedge cache_data_clk) begin
    cache_data <= vec_rd_data;
  end

  logic mode_cache_data_load;
  logic mode_cache_data_clk;

  assign mode_cache_data_load = mode_delivery_valid && mode_delivery_from_read;

  rru_clock_gate u_mode_cache_data_gate (
    .clk         (clk),
    .enable      (mode_cache_data_load),
    .test_enable (scan_en),
    .gated_clk   (mode_cache_data_clk)
  );

  always_ff @(posedge mode_cache_data_clk) begin
    mode_cache_data <= mode_rd_data;
  end

  // pass each delivery to the gather stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivery_valid      <= 1'b0;
      mode_delivery_valid <= 1'b0;
    end else begin
      delivery_valid      <= vec_deliver;
      mode_delivery_valid <= mode_deliver;
    end
  end

  always_ff @(posedge clk) begin
    delivery_word           <= pick;
    delivery_from_read      <= !pick_hit;
    delivery_lane           <= r_column[1:0];
    mode_delivery_from_read <= !mode_hit;
    mode_delivery_lane      <= r_column[0];
  end

  // pick the group members out of the delivered words
  assign delivered_word = delivery_from_read ? vec_rd_data : cache_data;
  assign delivered_mode = mode_delivery_from_read ? mode_rd_data : mode_cache_data;
  assign lane_next      = delivery_lane + 2'd1;
  assign lane_first     = delivered_word[32 * delivery_lane +: 29];
  assign lane_second    = delivered_word[32 * lane_next +: 29];

  // write each member on its own gated clock
  logic [3:0] group_load;
  logic [3:0] group_clk;

  assign group_load[0] = delivery_valid && !delivery_word[0] && !delivery_word[1];
  assign group_load[1] = delivery_valid && !delivery_word[0] && delivery_word[1];
  assign group_load[2] = delivery_valid && (delivery_word[0] || delivery_lane != 2'd3) && !delivery_word[1];
  assign group_load[3] = delivery_valid && (delivery_word[0] || delivery_lane != 2'd3) && delivery_word[1];

  for (genvar m = 0; m < 4; m++) begin : g_member
    rru_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_load[m]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[m])
    );

    if (m < 2) begin : g_first
      always_ff @(posedge group_clk[m]) begin
        group[m] <= lane_first;
      end
    end else begin : g_second
      always_ff @(posedge group_clk[m]) begin
        group[m] <= lane_second;
      end
    end
  end

  // take the mode of the delivered word
  logic gathered_mode_load;
  logic gathered_mode_clk;

  assign gathered_mode_load = mode_delivery_valid;

  rru_clock_gate u_gathered_mode_gate (
    .clk         (clk),
    .enable      (gathered_mode_load),
    .test_enable (scan_en),
    .gated_clk   (gathered_mode_clk)
  );

  always_ff @(posedge gathered_mode_clk) begin
    gathered_mode <= delivered_mode[16 * mode_delivery_lane +: 16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= r_finish;
    end
  end

  // load the stage when a macroblock leaves the reads
  logic d_load;
  logic d_clk;

  assign d_load = r_finish;

  rru_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (d_load),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_position  <= r_position;
    d_owned     <= r_owned;
    d_owner     <= r_owner;
    d_seam      <= r_seam;
    d_scaled    <= r_scaled;
    d_has_right <= r_has_right;
    d_has_below <= r_has_below;
  end

  // hold the macroblock while its last delivery is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    g_position  <= d_position;
    g_owned     <= d_owned;
    g_owner     <= d_owner;
    g_seam      <= d_seam;
    g_scaled    <= d_scaled;
    g_has_right <= d_has_right;
    g_has_below <= d_has_below;
  end

  // Members are held as (column, row) in group[2 * column + row]. Members left out stand in as the
  // opposite extreme, so they never set the range.
  assign member[0] = !group[0].intra;
  assign member[1] = g_scaled && g_has_below && !group[1].intra;
  assign member[2] = g_scaled && g_has_right && !group[2].intra;
  assign member[3] = g_scaled && g_has_right && g_has_below && !group[3].intra;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      member_x[i] = $signed(group[i].mv_x);
      member_y[i] = $signed(group[i].mv_y);
    end
    for (int p = 0; p < 2; p++) begin
      logic signed [13:0] x_a;
      logic signed [13:0] x_b;
      logic signed [11:0] y_a;
      logic signed [11:0] y_b;
      x_a = member[2 * p] ? member_x[2 * p] : 14'sh2000;
      x_b = member[2 * p + 1] ? member_x[2 * p + 1] : 14'sh2000;
      pair_max_x[p] = (x_a > x_b) ? x_a : x_b;
      x_a = member[2 * p] ? member_x[2 * p] : 14'sh1fff;
      x_b = member[2 * p + 1] ? member_x[2 * p + 1] : 14'sh1fff;
      pair_min_x[p] = (x_a < x_b) ? x_a : x_b;
      y_a = member[2 * p] ? member_y[2 * p] : 12'sh800;
      y_b = member[2 * p + 1] ? member_y[2 * p + 1] : 12'sh800;
      pair_max_y[p] = (y_a > y_b) ? y_a : y_b;
      y_a = member[2 * p] ? member_y[2 * p] : 12'sh7ff;
      y_b = member[2 * p + 1] ? member_y[2 * p + 1] : 12'sh7ff;
      pair_min_y[p] = (y_a < y_b) ? y_a : y_b;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= g_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_position <= g_position;
    c_owned    <= g_owned;
    c_owner    <= g_owner;
    c_seam     <= g_seam;
    c_scaled   <= g_scaled;
    c_source   <= group[0];
    c_mode     <= gathered_mode;
    c_max_x    <= (pair_max_x[0] > pair_max_x[1]) ? pair_max_x[0] : pair_max_x[1];
    c_min_x    <= (pair_min_x[0] < pair_min_x[1]) ? pair_min_x[0] : pair_min_x[1];
    c_max_y    <= (pair_max_y[0] > pair_max_y[1]) ? pair_max_y[0] : pair_max_y[1];
    c_min_y    <= (pair_min_y[0] < pair_min_y[1]) ? pair_min_y[0] : pair_min_y[1];
  end

  // compare the group's spread with the threshold and build the entry
  assign threshold = c_position.bank ? bank1.threshold : bank0.threshold;
  assign c_tile    = c_position.bank ? bank1.tiles[c_owner] : bank0.tiles[c_owner];
  assign range_x   = 15'(c_max_x) - 15'(c_min_x);
  assign range_y   = 13'(c_max_y) - 13'(c_min_y);
  assign disagree  = c_owned && c_scaled &&
                     ((range_x > $signed({1'b0, threshold})) || (15'(range_y) > $signed({1'b0, threshold})));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_entry.mb_x          <= c_position.x;
    out_entry.mb_y          <= c_position.y;
    out_entry.frame_context <= c_position.frame_context;
    out_entry.tile          <= c_owned ? c_owner : 4'd0;
    out_entry.refined       <= c_seam || disagree;
    out_entry.seam          <= c_seam;
    out_entry.disagree      <= disagree;
    out_entry.background    <= !c_owned;
    out_entry.intra         <= c_owned && c_source.intra;
    out_entry.frame_end     <= c_position.row_last && c_position.frame_last_row;
    out_entry.mv_x          <= (c_owned && !c_source.intra) ? c_source.mv_x : 14'd0;
    out_entry.mv_y          <= (c_owned && !c_source.intra) ? c_source.mv_y : 12'd0;
    out_entry.part          <= c_owned ? c_source.part : 2'd0;
    out_entry.mode          <= c_owned ? c_mode : 16'd0;
    out_scale               <= c_owned ? c_tile.scale : UNIT_SCALE;
  end

  // release ring rows after the last read of each output row, one tile a cycle
  assign sweep_idle  = !sweep_busy && !b_valid && !s_valid;
  assign sweep_entry = sweep_bank ? bank1.tiles[sweep_tile] : bank0.tiles[sweep_tile];
  assign sweep_hit   = sweep_last_row ||
                       (sweep_entry.enable && (sweep_y >= sweep_entry.y0) && (sweep_y <= sweep_entry.y1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
      b_valid    <= 1'b0;
      s_valid    <= 1'b0;
    end else begin
      if (sweep_start) begin
        sweep_busy <= 1'b1;
      end else if (sweep_tile == 4'd15) begin
        sweep_busy <= 1'b0;
      end
      b_valid <= sweep_busy && sweep_hit;
      s_valid <= b_valid;
    end
  end

  // take the output row when the sweep starts
  logic sweep_load;
  logic sweep_clk;

  assign sweep_load = sweep_start;

  rru_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_load),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    sweep_context  <= r_position.frame_context;
    sweep_bank     <= r_position.bank;
    sweep_y        <= r_position.y;
    sweep_last_row <= r_position.frame_last_row;
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_tile <= 4'd0;
    end else if (sweep_busy) begin
      sweep_tile <= sweep_tile + 4'd1;
    end
    b_all     <= sweep_last_row || (sweep_y == sweep_entry.y1);
    b_tile    <= sweep_tile;
    b_context <= sweep_context;
    b_dy      <= {1'b0, sweep_y} + 9'd1 - {1'b0, sweep_entry.y0};
    b_inverse <= sweep_entry.inverse;
    b_h_m1    <= sweep_entry.src_h_m1;
    s_all     <= b_all;
    s_tile    <= b_tile;
    s_context <= b_context;
    s_rows    <= 11'((21'(b_dy) * 21'(b_inverse)) >> 10);
    s_h_m1    <= b_h_m1;
  end

  // Release the rows below the next output row's co-located row. The clamp to the last source row
  // keeps that row while later output rows still read it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_context <= s_context;
    release_tile    <= s_tile;
    release_all     <= s_all;
    release_rows    <= (s_rows > {3'b000, s_h_m1}) ? {1'b0, s_h_m1} : s_rows[8:0];
  end

`ifndef SYNTHESIS
  // check that frames are bound in alternating contexts
  logic expected_bind_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_bind_context <= 1'b0;
    end else if (bind_valid) begin
      expected_bind_context <= !expected_bind_context;
      assert (bind_context == expected_bind_context)
        else $error("rru_classifier: frame bound out of order");
    end
  end
`endif

endmodule
