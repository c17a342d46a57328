// Frame counts

module rru_frame_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        refined_done,
  input  logic        frame_done,
  output logic [31:0] count_word
);

  logic [16:0] running;
  logic [16:0] running_next;

  assign running_next = running + 17'(refined_done);

  // count refined records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
    end else if (frame_done) begin
      running <= '0;
    end else begin
      running <= running_next;
    end
  end

  // capture the count at each frame end
  logic count_load;
  logic count_clk;

  assign count_load = ~rst_n | frame_done;

  rru_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count_word <= '0;
    end else begin
      count_word <= {count_word[31:17] + 15'd1, running_next};
    end
  end

endmodule
