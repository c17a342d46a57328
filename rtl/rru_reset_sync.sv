// Reset synchronizer

module rru_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] release_stage;
  logic [1:0] domain_stage;

  // assert at once, release on the clock
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n)
      release_stage <= '0;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  // Pass the reset through two plain flops so that assertion also reaches the domain on a clock edge.
  always_ff @(posedge clk) begin
    domain_stage <= {domain_stage[0], release_stage[1]};
  end

  // In test mode the pin drives the domain reset, so that scan capture controls it.
  // Select with a kit cell: a select left to synthesis may gain a consensus term through which
  // the pin still reaches every flop while test_mode is held low.
  logic functional_mode;

  assign functional_mode = ~test_mode;

  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (rst_pin_n),
    .B1 (functional_mode),
    .B2 (domain_stage[1]),
    .Y  (rst_n)
  );

endmodule
