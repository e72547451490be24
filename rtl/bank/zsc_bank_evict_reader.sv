module zsc_bank_evict_reader
  import zsc_pkg::*;
  import zsc_bank_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_pin_n,

  // dirty victim whose eviction has started
  input  logic start,
  input  logic start_plane,
  input  logic [SLOT_W-1:0] start_slot,
  input  logic [BTILE_W-1:0] start_tile,

  input  logic [1:0] fills_idle,
  input  logic grant,
  input  logic ack,

  input  logic [1:0][DEPTH_WORD_W-1:0] depth_rdata,
  input  logic [1:0][STENCIL_WORD_W-1:0] stencil_rdata,

  // writeback of a tile not yet acknowledged
  input  logic query_plane,
  input  logic [BTILE_W-1:0] query_tile,
  output logic query_pending,

  output logic busy,
  output logic ack_full,
  output logic ack_empty,
  output logic [1:0] block_fill,
  output logic [1:0] read_next,
  output logic [SLOTS-1:0] depth_hold,
  output logic [SLOTS-1:0] stencil_hold,

  // sram reads, both srams of the plane
  output logic depth_read,
  output logic [DEPTH_ADDR_W-1:0] depth_read_addr,
  output logic stencil_read,
  output logic [STENCIL_ADDR_W-1:0] stencil_read_addr,

  // writeback bus
  output logic wb_req,
  output logic wb_valid,
  output logic wb_plane,
  output logic [BTILE_W-1:0] wb_tile,
  output logic [2:0] wb_beat,
  output logic [BEAT_W-1:0] wb_data
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    REQUEST,
    STREAM
  } state_t;

  state_t state;
  logic plane;
  logic [SLOT_W-1:0] slot;
  logic [BTILE_W-1:0] tile;
  logic [2:0] beat;
  logic last_beat;

  logic read_valid;
  logic read_plane;
  logic [BTILE_W-1:0] read_tile;
  logic [2:0] read_beat;

  logic [ACK_DEPTH-1:0] ack_valid;
  logic [ACK_DEPTH-1:0] ack_plane;
  logic [ACK_DEPTH-1:0][BTILE_W-1:0] ack_tile;
  logic ack_push;
  logic [ACK_DEPTH-1:0] ack_kept;
  logic [ACK_DEPTH-1:0] ack_write_here;

  assign last_beat = beat == ((plane == PLANE_STENCIL) ? 3'(STENCIL_BEATS - 1) : 3'(DEPTH_BEATS - 1));

  // a fill beat of the same plane cannot be held off, so the stream waits
  // until that plane has no fill outstanding and asks for none meanwhile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      plane <= 1'b0;
      slot <= '0;
      tile <= '0;
      beat <= '0;
      wb_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            plane <= start_plane;
            slot <= start_slot;
            tile <= start_tile;
            beat <= '0;
          end
        end
        DRAIN: begin
          if (fills_idle[plane]) begin
            state <= REQUEST;
            wb_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (grant) begin
            state <= STREAM;
            wb_req <= 1'b0;
          end
        end
        default: begin
          beat <= beat + 3'd1;
          if (last_beat) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign block_fill[PLANE_DEPTH] = busy && plane == PLANE_DEPTH;
  assign block_fill[PLANE_STENCIL] = busy && plane == PLANE_STENCIL;
  assign depth_hold = (busy && plane == PLANE_DEPTH) ? slot_onehot(slot) : '0;
  assign stencil_hold = (busy && plane == PLANE_STENCIL) ? slot_onehot(slot) : '0;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      read_next[p] = plane == p[0] && ((state == REQUEST && grant) || (state == STREAM && !last_beat));
    end
  end

  // beat b reads the words of quads 2b and 2b+1 (depth) or 4b to 4b+3 (stencil)
  assign depth_read = state == STREAM && plane == PLANE_DEPTH;
  assign depth_read_addr = {slot, beat[2], beat[0], beat[1]};
  assign stencil_read = state == STREAM && plane == PLANE_STENCIL;
  assign stencil_read_addr = {slot, beat[1], beat[0]};

  // beats leave from the pin register the cycle after the sram data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_plane <= 1'b0;
      read_tile <= '0;
      read_beat <= '0;
      wb_valid <= 1'b0;
      wb_plane <= 1'b0;
      wb_tile <= '0;
      wb_beat <= '0;
    end else begin
      read_valid <= state == STREAM;
      read_plane <= plane;
      read_tile <= tile;
      read_beat <= beat;
      wb_valid <= read_valid;
      if (read_valid) begin
        wb_plane <= read_plane;
        wb_tile <= read_tile;
        wb_beat <= read_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      if (read_plane == PLANE_STENCIL) begin
        wb_data <= {128'b0, stencil_rdata[1][63:32], stencil_rdata[0][63:32],
                    stencil_rdata[1][31:0], stencil_rdata[0][31:0]};
      end else begin
        wb_data <= {depth_rdata[1], depth_rdata[0]};
      end
    end
  end

  // writebacks sent and not yet acknowledged, oldest first
  assign ack_push = state == STREAM && last_beat;
  assign ack_kept = ack ? (ack_valid >> 1) : ack_valid;
  assign ack_write_here = {ACK_DEPTH{ack_push}} & ~ack_kept & {ack_kept[ACK_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_valid <= '0;
    end else begin
      ack_valid <= ack_kept | ack_write_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ACK_DEPTH; i++) begin
      if (ack_write_here[i]) begin
        ack_plane[i] <= plane;
        ack_tile[i] <= tile;
      end else if (ack && i < ACK_DEPTH - 1) begin
        ack_plane[i] <= ack_plane[(i + 1) % ACK_DEPTH];
        ack_tile[i] <= ack_tile[(i + 1) % ACK_DEPTH];
      end
    end
  end

  assign ack_full = ack_valid[ACK_DEPTH-1];
  assign ack_empty = !ack_valid[0];

  always_comb begin
    query_pending = busy && plane == query_plane && tile == query_tile;
    for (int i = 0; i < ACK_DEPTH; i++) begin
      if (ack_valid[i] && ack_plane[i] == query_plane && ack_tile[i] == query_tile) begin
        query_pending = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    // checked only once the reset pin has held the design, since gate-level runs start at random
    if (reset_n && reset_pin_n) begin
      assert (!(start && busy));
      assert (!(grant && state != REQUEST));
      assert (!(ack && !ack_valid[0]));
      assert (!(ack_push && (&ack_kept)));
    end
  end

endmodule
