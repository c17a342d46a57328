// Pixel stream into the current-macroblock buffer

module rru_pix_in
  import rru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pix_tvalid,
  output logic         pix_tready,
  input  logic [127:0] pix_tdata,
  input  logic         pix_tlast,
  input  logic [15:0]  pix_tuser,

  input  logic         flush_done,
  input  logic         req_valid,
  input  logic [15:0]  req_mb_addr,

  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data,

  output logic [7:0]   slot_full,
  input  logic         slot_release,
  output logic         stream_error
);

  typedef struct packed {
    logic [127:0] data;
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
  logic        consume;

  assign incoming = {pix_tdata, pix_tlast, pix_tuser};

  // Beats are dropped at the pins until the flush request has been accepted.
  assign take = pix_tvalid & pix_tready & flush_done;

  assign spare_valid_next = spare_valid ? ~consume : (take & head_valid & ~consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      pix_tready <= 1'b0;
    end else begin
      head_valid <= spare_valid | take | (head_valid & ~consume);
      spare_valid <= spare_valid_next;
      pix_tready <= ~spare_valid_next;
    end
  end

  // Load the head and the spare only when they take a beat. They hold stale data while their valid
  // flag is low, and every reader qualifies them with that flag.
  logic        head_load;
  logic        head_clk;
  logic        spare_load;
  logic        spare_clk;

  assign head_load = spare_valid ? consume : (take & (~head_valid | consume));
  assign spare_load = ~spare_valid & take & head_valid & ~consume;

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

  // Two expected addresses are enough, because pixel request k + 2 waits for the release of window
  // k, and the search takes that window only after pixel answer k has filled its slot.
  // The two slots of expected load on their own gated clocks. Lint reads that as two drivers of
  // one signal, so the warning is waived for this declaration.
  // verilator lint_off MULTIDRIVEN
  logic [1:0][15:0] expected;
  // verilator lint_on MULTIDRIVEN
  logic [1:0]       expected_valid;
  logic             request_slot;
  logic             answer_slot;
  logic [2:0]       fill_slot;
  logic [3:0]       fill_row;
  logic [2:0]       release_slot;
  logic             last_row;
  logic             write;

  assign last_row = (fill_row == 4'd15);
  assign answer_slot = fill_slot[0];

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

  // slot accounting, even rows wait in the pair register
  assign consume = head_valid & ~slot_full[fill_slot] & (~fill_row[0] | ~rd_en);
  assign write = consume & fill_row[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_valid <= '0;
      request_slot <= '0;
      fill_slot <= '0;
      fill_row <= '0;
      release_slot <= '0;
      slot_full <= '0;
    end else begin
      if (consume) begin
        fill_row <= fill_row + 4'd1;
      end

      if (consume & last_row) begin
        slot_full[fill_slot] <= 1'b1;
        expected_valid[answer_slot] <= 1'b0;
        fill_slot <= fill_slot + 3'd1;
      end

      if (req_valid) begin
        expected_valid[request_slot] <= 1'b1;
        request_slot <= ~request_slot;
      end

      if (slot_release) begin
        slot_full[release_slot] <= 1'b0;
        release_slot <= release_slot + 3'd1;
      end
    end
  end

  logic [127:0] pair;
  logic         pair_load;
  logic         pair_clk;

  assign pair_load = consume & ~fill_row[0];

  rru_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair <= head.data;
  end

  // check address and last flag of each beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_error <= 1'b0;
    end else begin
      stream_error <= consume & (~expected_valid[answer_slot] | (head.user != expected[answer_slot]) | (head.last != last_row));
    end
  end

  // current-macroblock buffer, two rows a word, where a search read wins
  rru_sram_64x256 u_cur (
    .clk   (clk),
    .ce    (rd_en | write),
    .we    (write),
    .addr  (rd_en ? rd_addr : {fill_slot, fill_row[3:1]}),
    .wdata ({head.data, pair}),
    .rdata (rd_data)
  );

endmodule
