// Miss buffer sizes and codes

package mshr_pkg;

  // Sizes
  localparam int ENTRIES = 16;
  localparam int BANKS = 4;
  localparam int RECORDS = 128;
  localparam int ENTRY_BITS = 5;
  localparam int RECORD_BITS = 7;
  localparam int ADDR_BITS = 42;
  localparam int TAG_BITS = 40;
  localparam int CTX_BITS = 46;
  localparam int BEAT_BITS = 256;
  localparam int FLIT_BITS = 288;
  localparam int NODE_BITS = 7;
  localparam int TXN_BITS = 10;
  localparam int RECORD_WIDTH = 28;

  // Queue depths
  localparam int FORWARD_DEPTH = 4;
  localparam int REPLAY_DEPTH = 4;
  localparam int TOKEN_INDEX_BITS = $clog2(ENTRIES);
  localparam int TOKEN_DEPTH = 1 << TOKEN_INDEX_BITS;
  localparam int RETRY_DEPTH = 2;

  // Entry states
  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_FILL = 2'd2;
  localparam logic [1:0] STATE_DRAIN = 2'd3;

  // Virtual channels
  localparam logic [1:0] VC_REQUEST = 2'd0;
  localparam logic [1:0] VC_FORWARD = 2'd1;
  localparam logic [1:0] VC_RESPONSE = 2'd2;

  // Flit kinds
  localparam logic [1:0] KIND_HEAD = 2'd0;
  localparam logic [1:0] KIND_TAIL = 2'd2;
  localparam logic [1:0] KIND_SINGLE = 2'd3;

  // Opcodes
  localparam logic [1:0] OP_FWD_GETS = 2'd0;
  localparam logic [1:0] OP_FWD_GETM = 2'd1;
  localparam logic [1:0] OP_INV = 2'd2;
  localparam logic [1:0] OP_DATA_S = 2'd0;
  localparam logic [1:0] OP_DATA_E = 2'd1;
  localparam logic [1:0] OP_INV_ACK = 2'd2;

  // Replay types
  localparam logic [3:0] REPLAY_RETRY = 4'd3;
  localparam logic [3:0] REPLAY_REFUSED = 4'd4;

  // Fill states
  localparam logic [1:0] FILL_SHARED = 2'd0;
  localparam logic [1:0] FILL_EXCLUSIVE = 2'd1;
  localparam logic [1:0] FILL_USE_ONCE = 2'd2;

endpackage
