// Half-sample interpolator

module rru_interp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic         emit,
  input  logic         parity,
  input  logic [2:0]   column,
  input  logic [255:0] win_pixels,

  output logic         b_en,
  output logic [2:0]   b_row,
  output logic [191:0] b_data
);

  // Emitting rows arrive every third cycle, so one bank of narrow filters serves the
  // vertical sums and b in turn, and one bank of wide filters serves j in three parts.
  // Each filter splits 20 a - 5 b + c into 4 a - b and c, one register stage ahead of
  // the final sum. The vertical sums carry the +16 of h, and the taps add up to 32,
  // so every j sum already carries its rounding constant of 512.

  localparam int NARROW = 17;
  localparam int WIDE = 6;

  function automatic logic [7:0] narrow_clip(input logic signed [14:0] value);
    if (value < 0) begin
      return 8'd0;
    end else if (value[13]) begin
      return 8'd255;
    end else begin
      return value[12:5];
    end
  endfunction

  function automatic logic [7:0] wide_clip(input logic signed [20:0] value);
    if (value < 0) begin
      return 8'd0;
    end else if (value[19:18] != 2'b00) begin
      return 8'd255;
    end else begin
      return value[17:10];
    end
  endfunction

  // track each emitting row
  logic [7:1] emit_q;
  logic [7:1] parity_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_q <= '0;
    end else begin
      emit_q <= {emit_q[6:1], push & emit};
    end
  end

  always_ff @(posedge clk) begin
    parity_q <= {parity_q[6:1], parity};
  end

  // copy the filter input selects, one pair a filter, since each drives a wide mux
  (* keep *) logic [NARROW-1:0] narrow_high_q;
  (* keep *) logic [NARROW-1:0] narrow_across_q;
  (* keep *) logic [WIDE-1:0]   wide_first_q;
  (* keep *) logic [WIDE-1:0]   wide_second_q;

  always_ff @(posedge clk) begin
    narrow_high_q <= {NARROW{emit_q[1]}};
    narrow_across_q <= {NARROW{emit_q[2]}};
    wide_first_q <= {WIDE{emit_q[2]}};
    wide_second_q <= {WIDE{emit_q[3]}};
  end

  // gate each register group
  logic       line_clk;
  logic       narrow_clk;
  logic       low_clk;
  logic       high_clk;
  logic       b_clk;
  logic       wide_clk;
  logic [2:0] j_clk;

  rru_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  rru_clock_gate u_narrow_gate (
    .clk         (clk),
    .enable      (|emit_q[3:1]),
    .test_enable (scan_en),
    .gated_clk   (narrow_clk)
  );

  rru_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (emit_q[2]),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  rru_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (emit_q[3]),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  rru_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (emit_q[4]),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  rru_clock_gate u_wide_gate (
    .clk         (clk),
    .enable      (|emit_q[5:3]),
    .test_enable (scan_en),
    .gated_clk   (wide_clk)
  );

  for (genvar part = 0; part < 3; part++) begin : g_j_gate
    rru_clock_gate u_j_gate (
      .clk         (clk),
      .enable      (emit_q[4 + part]),
      .test_enable (scan_en),
      .gated_clk   (j_clk[part])
    );
  end

  // shift window columns X0-3 to X0+18 in
  logic [5:0][21:0][7:0] line_q;

  always_ff @(posedge line_clk) begin
    for (int n = 0; n < 5; n++) begin
      line_q[n] <= line_q[n+1];
    end
    for (int p = 0; p < 22; p++) begin
      line_q[5][p] <= win_pixels[8*(int'(column) + 1 + p) +: 8];
    end
  end

  // start the narrow filters
  logic [NARROW-1:0][5:0][7:0] narrow_in;
  logic [NARROW-1:0][8:0]      narrow_c_q;
  logic signed [11:0]          narrow_d_q [NARROW];

  always_comb begin
    for (int f = 0; f < NARROW; f++) begin
      for (int t = 0; t < 6; t++) begin
        if (narrow_across_q[f]) begin
          narrow_in[f][t] = line_q[2][f+t];
        end else if (narrow_high_q[f] && f < 5) begin
          narrow_in[f][t] = line_q[t][17+f];
        end else begin
          narrow_in[f][t] = line_q[t][f];
        end
      end
    end
  end

  always_ff @(posedge narrow_clk) begin
    for (int f = 0; f < NARROW; f++) begin
      narrow_c_q[f] <= 9'(narrow_in[f][0]) + 9'(narrow_in[f][5]);
      narrow_d_q[f] <= (12'(narrow_in[f][2]) << 2) + (12'(narrow_in[f][3]) << 2) - 12'(narrow_in[f][1]) - 12'(narrow_in[f][4]);
    end
  end

  // finish the narrow filters
  logic signed [14:0]     narrow_sum [NARROW];
  logic [NARROW-1:0][7:0] narrow_pixel;

  always_comb begin
    for (int f = 0; f < NARROW; f++) begin
      narrow_sum[f] = $signed(15'(narrow_c_q[f])) + (15'(narrow_d_q[f]) <<< 2) + 15'(narrow_d_q[f]) + 15'sd16;
      narrow_pixel[f] = narrow_clip(narrow_sum[f]);
    end
  end

  logic signed [14:0] vert_low_q [17];
  logic signed [14:0] vert_high_q [5];
  logic signed [14:0] vert [22];
  logic [13:0][7:0]   h_low_q;
  logic [1:0][7:0]    h_high_q;
  logic [16:0][7:0]   b_q;

  always_ff @(posedge low_clk) begin
    for (int f = 0; f < NARROW; f++) begin
      vert_low_q[f] <= narrow_sum[f];
    end
    for (int p = 0; p < 14; p++) begin
      h_low_q[p] <= narrow_pixel[p+3];
    end
  end

  always_ff @(posedge high_clk) begin
    for (int f = 0; f < 5; f++) begin
      vert_high_q[f] <= narrow_sum[f];
    end
    for (int p = 0; p < 2; p++) begin
      h_high_q[p] <= narrow_pixel[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 22; p++) begin
      vert[p] = (p < NARROW) ? vert_low_q[p] : vert_high_q[p-NARROW];
    end
  end

  always_ff @(posedge b_clk) begin
    b_q <= narrow_pixel;
  end

  // start the wide filters
  logic signed [14:0] wide_in [WIDE][6];
  logic signed [15:0] wide_c_q [WIDE];
  logic signed [17:0] wide_d_q [WIDE];

  always_comb begin
    for (int w = 0; w < WIDE; w++) begin
      for (int t = 0; t < 6; t++) begin
        if (wide_first_q[w]) begin
          wide_in[w][t] = vert[w+t];
        end else if (wide_second_q[w] || w == WIDE - 1) begin
          wide_in[w][t] = vert[6+w+t];
        end else begin
          wide_in[w][t] = vert[12+w+t];
        end
      end
    end
  end

  always_ff @(posedge wide_clk) begin
    for (int w = 0; w < WIDE; w++) begin
      wide_c_q[w] <= 16'(wide_in[w][0]) + 16'(wide_in[w][5]);
      wide_d_q[w] <= (18'(wide_in[w][2]) <<< 2) + (18'(wide_in[w][3]) <<< 2) - 18'(wide_in[w][1]) - 18'(wide_in[w][4]);
    end
  end

  // finish the wide filters
  logic [WIDE-1:0][7:0] wide_pixel;

  always_comb begin
    for (int w = 0; w < WIDE; w++) begin
      wide_pixel[w] = wide_clip(21'(wide_c_q[w]) + (21'(wide_d_q[w]) <<< 2) + 21'(wide_d_q[w]));
    end
  end

  logic [5:0][7:0] j_first_q;
  logic [5:0][7:0] j_second_q;
  logic [4:0][7:0] j_third_q;

  always_ff @(posedge j_clk[0]) begin
    j_first_q <= wide_pixel;
  end

  always_ff @(posedge j_clk[1]) begin
    j_second_q <= wide_pixel;
  end

  always_ff @(posedge j_clk[2]) begin
    j_third_q <= wide_pixel[4:0];
  end

  // write h, b and j in turn
  always_comb begin
    b_en = emit_q[5] | emit_q[6] | emit_q[7];
    if (emit_q[5]) begin
      b_row = {2'd1, parity_q[5]};
      b_data = {64'd0, h_high_q, h_low_q};
    end else if (emit_q[6]) begin
      b_row = {2'd0, parity_q[6]};
      b_data = {56'd0, b_q};
    end else begin
      b_row = {2'd2, parity_q[7]};
      b_data = {56'd0, j_third_q, j_second_q, j_first_q};
    end
  end

endmodule
