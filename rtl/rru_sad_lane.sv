// SAD lane

module rru_sad_lane #(
  parameter int DEPTH = 9,
  parameter int HALF_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_half,
  input  logic [127:0] ref_pixels,
  input  logic [127:0] cur_pixels,

  output logic [15:0]  total
);

  logic valid_diff;
  logic valid_quad;
  logic valid_row;
  logic first_diff;
  logic first_quad;
  logic first_row;
  logic half_diff;
  logic half_quad;
  logic half_row;

  // gate the idle pipeline and accumulators
  logic pipe_clk;
  logic acc_clk;

  rru_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (in_valid | valid_diff | valid_quad | valid_row | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  rru_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (valid_row),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      valid_diff <= 1'b0;
      valid_quad <= 1'b0;
      valid_row <= 1'b0;
    end else begin
      valid_diff <= in_valid;
      valid_quad <= valid_diff;
      valid_row <= valid_quad;
    end
  end

  always_ff @(posedge pipe_clk) begin
    first_diff <= in_first;
    first_quad <= first_diff;
    first_row <= first_quad;
    half_diff <= in_half;
    half_quad <= half_diff;
    half_row <= half_quad;
  end

  // take absolute differences
  logic [15:0][7:0] diff_q;

  always_ff @(posedge pipe_clk) begin
    for (int p = 0; p < 16; p++) begin
      if (ref_pixels[8*p +: 8] > cur_pixels[8*p +: 8]) begin
        diff_q[p] <= ref_pixels[8*p +: 8] - cur_pixels[8*p +: 8];
      end else begin
        diff_q[p] <= cur_pixels[8*p +: 8] - ref_pixels[8*p +: 8];
      end
    end
  end

  // sum groups of four
  logic [3:0][9:0] quad_q;

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      quad_q[q] <= 10'(diff_q[4*q]) + 10'(diff_q[4*q+1]) + 10'(diff_q[4*q+2]) + 10'(diff_q[4*q+3]);
    end
  end

  // sum the row
  logic [11:0] row_sad_q;

  always_ff @(posedge pipe_clk) begin
    row_sad_q <= 12'(quad_q[0]) + 12'(quad_q[1]) + 12'(quad_q[2]) + 12'(quad_q[3]);
  end

  // accumulate into the rotating candidate totals
  logic [DEPTH-1:0][15:0] acc_q;
  logic [15:0]            head;
  logic [15:0]            sum;

  assign head = half_row ? acc_q[DEPTH-HALF_DEPTH] : acc_q[0];
  assign sum = (first_row ? 16'd0 : head) + 16'(row_sad_q);

  always_ff @(posedge acc_clk) begin
    for (int d = 0; d < DEPTH - 1; d++) begin
      acc_q[d] <= acc_q[d+1];
    end
    acc_q[DEPTH-1] <= sum;
  end

  assign total = acc_q[DEPTH-1];

endmodule
