// Co-located vector scaler

module rru_scaler
  import rru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  mb_entry_t   in_entry,
  input  logic [11:0] in_scale,
  output logic        out_valid,
  output mb_entry_t   out_entry
);

  // magnitudes and signs
  logic        valid_1;
  mb_entry_t   entry_1;
  logic [11:0] scale_1;
  logic        negative_x_1;
  logic        negative_y_1;
  logic [13:0] magnitude_x_1;
  logic [11:0] magnitude_y_1;

  // rounded products, quarter pel
  logic        valid_2;
  mb_entry_t   entry_2;
  logic        negative_x_2;
  logic        negative_y_2;
  logic [15:0] rounded_x_2;
  logic [13:0] rounded_y_2;

  // clamped magnitudes
  logic [15:0] limit_x;
  logic [13:0] limit_y;
  logic [13:0] clamped_x;
  logic [11:0] clamped_y;

  // take the magnitude of each component
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_1       <= in_entry;
    scale_1       <= in_scale;
    negative_x_1  <= in_entry.mv_x[13];
    negative_y_1  <= in_entry.mv_y[11];
    magnitude_x_1 <= in_entry.mv_x[13] ? 14'(-in_entry.mv_x) : in_entry.mv_x;
    magnitude_y_1 <= in_entry.mv_y[11] ? 12'(-in_entry.mv_y) : in_entry.mv_y;
  end

  // multiply by s, add half and drop the ten fraction bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    entry_2      <= entry_1;
    negative_x_2 <= negative_x_1;
    negative_y_2 <= negative_y_1;
    rounded_x_2  <= 16'((26'(magnitude_x_1) * 26'(scale_1) + 26'd512) >> 10);
    rounded_y_2  <= 14'((24'(magnitude_y_1) * 24'(scale_1) + 24'd512) >> 10);
  end

  // clamp to Level 4.1, one more on the negative side
  assign limit_x = negative_x_2 ? 16'(-MV_X_MIN) : 16'(MV_X_MAX);
  assign limit_y = negative_y_2 ? 14'(-MV_Y_MIN) : 14'(MV_Y_MAX);

  always_comb begin
    clamped_x = (rounded_x_2 > limit_x) ? limit_x[13:0] : rounded_x_2[13:0];
    clamped_y = (rounded_y_2 > limit_y) ? limit_y[11:0] : rounded_y_2[11:0];
  end

  // restore the signs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    out_entry      <= entry_2;
    out_entry.mv_x <= negative_x_2 ? -$signed(clamped_x) : $signed(clamped_x);
    out_entry.mv_y <= negative_y_2 ? -$signed(clamped_y) : $signed(clamped_y);
  end

endmodule
