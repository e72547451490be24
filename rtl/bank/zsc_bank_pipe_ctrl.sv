module zsc_bank_pipe_ctrl
  import zsc_pkg::*;
  import zsc_bank_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // stage I
  input  logic in_valid,
  input  quad_t in_quad,
  output logic in_pop,
  input  logic hold_new,

  // released quads
  input  logic release_valid,
  input  logic [WQ_W-1:0] release_entry,
  input  quad_t release_quad,
  input  logic [SLOT_W-1:0] release_dslot,
  input  logic [SLOT_W-1:0] release_sslot,
  output logic release_take,

  input  draw_t [3:0] draw,

  // tag lookup
  output logic lookup_valid,
  output logic [BTILE_W-1:0] lookup_tile,
  input  logic [SLOTS-1:0] depth_match,
  input  logic depth_hit,
  input  logic depth_present,
  input  logic [SLOT_W-1:0] depth_slot,
  input  logic [SLOT_W-1:0] depth_alloc_slot,
  input  logic depth_empty_ge1,
  input  logic depth_empty_ge2,
  input  logic stencil_hit,
  input  logic stencil_present,
  input  logic [SLOT_W-1:0] stencil_slot,
  input  logic [SLOT_W-1:0] stencil_alloc_slot,
  input  logic stencil_empty_ge1,
  input  logic stencil_empty_ge2,
  output logic touch,
  output logic depth_alloc,
  output logic stencil_alloc,

  // wait queue
  input  logic [WQ_W-1:0] park_entry,
  input  logic wait_free_ge1,
  input  logic wait_free_ge2,
  input  logic [SLOTS-1:0] parked_depth,
  output logic park,
  output quad_t park_quad,
  output logic [SLOT_W-1:0] park_dslot,
  output logic [SLOT_W-1:0] park_sslot,
  output logic retire,
  output logic [WQ_W-1:0] retire_entry,

  // sram use in the next cycle, per plane and per sram
  input  logic [1:0] fill_next,
  input  logic [1:0] evict_next,
  input  logic [1:0][1:0] depth_buffered,
  input  logic [1:0][1:0] depth_inflight,
  input  logic [1:0][1:0] stencil_buffered,
  input  logic [1:0][1:0] stencil_inflight,

  // issue to stage R
  output logic issue,
  output quad_body_t issue_quad,
  output logic [SLOT_W-1:0] issue_dslot,
  output logic [SLOT_W-1:0] issue_sslot,
  output logic issue_stencil,
  output logic issue_depth_write,
  output logic issue_stencil_write,

  // park message
  output logic sb_park_valid,
  output logic [WQ_W-1:0] sb_park_entry,
  output logic [BTILE_W-1:0] sb_park_tile,
  output logic [SLOT_W-1:0] sb_park_dslot,
  output logic [SLOT_W-1:0] sb_park_sslot,
  output logic sb_park_stencil_en,
  output logic sb_park_dpresent,
  output logic sb_park_spresent,

  // events
  output logic hit_event,
  output logic miss_event,
  output logic wait_full_event
);

  logic t_valid;
  logic t_release;
  logic [WQ_W-1:0] t_entry;
  quad_t t_quad;
  logic [SLOT_W-1:0] t_dslot;
  logic [SLOT_W-1:0] t_sslot;

  logic t_new;
  logic t_stencil;
  logic t_depth_write;
  logic t_stencil_write;
  logic t_parity;
  logic [1:0] depth_room;
  logic [1:0] stencil_room;
  logic depth_ready;
  logic stencil_ready;
  logic t_leave;
  logic t_behind;
  logic t_hit;
  logic t_accept;
  logic reserve_ok;
  logic slots_ok;

  // draw state of the quad in T
  assign t_new = t_valid && !t_release;
  assign t_stencil = draw[t_quad.body.state].stencil_enable;
  assign t_depth_write = draw[t_quad.body.state].depth_write && (|t_quad.body.mask);
  assign t_stencil_write = t_stencil && (|t_quad.body.mask);
  assign t_parity = t_quad.body.pos[0];

  // an sram may hold at most two writes that have not reached it, counting
  // the quads in R, D, C and W, so a fill burst of any length never finds
  // the write buffer full
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      depth_room[p] = ({1'b0, depth_buffered[p]} + {1'b0, depth_inflight[p]}) <= 3'd1;
      stencil_room[p] = ({1'b0, stencil_buffered[p]} + {1'b0, stencil_inflight[p]}) <= 3'd1;
    end
  end

  // the read in R must find its sram free of fill beats and writeback reads
  assign depth_ready = !fill_next[PLANE_DEPTH] && !evict_next[PLANE_DEPTH]
                       && (!t_depth_write || depth_room[t_parity]);
  assign stencil_ready = !t_stencil
                         || (!fill_next[PLANE_STENCIL] && !evict_next[PLANE_STENCIL]
                             && (!t_stencil_write || stencil_room[t_parity]));
  assign t_leave = t_valid && depth_ready && stencil_ready;

  // hit decision
  assign t_behind = |(depth_match & parked_depth);
  assign t_hit = depth_present && stencil_present && !t_behind;

  assign lookup_valid = t_new;
  assign lookup_tile = t_quad.tile;
  assign touch = t_leave && t_new;
  assign depth_alloc = t_leave && t_new && !depth_hit;
  assign stencil_alloc = t_leave && t_new && !stencil_hit;

  assign park = t_leave && t_new && !t_hit;
  assign park_quad = t_quad;
  assign park_dslot = depth_hit ? depth_slot : depth_alloc_slot;
  assign park_sslot = stencil_hit ? stencil_slot : stencil_alloc_slot;
  assign retire = t_leave && t_release;
  assign retire_entry = t_entry;

  assign issue = t_leave && (t_release || t_hit);
  assign issue_quad = t_quad.body;
  assign issue_dslot = t_release ? t_dslot : depth_slot;
  assign issue_sslot = t_release ? t_sslot : stencil_slot;
  assign issue_stencil = t_stencil;
  assign issue_depth_write = t_depth_write;
  assign issue_stencil_write = t_stencil_write;

  // entry to T: a release first, a new quad only with a queue entry and a
  // free slot in each plane kept for it beyond what the quad in T may take,
  // and not while a command's eviction holds new quads back
  assign t_accept = !t_valid || t_leave;
  assign reserve_ok = t_new ? wait_free_ge2 : wait_free_ge1;
  assign slots_ok = t_new ? (depth_empty_ge2 && stencil_empty_ge2)
                          : (depth_empty_ge1 && stencil_empty_ge1);
  assign release_take = release_valid && t_accept;
  assign in_pop = in_valid && !release_valid && t_accept && reserve_ok && slots_ok && !hold_new;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t_valid <= 1'b0;
      t_release <= 1'b0;
      t_entry <= '0;
    end else begin
      t_valid <= release_take || in_pop || (t_valid && !t_leave);
      if (release_take) begin
        t_release <= 1'b1;
        t_entry <= release_entry;
      end else if (in_pop) begin
        t_release <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_take) begin
      t_quad <= release_quad;
      t_dslot <= release_dslot;
      t_sslot <= release_sslot;
    end else if (in_pop) begin
      t_quad <= in_quad;
    end
  end

  // park message
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sb_park_valid <= 1'b0;
      sb_park_entry <= '0;
      sb_park_tile <= '0;
      sb_park_dslot <= '0;
      sb_park_sslot <= '0;
      sb_park_stencil_en <= 1'b0;
      sb_park_dpresent <= 1'b0;
      sb_park_spresent <= 1'b0;
    end else begin
      sb_park_valid <= park;
      if (park) begin
        sb_park_entry <= park_entry;
        sb_park_tile <= t_quad.tile;
        sb_park_dslot <= park_dslot;
        sb_park_sslot <= park_sslot;
        sb_park_stencil_en <= t_stencil;
        sb_park_dpresent <= depth_present;
        sb_park_spresent <= stencil_present;
      end
    end
  end

  assign hit_event = t_leave && t_new && t_hit;
  assign miss_event = park;
  assign wait_full_event = in_valid && !reserve_ok;

endmodule
