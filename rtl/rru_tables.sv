// Layout banks, lambda table and frame contexts

module rru_tables
  import rru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [2:0]  acc_status,
  output logic [31:0] acc_rdata,

  output bank_t       bank0,
  output bank_t       bank1,
  output context_t    ctx0,
  output context_t    ctx1,
  output logic        committed_valid,

  input  logic        bind_valid,
  input  logic        bind_context,
  input  logic [5:0]  bind_qp,
  input  logic        frame_done_valid,
  input  logic        frame_done_context,
  input  logic        stream_error_set
);

  localparam int LAMBDA_ENTRIES = 52;

  // register contents
  logic [31:0] rect_word      [2][16];
  logic [24:0] scale_word     [2][16];
  logic [21:0] source_word    [2][16];
  logic [15:0] frame_word     [2];
  logic [13:0] threshold_word [2];
  logic [11:0] lambda_word    [LAMBDA_ENTRIES];

  // commit state and contexts
  logic        committed_bank;
  logic        stream_error;
  logic [1:0]  in_flight;
  // Each context is written on its own gated clock, which lint would report as several drivers. The
  // arrays are packed, so that no tool reads them as memories with two write clocks.
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0]  context_bank;
  logic [1:0][11:0] context_lambda;
  logic [1:0][5:0]  context_qp;
  /* verilator lint_on MULTIDRIVEN */

  // address decode
  logic        is_status;
  logic        is_commit;
  logic        is_clear;
  logic        is_lambda;
  logic        is_bank;
  logic        is_tile_field;
  logic        is_frame;
  logic        is_threshold;
  logic        address_ok;
  logic        target_bank;
  logic [3:0]  target_tile;
  logic [1:0]  target_field;
  logic [5:0]  target_lambda;
  logic [1:0]  bank_in_use;
  logic [1:0]  bank_locked;
  logic        refused;
  logic        write_ok;
  logic [31:0] read_data;
  logic [31:0] status_word;

  // entry write enables
  logic [1:0][15:0] rect_write;
  logic [1:0][15:0] scale_write;
  logic [1:0][15:0] source_write;
  logic [1:0]       frame_write;
  logic [1:0]       threshold_write;
  logic [LAMBDA_ENTRIES-1:0] lambda_write;

  // decode the register address
  assign is_status     = acc_addr == 12'h000;
  assign is_commit     = acc_addr == 12'h001;
  assign is_clear      = acc_addr == 12'h002;
  assign is_lambda     = (acc_addr[11:6] == 6'h01) && (acc_addr[5:0] < 6'(LAMBDA_ENTRIES));
  assign is_bank       = (acc_addr[11:8] == 4'h1) || (acc_addr[11:8] == 4'h2);
  assign is_tile_field = is_bank && (acc_addr[7:6] == 2'd0) && (acc_addr[1:0] != 2'd3);
  assign is_frame      = is_bank && (acc_addr[7:0] == 8'h40);
  assign is_threshold  = is_bank && (acc_addr[7:0] == 8'h41);
  assign address_ok    = is_status || is_commit || is_clear || is_lambda || is_tile_field || is_frame || is_threshold;
  assign target_bank   = acc_addr[9];
  assign target_tile   = acc_addr[5:2];
  assign target_field  = acc_addr[1:0];
  assign target_lambda = acc_addr[5:0];

  // refuse a bank that a frame in flight uses or that the next frame may bind
  assign bank_in_use[0] = (in_flight[0] && !context_bank[0]) || (in_flight[1] && !context_bank[1]);
  assign bank_in_use[1] = (in_flight[0] && context_bank[0]) || (in_flight[1] && context_bank[1]);
  assign bank_locked[0] = bank_in_use[0] || (committed_valid && !committed_bank);
  assign bank_locked[1] = bank_in_use[1] || (committed_valid && committed_bank);
  assign refused        = acc_write && is_bank && address_ok && bank_locked[target_bank];
  assign write_ok       = acc_valid && acc_write && address_ok && !refused;

  always_comb begin
    rect_write      = '0;
    scale_write     = '0;
    source_write    = '0;
    frame_write     = '0;
    threshold_write = '0;
    lambda_write    = '0;
    if (write_ok && is_tile_field) begin
      rect_write[target_bank][target_tile]   = target_field == 2'd0;
      scale_write[target_bank][target_tile]  = target_field == 2'd1;
      source_write[target_bank][target_tile] = target_field == 2'd2;
    end
    if (write_ok && is_frame) begin
      frame_write[target_bank] = 1'b1;
    end
    if (write_ok && is_threshold) begin
      threshold_write[target_bank] = 1'b1;
    end
    if (write_ok && is_lambda) begin
      lambda_write[target_lambda] = 1'b1;
    end
  end

  // bank entries, each on its own gated clock
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    for (genvar t = 0; t < 16; t++) begin : gen_tile
      logic        rect_clk;
      logic        scale_clk;
      logic        source_clk;
      logic [31:0] rect;
      logic [24:0] scale;
      logic [21:0] source;

      rru_clock_gate u_rect_gate (
        .clk         (clk),
        .enable      (rect_write[b][t]),
        .test_enable (scan_en),
        .gated_clk   (rect_clk)
      );

      rru_clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (scale_write[b][t]),
        .test_enable (scan_en),
        .gated_clk   (scale_clk)
      );

      rru_clock_gate u_source_gate (
        .clk         (clk),
        .enable      (source_write[b][t]),
        .test_enable (scan_en),
        .gated_clk   (source_clk)
      );

      always_ff @(posedge rect_clk) begin
        rect <= acc_wdata;
      end

      always_ff @(posedge scale_clk) begin
        scale <= acc_wdata[24:0];
      end

      always_ff @(posedge source_clk) begin
        source <= {acc_wdata[23:8], acc_wdata[7:2]};
      end

      assign rect_word[b][t]   = rect;
      assign scale_word[b][t]  = scale;
      assign source_word[b][t] = source;
    end

    logic        frame_clk;
    logic        threshold_clk;
    logic [15:0] frame;
    logic [13:0] threshold;

    rru_clock_gate u_frame_gate (
      .clk         (clk),
      .enable      (frame_write[b]),
      .test_enable (scan_en),
      .gated_clk   (frame_clk)
    );

    rru_clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      (threshold_write[b]),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge frame_clk) begin
      frame <= acc_wdata[15:0];
    end

    always_ff @(posedge threshold_clk) begin
      threshold <= acc_wdata[13:0];
    end

    assign frame_word[b]     = frame;
    assign threshold_word[b] = threshold;
  end

  // lambda entries, each on its own gated clock
  for (genvar q = 0; q < LAMBDA_ENTRIES; q++) begin : gen_lambda
    logic        lambda_clk;
    logic [11:0] lambda;

    rru_clock_gate u_lambda_gate (
      .clk         (clk),
      .enable      (lambda_write[q]),
      .test_enable (scan_en),
      .gated_clk   (lambda_clk)
    );

    always_ff @(posedge lambda_clk) begin
      lambda <= acc_wdata[11:0];
    end

    assign lambda_word[q] = lambda;
  end

  // present the banks
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      bank0.tiles[t].x0             = rect_word[0][t][7:0];
      bank0.tiles[t].y0             = rect_word[0][t][15:8];
      bank0.tiles[t].x1             = rect_word[0][t][23:16];
      bank0.tiles[t].y1             = rect_word[0][t][31:24];
      bank0.tiles[t].scale          = scale_word[0][t][11:0];
      bank0.tiles[t].inverse        = scale_word[0][t][23:12];
      bank0.tiles[t].enable         = scale_word[0][t][24];
      bank0.tiles[t].ring_word_base = source_word[0][t][5:0];
      bank0.tiles[t].src_w_m1       = source_word[0][t][13:6];
      bank0.tiles[t].src_h_m1       = source_word[0][t][21:14];
      bank1.tiles[t].x0             = rect_word[1][t][7:0];
      bank1.tiles[t].y0             = rect_word[1][t][15:8];
      bank1.tiles[t].x1             = rect_word[1][t][23:16];
      bank1.tiles[t].y1             = rect_word[1][t][31:24];
      bank1.tiles[t].scale          = scale_word[1][t][11:0];
      bank1.tiles[t].inverse        = scale_word[1][t][23:12];
      bank1.tiles[t].enable         = scale_word[1][t][24];
      bank1.tiles[t].ring_word_base = source_word[1][t][5:0];
      bank1.tiles[t].src_w_m1       = source_word[1][t][13:6];
      bank1.tiles[t].src_h_m1       = source_word[1][t][21:14];
    end
    bank0.frame_w_m1 = frame_word[0][7:0];
    bank0.frame_h_m1 = frame_word[0][15:8];
    bank0.threshold  = threshold_word[0];
    bank1.frame_w_m1 = frame_word[1][7:0];
    bank1.frame_h_m1 = frame_word[1][15:8];
    bank1.threshold  = threshold_word[1];
  end

  // read back a register
  assign status_word = {25'd0, in_flight[1], in_flight[0], stream_error, bank_in_use[1], bank_in_use[0],
                        committed_valid, committed_bank};

  always_comb begin
    read_data = '0;
    if (is_status) begin
      read_data = status_word;
    end else if (is_lambda) begin
      read_data = {20'd0, lambda_word[target_lambda]};
    end else if (is_tile_field) begin
      case (target_field)
        2'd0:    read_data = rect_word[target_bank][target_tile];
        2'd1:    read_data = {7'd0, scale_word[target_bank][target_tile]};
        default: read_data = {8'd0, source_word[target_bank][target_tile][21:6],
                               source_word[target_bank][target_tile][5:0], 2'd0};
      endcase
    end else if (is_frame) begin
      read_data = {16'd0, frame_word[target_bank]};
    end else if (is_threshold) begin
      read_data = {18'd0, threshold_word[target_bank]};
    end
  end

  // answer the access one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!address_ok) begin
      acc_status <= ST_BAD_ADDRESS;
      acc_rdata  <= '0;
    end else if (refused) begin
      acc_status <= ST_REFUSED;
      acc_rdata  <= '0;
    end else begin
      acc_status <= ST_OK;
      acc_rdata  <= acc_write ? 32'd0 : read_data;
    end
  end

  // commit and stream error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_valid <= 1'b0;
      committed_bank  <= 1'b0;
      stream_error    <= 1'b0;
    end else begin
      if (write_ok && is_commit) begin
        committed_valid <= 1'b1;
        committed_bank  <= acc_wdata[0];
      end
      if (stream_error_set) begin
        stream_error <= 1'b1;
      end else if (write_ok && is_clear && acc_wdata[0]) begin
        stream_error <= 1'b0;
      end
    end
  end

  // bind and retire frame contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (bind_valid && bind_context == 1'(c)) begin
          in_flight[c] <= 1'b1;
        end else if (frame_done_valid && frame_done_context == 1'(c)) begin
          in_flight[c] <= 1'b0;
        end
      end
    end
  end

  // take the bank, lambda and QP of a context as it is bound
  logic [1:0] context_load;
  logic [1:0] context_clk;

  for (genvar c = 0; c < 2; c++) begin : gen_context
    assign context_load[c] = bind_valid && bind_context == 1'(c);

    rru_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (context_load[c]),
      .test_enable (scan_en),
      .gated_clk   (context_clk[c])
    );

    always_ff @(posedge context_clk[c]) begin
      context_bank[c]   <= committed_bank;
      context_lambda[c] <= lambda_word[bind_qp];
      context_qp[c]     <= bind_qp;
    end
  end

  always_comb begin
    ctx0.in_flight = in_flight[0];
    ctx0.bank      = context_bank[0];
    ctx0.lambda    = context_lambda[0];
    ctx0.qp        = context_qp[0];
    ctx1.in_flight = in_flight[1];
    ctx1.bank      = context_bank[1];
    ctx1.lambda    = context_lambda[1];
    ctx1.qp        = context_qp[1];
  end

endmodule
