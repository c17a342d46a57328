// Window and pixel requests

module rru_fetch
  import rru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fetch_valid,
  input  mb_entry_t   fetch_entry,
  output logic        fetch_advance,

  input  logic        win_release,
  input  logic        cur_release,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [63:0] req_data,

  output logic        win_flush_done,
  output logic        pix_flush_done,
  output logic        win_req_valid,
  output logic        pix_req_valid,
  output logic [15:0] req_mb_addr
);

  typedef enum logic [2:0] {
    FLUSH_WINDOW,
    FLUSH_PIXELS,
    SCAN,
    ADVANCE,
    WINDOW,
    PIXELS
  } state_e;

  state_e      state;
  mb_entry_t   entry;
  logic [1:0]  win_count;
  logic [3:0]  pix_count;
  logic        sent;
  logic        load_window;

  assign sent = req_valid & req_ready;
  assign req_mb_addr = {entry.mb_y, entry.mb_x};

  // search centre and window origin
  logic        zero_vector;
  logic [14:0] sum_x;
  logic [12:0] sum_y;
  logic [12:0] round_x;
  logic [10:0] round_y;
  logic [11:0] centre_x;
  logic [9:0]  centre_y;
  logic [15:0] origin_x;
  logic [15:0] origin_y;

  assign zero_vector = entry.intra | entry.background;
  assign sum_x = zero_vector ? 15'd0 : {entry.mv_x[13], entry.mv_x} + {14'd0, ~entry.mv_x[13]} + 15'd1;
  assign sum_y = zero_vector ? 13'd0 : {entry.mv_y[11], entry.mv_y} + {12'd0, ~entry.mv_y[11]} + 13'd1;
  assign round_x = sum_x[14:2];
  assign round_y = sum_y[12:2];
  assign centre_x = (~round_x[12] & round_x[11]) ? 12'h7ff : round_x[11:0];
  assign centre_y = (~round_y[10] & round_y[9]) ? 10'h1ff : round_y[9:0];
  assign origin_x = {{4{centre_x[11]}}, centre_x} - 16'd6;
  assign origin_y = {{6{centre_y[9]}}, centre_y} - 16'd6;

  // reserve a window and a pixel slot
  assign load_window = (state == WINDOW) & ~req_valid & (win_count != 2'd2) & ~pix_count[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_count <= '0;
      pix_count <= '0;
    end else begin
      win_count <= win_count + {1'b0, load_window} - {1'b0, win_release};
      pix_count <= pix_count + {3'd0, load_window} - {3'd0, cur_release};
    end
  end

  // request sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FLUSH_WINDOW;
      req_valid <= 1'b0;
      fetch_advance <= 1'b0;
      win_flush_done <= 1'b0;
      pix_flush_done <= 1'b0;
      win_req_valid <= 1'b0;
      pix_req_valid <= 1'b0;
    end else begin
      fetch_advance <= 1'b0;
      win_req_valid <= 1'b0;
      pix_req_valid <= 1'b0;

      case (state)
        FLUSH_WINDOW: begin
          if (!req_valid) begin
            req_valid <= 1'b1;
          end else if (req_ready) begin
            req_valid <= 1'b0;
            win_flush_done <= 1'b1;
            state <= FLUSH_PIXELS;
          end
        end

        FLUSH_PIXELS: begin
          if (!req_valid) begin
            req_valid <= 1'b1;
          end else if (req_ready) begin
            req_valid <= 1'b0;
            pix_flush_done <= 1'b1;
            state <= SCAN;
          end
        end

        SCAN: begin
          if (fetch_valid) begin
            if (fetch_entry.refined) begin
              state <= WINDOW;
            end else begin
              fetch_advance <= 1'b1;
              state <= ADVANCE;
            end
          end
        end

        ADVANCE: begin
          state <= SCAN;
        end

        WINDOW: begin
          if (load_window) begin
            req_valid <= 1'b1;
          end else if (sent) begin
            req_valid <= 1'b0;
            win_req_valid <= 1'b1;
            state <= PIXELS;
          end
        end

        PIXELS: begin
          if (!req_valid) begin
            req_valid <= 1'b1;
          end else if (req_ready) begin
            req_valid <= 1'b0;
            pix_req_valid <= 1'b1;
            fetch_advance <= 1'b1;
            state <= ADVANCE;
          end
        end

        default: begin
          state <= SCAN;
        end
      endcase
    end
  end

  // capture the entry under the fetch pointer
  logic        entry_load;
  logic        entry_clk;

  assign entry_load = (state == SCAN);

  rru_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= fetch_entry;
  end

  // build the request record, with the reserved bits tied low rather than held in flops
  logic [50:0] request;
  logic        request_load;
  logic        request_clk;

  assign req_data = {13'd0, request};

  // Load the record only on the cycle that raises req_valid. It holds stale data while req_valid
  // is low, where the requester ignores it.
  assign request_load = ~req_valid & ((state == FLUSH_WINDOW) | (state == FLUSH_PIXELS) | (state == PIXELS) | load_window);

  rru_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= '0;
    case (state)
      FLUSH_WINDOW: begin
        request[1:0] <= REQ_FLUSH_WIN;
      end

      FLUSH_PIXELS: begin
        request[1:0] <= REQ_FLUSH_PIX;
      end

      WINDOW: begin
        request[1:0] <= REQ_WINDOW;
        request[9:2] <= entry.mb_x;
        request[17:10] <= entry.mb_y;
        request[33:18] <= origin_x;
        request[49:34] <= origin_y;
        request[50] <= entry.frame_context;
      end

      PIXELS: begin
        request[1:0] <= REQ_PIXELS;
        request[9:2] <= entry.mb_x;
        request[17:10] <= entry.mb_y;
        request[50] <= entry.frame_context;
      end

      default: begin
        request[1:0] <= REQ_WINDOW;
      end
    endcase
  end

endmodule
