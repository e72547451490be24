package zsc_pkg;

  // sizing
  localparam int WAIT_DEPTH = 6;
  localparam int WQ_W = $clog2(WAIT_DEPTH);

  // structure
  localparam int PIPES = 4;
  localparam int BANKS = 4;
  localparam int SLOTS = 32;
  localparam int SLOT_W = 5;
  localparam int TILE_W = 20;
  localparam int BTILE_W = 18;
  localparam int SB_ENTRIES = BANKS * WAIT_DEPTH;

  // quad payload
  localparam int DEPTH_W = 128;
  localparam int TAG_W = 8;

  // credits and windows
  localparam int XQ_CREDITS = 4;
  localparam int FRQ_BANK_CREDITS = 2;
  localparam int FRQ_QUEUE_DEPTH = 4;
  localparam int WB_TILE_BUFFERS = 2;
  localparam int RETURN_WINDOW = 16;

  // bus beats
  localparam int BEAT_W = 256;
  localparam int DEPTH_BEATS = 8;
  localparam int STENCIL_BEATS = 4;

  // planes
  localparam logic PLANE_DEPTH = 1'b0;
  localparam logic PLANE_STENCIL = 1'b1;

  // tile states in L2
  localparam logic [1:0] STATE_CLEARED = 2'd0;
  localparam logic [1:0] STATE_PLANE = 2'd1;
  localparam logic [1:0] STATE_RAW = 2'd2;

  // compare functions
  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS = 3'd7;

  // stencil operations
  localparam logic [2:0] OP_KEEP = 3'd0;
  localparam logic [2:0] OP_ZERO = 3'd1;
  localparam logic [2:0] OP_REPLACE = 3'd2;
  localparam logic [2:0] OP_INCR_SAT = 3'd3;
  localparam logic [2:0] OP_DECR_SAT = 3'd4;
  localparam logic [2:0] OP_INVERT = 3'd5;
  localparam logic [2:0] OP_INCR_WRAP = 3'd6;
  localparam logic [2:0] OP_DECR_WRAP = 3'd7;

  // register word addresses (byte address / 4)
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_EVENT = 10'h003;
  localparam logic [9:0] REG_DEPTH_BASE = 10'h004;
  localparam logic [9:0] REG_STENCIL_BASE = 10'h005;
  localparam logic [9:0] REG_META_BASE = 10'h006;
  localparam logic [9:0] REG_DEPTH_CLEAR = 10'h007;
  localparam logic [9:0] REG_STENCIL_CLEAR = 10'h008;
  localparam logic [9:0] REG_DRAW_BASE = 10'h010;
  localparam logic [9:0] REG_COUNTER_BASE = 10'h040;
  localparam logic [9:0] REG_CODEC_FLUSH = 10'h3FF;

  localparam logic [31:0] ZSC_ID = 32'h5A5C_0100;

endpackage
