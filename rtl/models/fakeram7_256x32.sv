// fakeram7_256x32 behavioural model

module fakeram7_256x32 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [31:0]    wd_in,
  output logic [31:0]    rd_out
);

  logic [31:0] mem [256];

  always_ff @(posedge clk) begin
    // unknown controls lose the read, and every word that a write may have reached
    if (ce_in !== 1'b0 && $isunknown({ce_in, we_in, addr_in})) begin
      rd_out <= 'x;
      if (we_in !== 1'b0)
        for (int word = 0; word < 256; word++)
          mem[word] <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
