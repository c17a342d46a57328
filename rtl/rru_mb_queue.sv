// Classified macroblock queue

module rru_mb_queue
  import rru_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,
  input  logic      push_valid,
  input  mb_entry_t push_entry,
  output logic      almost_full,
  output logic      fetch_valid,
  output mb_entry_t fetch_entry,
  input  logic      fetch_advance,
  output logic      head_valid,
  output mb_entry_t head_entry,
  input  logic      head_pop
);

  localparam int DEPTH = 32;
  localparam int ALMOST_FULL_USED = DEPTH - 8;

  // Each entry is written in its own block on its own gated clock. The linter takes this
  // for a multiple driver, so that check is off for the array alone. The array is packed, so
  // that no tool reads it as a memory with 32 write clocks.
  /* verilator lint_off MULTIDRIVEN */
  mb_entry_t [DEPTH-1:0] entries;
  /* verilator lint_on MULTIDRIVEN */
  logic [5:0] write_pointer;
  logic [5:0] fetch_pointer;
  logic [5:0] head_pointer;
  logic [5:0] write_next;
  logic [5:0] head_next;
  logic [5:0] used_next;

  // store each entry on its own gated clock
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_load[i] = push_valid & (write_pointer[4:0] == 5'(i));

    rru_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entries[i] <= push_entry;
    end
  end

  // move the three pointers
  assign write_next = write_pointer + 6'(push_valid);
  assign head_next  = head_pointer + 6'(head_pop);
  assign used_next  = write_next - head_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      head_pointer  <= '0;
      almost_full   <= 1'b0;
    end else begin
      write_pointer <= write_next;
      fetch_pointer <= fetch_pointer + 6'(fetch_advance);
      head_pointer  <= head_next;
      almost_full   <= used_next >= 6'(ALMOST_FULL_USED);
    end
  end

  // show the oldest entry to each side
  assign fetch_valid = fetch_pointer != write_pointer;
  assign fetch_entry = entries[fetch_pointer[4:0]];
  assign head_valid  = head_pointer != fetch_pointer;
  assign head_entry  = entries[head_pointer[4:0]];

endmodule
