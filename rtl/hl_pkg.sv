package hl_pkg;

  // sizes
  localparam int SLOTS = 8;
  localparam int FLOW_BITS = 9;
  localparam int CONTEXT_BITS = 128;
  localparam int BEAT_BYTES = 32;
  localparam int EVENT_FIFO_DEPTH = 12;
  localparam int SCAN_CHAINS = 32;

  // fixed DFA states
  localparam logic [7:0] STATE_START = 8'd0;
  localparam logic [7:0] STATE_CHUNK_SIZE = 8'd1;
  localparam logic [7:0] STATE_CHUNK_DATA_END = 8'd2;
  localparam logic [7:0] STATE_TRAILER = 8'd3;
  localparam logic [7:0] STATE_ERROR = 8'd255;

  // action ops
  localparam logic [4:0] OP_NOP = 5'd0;
  localparam logic [4:0] OP_METHOD = 5'd1;
  localparam logic [4:0] OP_TARGET = 5'd2;
  localparam logic [4:0] OP_VERSION = 5'd3;
  localparam logic [4:0] OP_STATUS = 5'd4;
  localparam logic [4:0] OP_FIELD = 5'd5;
  localparam logic [4:0] OP_HEADER_END = 5'd6;
  localparam logic [4:0] OP_CONTENT_LENGTH = 5'd7;
  localparam logic [4:0] OP_TRANSFER_CHUNKED = 5'd8;
  localparam logic [4:0] OP_CHUNK_SIZE = 5'd9;
  localparam logic [4:0] OP_CHUNK_EXTENSION = 5'd10;
  localparam logic [4:0] OP_MESSAGE_END = 5'd11;
  localparam logic [4:0] OP_TRANSFER_OTHER = 5'd12;

  // token kinds
  localparam logic [3:0] TOKEN_METHOD = 4'd1;
  localparam logic [3:0] TOKEN_TARGET = 4'd2;
  localparam logic [3:0] TOKEN_VERSION = 4'd3;
  localparam logic [3:0] TOKEN_STATUS = 4'd4;
  localparam logic [3:0] TOKEN_FIELD = 4'd5;
  localparam logic [3:0] TOKEN_HEADERS_END = 4'd6;
  localparam logic [3:0] TOKEN_CHUNK = 4'd7;
  localparam logic [3:0] TOKEN_MESSAGE_END = 4'd8;
  localparam logic [3:0] TOKEN_ERROR = 4'd9;
  localparam logic [3:0] TOKEN_SMUGGLE = 4'd10;

  // context fields
  localparam int CTX_STATE = 0;
  localparam int CTX_CL_SEEN = 8;
  localparam int CTX_CHUNKED = 9;
  localparam int CTX_CL_CONFLICT = 10;
  localparam int CTX_BODY = 11;
  localparam int CTX_SMUGGLE = 12;
  localparam int CTX_OFFSET = 16;
  localparam int CTX_LENGTH = 48;
  localparam int CTX_ACCUMULATOR = 80;

  // ring frames
  localparam logic [3:0] RING_OP_READ = 4'd0;
  localparam logic [3:0] RING_OP_WRITE = 4'd1;
  localparam logic [3:0] RING_OP_RESPONSE = 4'd2;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BUSY = 3'd1;
  localparam logic [2:0] STATUS_REFUSED = 3'd2;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd3;
  localparam logic [2:0] STATUS_BAD_FRAME = 3'd4;

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_REFUSED = 16'h0003;
  localparam logic [15:0] ADDRESS_STATE_TABLE = 16'h1000;
  localparam logic [15:0] ADDRESS_TRANSITION_TABLE = 16'h2000;
  localparam logic [23:0] ID_VALUE = 24'h484C01;

endpackage
