package rcm_pkg;

  // sizes
  localparam int SRC_CTX = 4;
  localparam int CTX_W = 4;
  localparam int NUM_CHANNELS = 5;
  localparam int NUM_QUEUES = NUM_CHANNELS * SRC_CTX;
  localparam int NUM_SLICES = 4;
  localparam int NUM_PORTS = 8;

  localparam int HDR_ENTRIES = 256;
  localparam int HDR_BANKS = 4;
  localparam int BANK_ENTRIES = HDR_ENTRIES / HDR_BANKS;
  localparam int LINE_ENTRIES = 128;
  localparam int CREDIT_W = 9;

  localparam int MSG_W = 112;
  localparam int LANE_W = MSG_W + 3;
  localparam int SLOT_W = 128;
  localparam int BEAT_W = 512;
  localparam int CRD_FIELD_W = 44;
  localparam int DATA_TAG_W = 3;

  // crossbar
  localparam int XBAR_REQ_DEPTH = 7;
  localparam int XBAR_RSP_DEPTH = 7;

  // relay stages by input and slice
  /* verilator lint_off ASCRANGE */
  localparam logic [0:NUM_PORTS-1][0:NUM_SLICES-1][1:0] XBAR_RELAY_STAGES = '{
    '{2'd0, 2'd0, 2'd2, 2'd2},
    '{2'd0, 2'd0, 2'd1, 2'd2},
    '{2'd0, 2'd0, 2'd1, 2'd1},
    '{2'd0, 2'd0, 2'd1, 2'd1},
    '{2'd0, 2'd0, 2'd0, 2'd1},
    '{2'd1, 2'd1, 2'd0, 2'd0},
    '{2'd1, 2'd1, 2'd0, 2'd0},
    '{2'd2, 2'd1, 2'd0, 2'd0}
  };
  /* verilator lint_on ASCRANGE */

  // scan
  localparam int SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 64;
  localparam int ALL_SCAN_CHAINS = NUM_PORTS * SCAN_CHAINS + TOP_SCAN_CHAINS;

  // registers
  localparam logic [31:0] ERROR_VALUE = 32'hFFFF_FFFF;
  localparam logic [31:0] TOP_ID = 32'h5243_4D01;
  localparam logic [CREDIT_W-1:0] LINE_CREDIT_RESET = CREDIT_W'(LINE_ENTRIES / (2 * SRC_CTX));
  localparam logic [CREDIT_W-1:0] HDR_CREDIT_RESET = CREDIT_W'((HDR_ENTRIES - LINE_ENTRIES) / (3 * SRC_CTX));

  // channel codes
  localparam logic [2:0] CH_H2D_REQ = 3'd0;
  localparam logic [2:0] CH_H2D_RSP = 3'd1;
  localparam logic [2:0] CH_H2D_DATA = 3'd2;
  localparam logic [2:0] CH_M2S_REQ = 3'd3;
  localparam logic [2:0] CH_M2S_RWD = 3'd4;

  // slot kinds
  localparam logic [1:0] SLOT_EMPTY = 2'b00;
  localparam logic [1:0] SLOT_HEADER = 2'b01;
  localparam logic [1:0] SLOT_CHUNK = 2'b10;
  localparam logic [1:0] SLOT_RESERVED = 2'b11;

  function automatic logic carries_line(input logic [2:0] channel);
    return channel == CH_H2D_DATA || channel == CH_M2S_RWD;
  endfunction

  function automatic logic is_response(input logic [2:0] channel);
    return channel == CH_H2D_RSP || channel == CH_H2D_DATA;
  endfunction

  function automatic logic [1:0] slice_of(input logic [MSG_W-1:0] msg);
    logic [7:0] addr;
    addr = msg[27:20];
    if (is_response(msg[2:0]))
      return msg[19:18];
    return addr[1:0] ^ addr[3:2] ^ addr[5:4] ^ addr[7:6];
  endfunction

endpackage
