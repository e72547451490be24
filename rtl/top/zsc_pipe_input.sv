module zsc_pipe_input
  import zsc_pkg::*;
#(
  localparam int ENTRY_W = $clog2(RETURN_WINDOW)
) (
  input  logic clk,
  input  logic rst_n,

  // quad port
  input  logic quad_valid,
  output logic quad_ready,
  input  logic [TILE_W-1:0] quad_tile,
  input  logic [3:0] quad_pos,
  input  logic [3:0] quad_mask,
  input  logic [DEPTH_W-1:0] quad_depth,
  input  logic [7:0] quad_sref,
  input  logic [1:0] quad_state,
  input  logic quad_face,
  output logic accept,

  // return window
  input  logic [ENTRY_W:0] window_count,
  input  logic [ENTRY_W-1:0] window_tail,

  // draw-state slots held for a register write
  input  logic [3:0] slot_hold,

  // buffer head
  output logic head_valid,
  output logic [1:0] head_bank,
  output logic head_continues,
  output logic [BTILE_W-1:0] head_tile,
  output logic [3:0] head_pos,
  output logic [3:0] head_mask,
  output logic [DEPTH_W-1:0] head_depth,
  output logic [7:0] head_sref,
  output logic [1:0] head_state,
  output logic head_face,
  output logic [ENTRY_W-1:0] head_entry,
  input  logic head_take
);

  // the head register feeds the crossbar, the second holds a quad behind it
  logic ready_q;
  logic [1:0] startup_q;
  logic head_valid_q;
  logic second_valid_q;
  logic last_valid_q;

  logic [1:0] head_bank_q;
  logic head_continues_q;
  logic [BTILE_W-1:0] head_tile_q;
  logic [3:0] head_pos_q;
  logic [3:0] head_mask_q;
  logic [DEPTH_W-1:0] head_depth_q;
  logic [7:0] head_sref_q;
  logic [1:0] head_state_q;
  logic head_face_q;
  logic [ENTRY_W-1:0] head_entry_q;

  logic [1:0] second_bank_q;
  logic second_continues_q;
  logic [BTILE_W-1:0] second_tile_q;
  logic [3:0] second_pos_q;
  logic [3:0] second_mask_q;
  logic [DEPTH_W-1:0] second_depth_q;
  logic [7:0] second_sref_q;
  logic [1:0] second_state_q;
  logic second_face_q;
  logic [ENTRY_W-1:0] second_entry_q;

  logic continues;
  logic head_free;
  logic head_from_second;
  logic head_from_port;
  logic second_from_port;
  logic head_valid_next;
  logic second_valid_next;
  logic window_room;
  logic hold_clear;
  logic ready_next;

  assign quad_ready = ready_q;
  assign accept = quad_valid & ready_q;

  // The last accepted quad is in the second register while that is valid, otherwise in the
  // head register, which keeps it after it has been taken.
  assign continues = last_valid_q & (quad_tile == (second_valid_q ? {second_tile_q, second_bank_q} : {head_tile_q, head_bank_q}));

  // buffer moves
  assign head_free = ~head_valid_q | head_take;
  assign head_from_second = head_free & second_valid_q;
  assign head_from_port = head_free & ~second_valid_q & accept;
  assign second_from_port = accept & ~head_from_port;
  assign head_valid_next = head_from_second | head_from_port | (head_valid_q & ~head_take);
  assign second_valid_next = second_from_port | (second_valid_q & ~head_from_second);

  // ready for the next cycle
  assign window_room = (window_count + {{ENTRY_W{1'b0}}, accept}) < (ENTRY_W + 1)'(RETURN_WINDOW);

  // The next quad is unknown once this one is taken, so while any slot is held, ready rises
  // only for a waiting quad whose slot is free.
  assign hold_clear = (slot_hold == 4'b0000) | (quad_valid & ~accept & ~slot_hold[quad_state]);

  assign ready_next = (startup_q == 2'd3) & ~second_valid_next & window_room & hold_clear;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      startup_q <= 2'd0;
      head_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
      last_valid_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      head_valid_q <= head_valid_next;
      second_valid_q <= second_valid_next;
      if (startup_q != 2'd3) begin
        startup_q <= startup_q + 2'd1;
      end
      if (accept) begin
        last_valid_q <= 1'b1;
      end
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (head_from_second) begin
      head_bank_q <= second_bank_q;
      head_continues_q <= second_continues_q;
      head_tile_q <= second_tile_q;
      head_pos_q <= second_pos_q;
      head_mask_q <= second_mask_q;
      head_depth_q <= second_depth_q;
      head_sref_q <= second_sref_q;
      head_state_q <= second_state_q;
      head_face_q <= second_face_q;
      head_entry_q <= second_entry_q;
    end else if (head_from_port) begin
      head_bank_q <= quad_tile[1:0];
      head_continues_q <= continues;
      head_tile_q <= quad_tile[TILE_W-1:2];
      head_pos_q <= quad_pos;
      head_mask_q <= quad_mask;
      head_depth_q <= quad_depth;
      head_sref_q <= quad_sref;
      head_state_q <= quad_state;
      head_face_q <= quad_face;
      head_entry_q <= window_tail;
    end
  end

  // second register
  always_ff @(posedge clk) begin
    if (second_from_port) begin
      second_bank_q <= quad_tile[1:0];
      second_continues_q <= continues;
      second_tile_q <= quad_tile[TILE_W-1:2];
      second_pos_q <= quad_pos;
      second_mask_q <= quad_mask;
      second_depth_q <= quad_depth;
      second_sref_q <= quad_sref;
      second_state_q <= quad_state;
      second_face_q <= quad_face;
      second_entry_q <= window_tail;
    end
  end

  assign head_valid = head_valid_q;
  assign head_bank = head_bank_q;
  assign head_continues = head_continues_q;
  assign head_tile = head_tile_q;
  assign head_pos = head_pos_q;
  assign head_mask = head_mask_q;
  assign head_depth = head_depth_q;
  assign head_sref = head_sref_q;
  assign head_state = head_state_q;
  assign head_face = head_face_q;
  assign head_entry = head_entry_q;

endmodule
