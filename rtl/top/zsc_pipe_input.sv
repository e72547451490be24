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

  localparam int BUFFER = 2;

  logic ready_q;
  logic [1:0] startup_q;
  logic [1:0] count_q;
  logic write_q;
  logic read_q;
  logic last_valid_q;
  logic [TILE_W-1:0] last_tile_q;

  logic [BUFFER-1:0][1:0] bank_q;
  logic [BUFFER-1:0] continues_q;
  logic [BUFFER-1:0][BTILE_W-1:0] tile_q;
  logic [BUFFER-1:0][3:0] pos_q;
  logic [BUFFER-1:0][3:0] mask_q;
  logic [BUFFER-1:0][DEPTH_W-1:0] depth_q;
  logic [BUFFER-1:0][7:0] sref_q;
  logic [BUFFER-1:0][1:0] state_q;
  logic [BUFFER-1:0] face_q;
  logic [BUFFER-1:0][ENTRY_W-1:0] entry_q;

  logic continues;
  logic [1:0] count_next;
  logic window_room;
  logic hold_clear;
  logic ready_next;

  assign quad_ready = ready_q;
  assign accept = quad_valid & ready_q;
  assign continues = last_valid_q & (quad_tile == last_tile_q);

  // ready for the next cycle
  assign count_next = count_q + {1'b0, accept} - {1'b0, head_take};
  assign window_room = (window_count + {{ENTRY_W{1'b0}}, accept}) < (ENTRY_W + 1)'(RETURN_WINDOW);

  // The next quad is unknown once this one is taken, so while any slot is held, ready rises
  // only for a waiting quad whose slot is free.
  assign hold_clear = (slot_hold == 4'b0000) | (quad_valid & ~accept & ~slot_hold[quad_state]);

  assign ready_next = (startup_q == 2'd3) & (count_next != 2'd2) & window_room & hold_clear;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      startup_q <= 2'd0;
      count_q <= 2'd0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      last_valid_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      count_q <= count_next;
      if (startup_q != 2'd3) begin
        startup_q <= startup_q + 2'd1;
      end
      if (accept) begin
        write_q <= ~write_q;
        last_valid_q <= 1'b1;
      end
      if (head_take) begin
        read_q <= ~read_q;
      end
    end
  end

  // buffer entries
  always_ff @(posedge clk) begin
    if (accept) begin
      bank_q[write_q] <= quad_tile[1:0];
      continues_q[write_q] <= continues;
      tile_q[write_q] <= quad_tile[TILE_W-1:2];
      pos_q[write_q] <= quad_pos;
      mask_q[write_q] <= quad_mask;
      depth_q[write_q] <= quad_depth;
      sref_q[write_q] <= quad_sref;
      state_q[write_q] <= quad_state;
      face_q[write_q] <= quad_face;
      entry_q[write_q] <= window_tail;
      last_tile_q <= quad_tile;
    end
  end

  // head
  assign head_valid = (count_q != 2'd0);
  assign head_bank = bank_q[read_q];
  assign head_continues = continues_q[read_q];
  assign head_tile = tile_q[read_q];
  assign head_pos = pos_q[read_q];
  assign head_mask = mask_q[read_q];
  assign head_depth = depth_q[read_q];
  assign head_sref = sref_q[read_q];
  assign head_state = state_q[read_q];
  assign head_face = face_q[read_q];
  assign head_entry = entry_q[read_q];

endmodule
