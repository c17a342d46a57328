// Search register file

module rru_regfile #(
  parameter int LANES = 3,
  parameter int OFFSETS = 9
) (
  input  logic                     clk,
  input  logic                     scan_en,

  input  logic                     a_en,
  input  logic [2:0]               a_row,
  input  logic [191:0]             a_data,

  input  logic                     b_en,
  input  logic [2:0]               b_row,
  input  logic [191:0]             b_data,

  input  logic [LANES-1:0][3:0]    rd_row,
  input  logic [LANES-1:0][3:0]    rd_offset,
  output logic [LANES-1:0][127:0]  rd_pixels
);

  localparam int ROWS = 12;
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 192 / GROUPS;

  // decode the rows written this cycle
  logic [ROWS-1:0] write_row;

  for (genvar r = 0; r < ROWS / 2; r++) begin : g_write_decode
    assign write_row[r] = a_en & (a_row == 3'(r));
    assign write_row[r + ROWS / 2] = b_en & (b_row == 3'(r));
  end

  // store each row on its own gated clock
  logic [ROWS-1:0]        row_clk;
  logic [ROWS-1:0][191:0] rows;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    rru_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (write_row[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[r])
    );

    logic [191:0] stored_q;

    if (r < ROWS / 2) begin : g_port_a
      always_ff @(posedge row_clk[r]) begin
        stored_q <= a_data;
      end
    end else begin : g_port_b
      always_ff @(posedge row_clk[r]) begin
        stored_q <= b_data;
      end
    end

    assign rows[r] = stored_q;
  end

  // build one read port a lane
  for (genvar l = 0; l < LANES; l++) begin : g_port
    // decode the row, one copy a pixel group
    (* keep *) logic [GROUPS-1:0][ROWS-1:0] select_q;
    logic [3:0] offset_q;

    always_ff @(posedge clk) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int r = 0; r < ROWS; r++) begin
          select_q[g][r] <= (rd_row[l] == 4'(r));
        end
      end
      offset_q <= rd_offset[l];
    end

    // pick the row or the data being written to it
    logic [191:0] row_data;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic                  hit_a;
      logic                  hit_b;
      logic [GROUP_BITS-1:0] stored;

      assign hit_a = |(select_q[g][ROWS/2-1:0] & write_row[ROWS/2-1:0]);
      assign hit_b = |(select_q[g][ROWS-1:ROWS/2] & write_row[ROWS-1:ROWS/2]);

      always_comb begin
        stored = '0;
        for (int r = 0; r < ROWS; r++) begin
          stored = stored | ({GROUP_BITS{select_q[g][r]}} & rows[r][g*GROUP_BITS +: GROUP_BITS]);
        end
      end

      always_comb begin
        if (hit_a) begin
          row_data[g*GROUP_BITS +: GROUP_BITS] = a_data[g*GROUP_BITS +: GROUP_BITS];
        end else if (hit_b) begin
          row_data[g*GROUP_BITS +: GROUP_BITS] = b_data[g*GROUP_BITS +: GROUP_BITS];
        end else begin
          row_data[g*GROUP_BITS +: GROUP_BITS] = stored;
        end
      end
    end

    logic [191:0] row_q;
    (* keep *) logic [3:0][OFFSETS-1:0] offset_select_q;

    always_ff @(posedge clk) begin
      row_q <= row_data;
      for (int q = 0; q < 4; q++) begin
        for (int o = 0; o < OFFSETS; o++) begin
          offset_select_q[q][o] <= (offset_q == 4'(o));
        end
      end
    end

    // select 16 columns for the lane
    always_comb begin
      rd_pixels[l] = '0;
      for (int p = 0; p < 16; p++) begin
        for (int o = 0; o < OFFSETS; o++) begin
          rd_pixels[l][8*p +: 8] = rd_pixels[l][8*p +: 8] | ({8{offset_select_q[p/4][o]}} & row_q[8*(p+o) +: 8]);
        end
      end
    end
  end

endmodule
