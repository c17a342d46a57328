// Register-ring node and core crossing

module rru_ring_node
  import rru_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [2:0]  acc_status,
  input  logic [31:0] acc_rdata,
  input  logic [31:0] count_word
);

  localparam int STAGES = 12;

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [11:0] COUNT_ADDR = 12'h003;

  // crossing signals
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [2:0]  answer_status;
  logic [31:0] answer_rdata;

  // ring side

  logic        stage_valid [1:STAGES-1];
  logic [63:0] stage_data [1:STAGES-1];
  logic        stage_pending [2:STAGES-1];

  logic        acknowledge_seen;
  logic        core_running;

  rru_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  rru_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  // decode the target access
  logic [31:0] frame_data;
  logic [11:0] frame_addr;
  logic [3:0]  frame_hop;
  logic [1:0]  frame_op;
  logic        target;

  assign frame_data = stage_data[1][31:0];
  assign frame_addr = stage_data[1][43:32];
  assign frame_hop = stage_data[1][47:44];
  assign frame_op = stage_data[1][49:48];
  assign target = stage_valid[1] & (frame_hop == 4'd0) & ((frame_op == OP_READ) | (frame_op == OP_WRITE));

  // crossing state
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } ring_state_e;

  ring_state_e state;
  logic        start;
  logic        leaving;

  assign start = target & core_running & (state == IDLE) & ~acknowledge_seen;
  assign leaving = stage_valid[STAGES-1] & stage_pending[STAGES-1];

  // Keep the request high until its frame leaves, so the core holds the answer that the frame takes
  // on its way out. A core reset clears the acknowledge, and the core performs only a request that it
  // first saw low, so a crossing that meets a core reset leaves without an answer.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (leaving) begin
            request <= 1'b0;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold the access while the request is high
  logic request_load;
  logic request_clk;

  assign request_load = start;

  rru_clock_gate u_request_gate (
    .clk         (ring_clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= (frame_op == OP_WRITE);
    request_addr <= frame_addr;
    request_wdata <= frame_data;
  end

  // delay line, where the second stage marks the target and steps the hop count
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
      for (int stage = 2; stage < STAGES; stage++) begin
        stage_pending[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= ring_in_valid;
      stage_valid[2] <= stage_valid[1];
      stage_pending[2] <= start;
      for (int stage = 3; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_pending[stage] <= stage_pending[stage-1];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_data[1] <= ring_in_data;
    stage_data[2] <= stage_data[1];
    stage_data[2][47:44] <= frame_hop - 4'd1;
    if (target && !core_running) begin
      stage_data[2][52:50] <= ST_CORE_RESET;
    end else if (target && !start) begin
      stage_data[2][52:50] <= ST_BUSY;
    end
    for (int stage = 3; stage < STAGES; stage++) begin
      stage_data[stage] <= stage_data[stage-1];
    end
  end

  // write the answer into the leaving frame
  logic        answered;
  logic        leaving_read;

  assign answered = acknowledge_seen & core_running;
  assign leaving_read = (stage_data[STAGES-1][49:48] == OP_READ);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= stage_valid[STAGES-1];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= stage_data[STAGES-1];
    if (leaving) begin
      if (answered) begin
        ring_out_data[52:50] <= answer_status;
        if (leaving_read) begin
          ring_out_data[31:0] <= answer_rdata;
        end
      end else begin
        ring_out_data[52:50] <= ST_CORE_RESET;
      end
    end
  end

  // core side

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ANSWER,
    CORE_HOLD
  } core_state_e;

  core_state_e core_state;
  logic        request_seen;
  logic        armed;

  rru_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  // Arm only after the request has been seen low, so a request that was raised before a core reset
  // is never performed after it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      armed <= 1'b0;
      acc_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | ~request_seen;
      acc_valid <= 1'b0;

      case (core_state)
        CORE_IDLE: begin
          if (armed && request_seen) begin
            acc_valid <= 1'b1;
            core_state <= CORE_ACCESS;
          end
        end

        CORE_ACCESS: begin
          core_state <= CORE_ANSWER;
        end

        CORE_ANSWER: begin
          if (acc_done) begin
            acknowledge <= 1'b1;
            core_state <= CORE_HOLD;
          end
        end

        CORE_HOLD: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // copy the held access into the core domain
  logic access_load;
  logic access_clk;

  assign access_load = (core_state == CORE_IDLE) && armed && request_seen;

  rru_clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    acc_write <= request_write;
    acc_addr <= request_addr;
    acc_wdata <= request_wdata;
  end

  // select the frame counts for 0x003 in the cycle that takes the answer
  // The counts join after the tables' answer, so that the tables' read mux
  // and acc_rdata stay as they were before the counts were added.
  logic count_select;

  always_ff @(posedge core_clk) begin
    count_select <= (core_state == CORE_ACCESS) && (acc_addr == COUNT_ADDR);
  end

  // hold the answer while acknowledge is high
  logic answer_load;
  logic answer_clk;

  assign answer_load = count_select || ((core_state == CORE_ANSWER) && acc_done);

  rru_clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (count_select) begin
      answer_status <= ST_OK;
      answer_rdata <= count_word;
    end else begin
      answer_status <= acc_status;
      answer_rdata <= (acc_status == ST_OK) ? acc_rdata : 32'd0;
    end
  end

endmodule
