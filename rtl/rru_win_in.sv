// Reference stream into the window buffer

module rru_win_in
  import rru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [255:0] ref_tdata,
  input  logic         ref_tlast,
  input  logic [15:0]  ref_tuser,

  input  logic         flush_done,
  input  logic         req_valid,
  input  logic [15:0]  req_mb_addr,

  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data,

  output logic [1:0]   slot_full,
  input  logic         slot_release,
  output logic         stream_error
);

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [15:0]  user;
  } beat_t;

  // register the beat at the pins, with a spare entry behind a flopped ready
  beat_t       incoming;
  beat_t       head;
  beat_t       spare;
  logic        head_valid;
  logic        spare_valid;
  logic        spare_valid_next;
  logic        take;
  logic        write;

  assign incoming = {ref_tdata, ref_tlast, ref_tuser};

  // Beats are dropped at the pins until the flush request has been accepted.
  assign take = ref_tvalid & ref_tready & flush_done;

  assign spare_valid_next = spare_valid ? ~write : (take & head_valid & ~write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ref_tready <= 1'b0;
    end else begin
      head_valid <= spare_valid | take | (head_valid & ~write);
      spare_valid <= spare_valid_next;
      ref_tready <= ~spare_valid_next;
    end
  end

  // Load the head and the spare only when they take a beat. They hold stale data while their valid
  // flag is low, and every reader qualifies them with that flag.
  logic        head_load;
  logic        head_clk;
  logic        spare_load;
  logic        spare_clk;

  assign head_load = spare_valid ? write : (take & (~head_valid | write));
  assign spare_load = ~spare_valid & take & head_valid & ~write;

  rru_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= spare_valid ? spare : incoming;
  end

  rru_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= incoming;
  end

  // expected answer addresses, in request order
  // The two slots of expected load on their own gated clocks. Lint reads that as two drivers of
  // one signal, so the warning is waived for this declaration.
  // verilator lint_off MULTIDRIVEN
  logic [1:0][15:0] expected;
  // verilator lint_on MULTIDRIVEN
  logic [1:0]       expected_valid;
  logic             request_slot;
  logic             fill_slot;
  logic [4:0]       fill_row;
  logic             release_slot;
  logic             last_row;

  assign last_row = (fill_row == 5'd31);

  // store each expected address on its own gated clock
  for (genvar s = 0; s < 2; s++) begin : g_expected
    logic expected_load;
    logic expected_clk;

    assign expected_load = req_valid & (request_slot == 1'(s));

    rru_clock_gate u_expected_gate (
      .clk         (clk),
      .enable      (expected_load),
      .test_enable (scan_en),
      .gated_clk   (expected_clk)
    );

    always_ff @(posedge expected_clk) begin
      expected[s] <= req_mb_addr;
    end
  end

  // slot accounting
  assign write = head_valid & ~slot_full[fill_slot] & ~rd_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_valid <= '0;
      request_slot <= 1'b0;
      fill_slot <= 1'b0;
      fill_row <= '0;
      release_slot <= 1'b0;
      slot_full <= '0;
    end else begin
      if (write) begin
        fill_row <= fill_row + 5'd1;
      end

      if (write & last_row) begin
        slot_full[fill_slot] <= 1'b1;
        expected_valid[fill_slot] <= 1'b0;
        fill_slot <= ~fill_slot;
      end

      if (req_valid) begin
        expected_valid[request_slot] <= 1'b1;
        request_slot <= ~request_slot;
      end

      if (slot_release) begin
        slot_full[release_slot] <= 1'b0;
        release_slot <= ~release_slot;
      end
    end
  end

  // check address and last flag of each written beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_error <= 1'b0;
    end else begin
      stream_error <= write & (~expected_valid[fill_slot] | (head.user != expected[fill_slot]) | (head.last != last_row));
    end
  end

  // window buffer, where a search read wins over the waiting beat
  rru_sram_64x256 u_win (
    .clk   (clk),
    .ce    (rd_en | write),
    .we    (write),
    .addr  (rd_en ? rd_addr : {fill_slot, fill_row}),
    .wdata (head.data),
    .rdata (rd_data)
  );

endmodule
