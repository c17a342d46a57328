// Testbench types and helpers

package rru_tb_pkg;

  // ring operations and status codes
  localparam logic [1:0] OP_NONE  = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_SKIP  = 2'd3;

  localparam logic [2:0] ST_HOST        = 3'd0;
  localparam logic [2:0] ST_OK          = 3'd1;
  localparam logic [2:0] ST_BUSY        = 3'd2;
  localparam logic [2:0] ST_CORE_RESET  = 3'd3;
  localparam logic [2:0] ST_REFUSED     = 3'd4;
  localparam logic [2:0] ST_BAD_ADDRESS = 3'd5;

  // register map
  localparam logic [11:0] REG_STATUS = 12'h000;
  localparam logic [11:0] REG_COMMIT = 12'h001;
  localparam logic [11:0] REG_CLEAR  = 12'h002;
  localparam logic [11:0] REG_COUNTS = 12'h003;  // release 1.1
  localparam logic [11:0] REG_LAMBDA = 12'h040;

  localparam int RING_DELAY   = 12;
  localparam int RING_SPACING = 16;

  // stream beat held by a responder
  typedef struct packed {
    logic [255:0] data;
    logic [15:0]  user;
    logic         last;
    logic [31:0]  due;
  } beat_t;

  // ring frame on its way through the node
  typedef struct packed {
    logic [63:0] frame;
    logic [63:0] expected;
    logic        from_segment;
    logic [31:0] index;
    logic [31:0] sent;
    logic        lost;
  } ring_entry_t;

  // directed ring frame waiting to be sent
  typedef struct packed {
    logic [63:0] frame;
    logic [31:0] spacing;
  } ring_send_t;

  // directed ring frame as it came back
  typedef struct packed {
    logic [63:0] frame;
    logic [63:0] back;
    logic        lost;
    logic [31:0] sent;
  } ring_result_t;

  function automatic logic [63:0] ring_frame(logic [1:0] op, logic [11:0] address, logic [31:0] data,
                                             logic [3:0] hop = 4'd0, logic [10:0] spare = 11'd0);
    return {spare, ST_HOST, op, hop, address, data};
  endfunction

  function automatic logic [2:0] frame_status(logic [63:0] frame);
    return frame[52:50];
  endfunction

  function automatic logic [31:0] frame_data(logic [63:0] frame);
    return frame[31:0];
  endfunction

  // frame as a node passes it on without performing it
  function automatic logic [63:0] forwarded(logic [63:0] frame);
    logic [63:0] result = frame;
    result[47:44] = frame[47:44] - 4'd1;
    return result;
  endfunction

  // frame as the target node returns it
  function automatic logic [63:0] performed(logic [63:0] frame, logic [2:0] status, logic [31:0] read_data);
    logic [63:0] result = forwarded(frame);
    result[52:50] = status;
    if (frame[49:48] == OP_READ) result[31:0] = read_data;
    return result;
  endfunction

  function automatic logic [11:0] bank_base(int bank);
    return bank == 0 ? 12'h100 : 12'h200;
  endfunction

  // bits a register keeps; zero for an address with no register
  function automatic logic [31:0] register_mask(logic [11:0] address);
    logic [7:0] offset = address[7:0];
    if (address >= 12'h040 && address <= 12'h073) return 32'h0000_0fff;
    if (address[11:8] != 4'h1 && address[11:8] != 4'h2) return 32'h0;
    if (offset == 8'h40) return 32'h0000_ffff;
    if (offset == 8'h41) return 32'h0000_3fff;
    if (offset >= 8'h40) return 32'h0;
    case (offset[1:0])
      2'd0:    return 32'hffff_ffff;
      2'd1:    return 32'h01ff_ffff;
      2'd2:    return 32'h00ff_fffc;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_bad_address(logic [11:0] address);
    return address > REG_CLEAR && register_mask(address) == 32'h0;
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  // decision fields that differ, for the report
  function automatic string decision_diff(logic [127:0] expected, logic [127:0] seen);
    string text = "";
    if (expected[15:0] !== seen[15:0])
      text = {text, $sformatf(" mb (%0d,%0d)/(%0d,%0d)", expected[7:0], expected[15:8], seen[7:0], seen[15:8])};
    if (expected[29:16] !== seen[29:16])
      text = {text, $sformatf(" mv_x %0d/%0d", $signed(expected[29:16]), $signed(seen[29:16]))};
    if (expected[41:30] !== seen[41:30])
      text = {text, $sformatf(" mv_y %0d/%0d", $signed(expected[41:30]), $signed(seen[41:30]))};
    if (expected[43:42] !== seen[43:42]) text = {text, $sformatf(" part %0d/%0d", expected[43:42], seen[43:42])};
    if (expected[49:44] !== seen[49:44])
      text = {text, $sformatf(" flags refined,seam,disagree,background,intra,frame_end %b/%b", expected[49:44], seen[49:44])};
    if (expected[50] !== seen[50]) text = {text, $sformatf(" context %0d/%0d", expected[50], seen[50])};
    if (expected[54:51] !== seen[54:51]) text = {text, $sformatf(" tile %0d/%0d", expected[54:51], seen[54:51])};
    if (expected[60:55] !== seen[60:55]) text = {text, $sformatf(" candidate %0d/%0d", expected[60:55], seen[60:55])};
    if (expected[78:61] !== seen[78:61]) text = {text, $sformatf(" cost %0d/%0d", expected[78:61], seen[78:61])};
    if (expected[94:79] !== seen[94:79]) text = {text, $sformatf(" mode %h/%h", expected[94:79], seen[94:79])};
    if (expected[100:95] !== seen[100:95]) text = {text, $sformatf(" qp %0d/%0d", expected[100:95], seen[100:95])};
    if (expected[114:101] !== seen[114:101])
      text = {text, $sformatf(" mvp_x %0d/%0d", $signed(expected[114:101]), $signed(seen[114:101]))};
    if (expected[126:115] !== seen[126:115])
      text = {text, $sformatf(" mvp_y %0d/%0d", $signed(expected[126:115]), $signed(seen[126:115]))};
    if (expected[127] !== seen[127]) text = {text, " reserved bit"};
    return text;
  endfunction

  // request fields that differ, for the report
  function automatic string request_diff(logic [63:0] expected, logic [63:0] seen);
    string text = "";
    if (expected[1:0] !== seen[1:0]) text = {text, $sformatf(" kind %0d/%0d", expected[1:0], seen[1:0])};
    if (expected[17:2] !== seen[17:2])
      text = {text, $sformatf(" mb (%0d,%0d)/(%0d,%0d)", expected[9:2], expected[17:10], seen[9:2], seen[17:10])};
    if (expected[33:18] !== seen[33:18])
      text = {text, $sformatf(" origin_x %0d/%0d", $signed(expected[33:18]), $signed(seen[33:18]))};
    if (expected[49:34] !== seen[49:34])
      text = {text, $sformatf(" origin_y %0d/%0d", $signed(expected[49:34]), $signed(seen[49:34]))};
    if (expected[50] !== seen[50]) text = {text, $sformatf(" context %0d/%0d", expected[50], seen[50])};
    if (expected[63:51] !== seen[63:51]) text = {text, " reserved bits"};
    return text;
  endfunction

endpackage
