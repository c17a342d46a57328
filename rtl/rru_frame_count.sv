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

  // count refined records, and capture the count at each frame end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
      count_word <= '0;
    end else if (frame_done) begin
      running <= '0;
      count_word <= {count_word[31:17] + 15'd1, running_next};
    end else begin
      running <= running_next;
    end
  end

endmodule
