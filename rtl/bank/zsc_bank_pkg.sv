package zsc_bank_pkg;

  import zsc_pkg::*;

  // bank sizing
  localparam int EVICT_TARGET = 3;
  localparam int ACK_DEPTH = 4;
  localparam int BUFFER_DEPTH = 2;

  // sram words
  localparam int DEPTH_WORD_W = 128;
  localparam int STENCIL_WORD_W = 64;
  localparam int DEPTH_ADDR_W = SLOT_W + 3;
  localparam int STENCIL_ADDR_W = SLOT_W + 2;

  // quad without its tile, as carried past stage T
  typedef struct packed {
    logic [3:0] pos;
    logic [3:0] mask;
    logic [DEPTH_W-1:0] depth;
    logic [7:0] sref;
    logic [1:0] state;
    logic face;
    logic [TAG_W-1:0] tag;
    logic [1:0] pipe;
  } quad_body_t;

  typedef struct packed {
    logic [BTILE_W-1:0] tile;
    quad_body_t body;
  } quad_t;

  // field order follows DRAW_FRONT and DRAW_BACK bits 27:0
  typedef struct packed {
    logic [7:0] write_mask;
    logic [7:0] read_mask;
    logic [2:0] zpass;
    logic [2:0] zfail;
    logic [2:0] sfail;
    logic [2:0] func;
  } face_t;

  typedef struct packed {
    logic stencil_enable;
    logic depth_write;
    logic [2:0] depth_func;
    face_t front;
    face_t back;
  } draw_t;

  function automatic logic func_pass(input logic [2:0] func, input logic less, input logic equal);
    logic result;
    case (func)
      FUNC_NEVER: result = 1'b0;
      FUNC_LESS: result = less;
      FUNC_EQUAL: result = equal;
      FUNC_LEQUAL: result = less | equal;
      FUNC_GREATER: result = !less && !equal;
      FUNC_NOTEQUAL: result = !equal;
      FUNC_GEQUAL: result = !less;
      default: result = 1'b1;
    endcase
    return result;
  endfunction

  function automatic logic [SLOTS-1:0] slot_onehot(input logic [SLOT_W-1:0] slot);
    logic [SLOTS-1:0] onehot;
    onehot = '0;
    onehot[slot] = 1'b1;
    return onehot;
  endfunction

  function automatic logic [SLOT_W-1:0] slot_encode(input logic [SLOTS-1:0] onehot);
    logic [SLOT_W-1:0] slot;
    slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        slot = slot | SLOT_W'(s);
      end
    end
    return slot;
  endfunction

  // set bits counted up to 3, as a balanced tree
  function automatic logic [1:0] slots_count3(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0][1:0] count;
    logic [2:0] sum;
    int width;
    for (int i = 0; i < SLOTS; i++) begin
      count[i] = {1'b0, bits[i]};
    end
    for (int level = 1; level <= SLOT_W; level++) begin
      width = SLOTS >> level;
      for (int i = 0; i < width; i++) begin
        sum = {1'b0, count[2*i]} + {1'b0, count[2*i+1]};
        count[i] = sum[2] ? 2'd3 : sum[1:0];
      end
    end
    return count[0];
  endfunction

  // {at least two, at least one} set bits, as a balanced tree
  function automatic logic [1:0] slots_at_least(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] any_set;
    logic [SLOTS-1:0] two_set;
    int width;
    any_set = bits;
    two_set = '0;
    for (int level = 1; level <= SLOT_W; level++) begin
      width = SLOTS >> level;
      for (int i = 0; i < width; i++) begin
        two_set[i] = two_set[2*i] | two_set[2*i+1] | (any_set[2*i] & any_set[2*i+1]);
        any_set[i] = any_set[2*i] | any_set[2*i+1];
      end
    end
    return {two_set[0], any_set[0]};
  endfunction

endpackage
