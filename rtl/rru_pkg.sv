// Cornwallite-RRU shared types

package rru_pkg;

  // Level 4.1 vector limits, quarter pel
  localparam int MV_X_MIN = -8192;
  localparam int MV_X_MAX = 8191;
  localparam int MV_Y_MIN = -2048;
  localparam int MV_Y_MAX = 2047;

  localparam int COST_MAX = 262143;

  // one tile of a layout bank
  typedef struct packed {
    logic        enable;
    logic [7:0]  x0;
    logic [7:0]  y0;
    logic [7:0]  x1;
    logic [7:0]  y1;
    logic [11:0] scale;
    logic [11:0] inverse;
    logic [5:0]  ring_word_base;
    logic [7:0]  src_w_m1;
    logic [7:0]  src_h_m1;
  } tile_t;

  // one layout bank
  typedef struct packed {
    tile_t [15:0] tiles;
    logic [7:0]   frame_w_m1;
    logic [7:0]   frame_h_m1;
    logic [13:0]  threshold;
  } bank_t;

  // frame context bound at a frame start
  typedef struct packed {
    logic        in_flight;
    logic        bank;
    logic [11:0] lambda;
    logic [5:0]  qp;
  } context_t;

  // classified macroblock, as held in the queue
  typedef struct packed {
    logic [7:0]         mb_x;
    logic [7:0]         mb_y;
    logic               frame_context;
    logic [3:0]         tile;
    logic               refined;
    logic               seam;
    logic               disagree;
    logic               background;
    logic               intra;
    logic               frame_end;
    logic signed [13:0] mv_x;
    logic signed [11:0] mv_y;
    logic [1:0]         part;
    logic [15:0]        mode;
  } mb_entry_t;

  // fetch request
  typedef enum logic [1:0] {
    REQ_WINDOW     = 2'd0,
    REQ_PIXELS     = 2'd1,
    REQ_FLUSH_WIN  = 2'd2,
    REQ_FLUSH_PIX  = 2'd3
  } req_kind_e;

  // ring access status
  typedef enum logic [2:0] {
    ST_NONE        = 3'd0,
    ST_OK          = 3'd1,
    ST_BUSY        = 3'd2,
    ST_CORE_RESET  = 3'd3,
    ST_REFUSED     = 3'd4,
    ST_BAD_ADDRESS = 3'd5
  } ring_status_e;

endpackage
