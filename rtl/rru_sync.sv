// Two-flop synchronizer

module rru_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // Leave both stages without a reset, so that each stage feeds only the next.
  // The user's own reset takes the output, and the clock flushes the chain during reset.
  always_ff @(posedge clk) begin
    first_stage <= d;
    q           <= first_stage;
  end

endmodule
