module zsc_scoreboard
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // park
  input  logic [BANKS-1:0] park_valid,
  input  logic [BANKS-1:0][WQ_W-1:0] park_entry,
  input  logic [BANKS-1:0][SLOT_W-1:0] park_dslot,
  input  logic [BANKS-1:0][SLOT_W-1:0] park_sslot,
  input  logic [BANKS-1:0] park_stencil_en,
  input  logic [BANKS-1:0] park_dpresent,
  input  logic [BANKS-1:0] park_spresent,

  // present
  input  logic [BANKS-1:0] present_valid,
  input  logic [BANKS-1:0] present_plane,
  input  logic [BANKS-1:0][SLOT_W-1:0] present_slot,

  // release
  output logic [BANKS-1:0] release_valid,
  output logic [BANKS-1:0][WQ_W-1:0] release_entry,

  // evict
  input  logic [BANKS-1:0] evict_valid,
  input  logic [BANKS-1:0] evict_plane,
  input  logic [BANKS-1:0][SLOT_W-1:0] evict_slot,
  input  logic [BANKS-1:0] evict_other_busy,
  output logic [BANKS-1:0] evict_reply_valid,
  output logic [BANKS-1:0] evict_agree,

  // cycles in which a stencil-disabled quad waits only for its stencil tile
  output logic [BANKS-1:0] stencil_wait
);

  // entries
  logic [BANKS-1:0][WAIT_DEPTH-1:0] live_q;
  logic [BANKS-1:0][WAIT_DEPTH-1:0][SLOT_W-1:0] dslot_q;
  logic [BANKS-1:0][WAIT_DEPTH-1:0][SLOT_W-1:0] sslot_q;
  logic [BANKS-1:0][WAIT_DEPTH-1:0] stencil_en_q;
  logic [BANKS-1:0][WAIT_DEPTH-1:0] dpresent_q;
  logic [BANKS-1:0][WAIT_DEPTH-1:0] spresent_q;
  logic [BANKS-1:0][WAIT_DEPTH-1:0] linked_q;
  logic [BANKS-1:0][WAIT_DEPTH-1:0][WQ_W-1:0] link_q;
  logic [BANKS-1:0][WAIT_DEPTH-1:0] successor_q;

  // replies
  logic [BANKS-1:0] release_valid_q;
  logic [BANKS-1:0][WQ_W-1:0] release_entry_q;
  logic [BANKS-1:0] evict_reply_valid_q;
  logic [BANKS-1:0] evict_agree_q;
  logic [BANKS-1:0] stencil_wait_q;

  logic [BANKS-1:0][WAIT_DEPTH-1:0] release_ready;
  logic [BANKS-1:0][WAIT_DEPTH-1:0] releasing;
  logic [BANKS-1:0] release_found;
  logic [BANKS-1:0][WQ_W-1:0] release_pick;
  logic [BANKS-1:0][WAIT_DEPTH-1:0] depth_arrives;
  logic [BANKS-1:0][WAIT_DEPTH-1:0] stencil_arrives;
  logic [BANKS-1:0] park_depth_arrives;
  logic [BANKS-1:0] park_stencil_arrives;
  logic [BANKS-1:0] link_found;
  logic [BANKS-1:0][WQ_W-1:0] link_pick;
  logic [BANKS-1:0] tile_in_use;
  logic [BANKS-1:0] waits_for_stencil;

  // Messages are taken straight from the bank pins. The entry and reply registers are the
  // top's register on each path.

  // release term
  zsc_release_term u_release_term (
    .depth_present(dpresent_q),
    .stencil_present(spresent_q),
    .linked(linked_q),
    .release_ready(release_ready)
  );

  // one release a bank a cycle, lowest entry first
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      release_found[b] = 1'b0;
      release_pick[b] = '0;
      for (int e = 0; e < WAIT_DEPTH; e++) begin
        if (!release_found[b] && live_q[b][e] && release_ready[b][e]) begin
          release_found[b] = 1'b1;
          release_pick[b] = WQ_W'(e);
        end
      end
      for (int e = 0; e < WAIT_DEPTH; e++) begin
        releasing[b][e] = release_found[b] & (release_pick[b] == WQ_W'(e));
      end
    end
  end

  // planes completed by present messages
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < WAIT_DEPTH; e++) begin
        depth_arrives[b][e] = present_valid[b] & (present_plane[b] == PLANE_DEPTH) & (dslot_q[b][e] == present_slot[b]);
        stencil_arrives[b][e] = present_valid[b] & (present_plane[b] == PLANE_STENCIL) & (sslot_q[b][e] == present_slot[b]);
      end
      park_depth_arrives[b] = present_valid[b] & (present_plane[b] == PLANE_DEPTH) & (park_dslot[b] == present_slot[b]);
      park_stencil_arrives[b] = present_valid[b] & (present_plane[b] == PLANE_STENCIL) & (park_sslot[b] == present_slot[b]);
    end
  end

  // The youngest live entry of a depth slot is the one that no later entry links to. An entry
  // released in this cycle is gone and takes no link.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      link_found[b] = 1'b0;
      link_pick[b] = '0;
      for (int e = 0; e < WAIT_DEPTH; e++) begin
        if (live_q[b][e] && !releasing[b][e] && !successor_q[b][e] && (dslot_q[b][e] == park_dslot[b])) begin
          link_found[b] = 1'b1;
          link_pick[b] = WQ_W'(e);
        end
      end
    end
  end

  // A live entry has the victim's tile exactly when its recorded slot in the victim's plane is
  // the victim's slot, because a tile has one slot a plane and a parked quad's slots hold its
  // tile until the entry is released. The slots are compared instead of the 18-bit tiles.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      tile_in_use[b] = park_valid[b] & (evict_slot[b] == ((evict_plane[b] == PLANE_DEPTH) ? park_dslot[b] : park_sslot[b]));
      for (int e = 0; e < WAIT_DEPTH; e++) begin
        if (live_q[b][e] && (evict_slot[b] == ((evict_plane[b] == PLANE_DEPTH) ? dslot_q[b][e] : sslot_q[b][e]))) begin
          tile_in_use[b] = 1'b1;
        end
      end
    end
  end

  // stencil waits
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      waits_for_stencil[b] = |(live_q[b] & ~stencil_en_q[b] & dpresent_q[b] & ~spresent_q[b] & ~linked_q[b]);
    end
  end

  // entry control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= '0;
      linked_q <= '0;
      successor_q <= '0;
      dpresent_q <= '0;
      spresent_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int e = 0; e < WAIT_DEPTH; e++) begin
          if (park_valid[b] && (park_entry[b] == WQ_W'(e))) begin
            live_q[b][e] <= 1'b1;
            dpresent_q[b][e] <= park_dpresent[b] | park_depth_arrives[b];
            spresent_q[b][e] <= park_spresent[b] | park_stencil_arrives[b];
            linked_q[b][e] <= link_found[b];
            successor_q[b][e] <= 1'b0;
          end else begin
            if (releasing[b][e]) begin
              live_q[b][e] <= 1'b0;
            end
            if (depth_arrives[b][e]) begin
              dpresent_q[b][e] <= 1'b1;
            end
            if (stencil_arrives[b][e]) begin
              spresent_q[b][e] <= 1'b1;
            end
            if (linked_q[b][e] && release_found[b] && (release_pick[b] == link_q[b][e])) begin
              linked_q[b][e] <= 1'b0;
            end
            if (park_valid[b] && link_found[b] && (link_pick[b] == WQ_W'(e))) begin
              successor_q[b][e] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // entry contents
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < WAIT_DEPTH; e++) begin
        if (park_valid[b] && (park_entry[b] == WQ_W'(e))) begin
          dslot_q[b][e] <= park_dslot[b];
          sslot_q[b][e] <= park_sslot[b];
          stencil_en_q[b][e] <= park_stencil_en[b];
          link_q[b][e] <= link_pick[b];
        end
      end
    end
  end

  // replies to the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= '0;
      release_entry_q <= '0;
      evict_reply_valid_q <= '0;
      evict_agree_q <= '0;
      stencil_wait_q <= '0;
    end else begin
      release_valid_q <= release_found;
      release_entry_q <= release_pick;
      evict_reply_valid_q <= evict_valid;
      evict_agree_q <= evict_valid & ~evict_other_busy & ~tile_in_use;
      stencil_wait_q <= waits_for_stencil;
    end
  end

  assign release_valid = release_valid_q;
  assign release_entry = release_entry_q;
  assign evict_reply_valid = evict_reply_valid_q;
  assign evict_agree = evict_agree_q;
  assign stencil_wait = stencil_wait_q;

endmodule
