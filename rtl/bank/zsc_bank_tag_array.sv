module zsc_bank_tag_array
  import zsc_pkg::*;
  import zsc_bank_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_pin_n,

  // lookup and allocation in stage T
  input  logic [BTILE_W-1:0] lookup_tile,
  output logic [SLOTS-1:0] lookup_match,
  output logic lookup_hit,
  output logic lookup_present,
  output logic [SLOT_W-1:0] lookup_slot,
  output logic [SLOT_W-1:0] alloc_slot,
  output logic empty_ge1,
  output logic empty_ge2,
  output logic need_evict,
  input  logic touch,
  input  logic alloc,

  // second compare port for the eviction message
  input  logic [BTILE_W-1:0] probe_tile,
  output logic [SLOTS-1:0] probe_match,

  // slot updates
  input  logic request,
  input  logic [SLOT_W-1:0] request_slot,
  input  logic fill_done,
  input  logic [SLOT_W-1:0] fill_slot,
  input  logic dirty_set,
  input  logic [SLOT_W-1:0] dirty_slot,
  input  logic ref_clear,
  input  logic [SLOT_W-1:0] ref_clear_slot,
  input  logic drop,
  input  logic [SLOT_W-1:0] drop_slot,
  input  logic [SLOTS-1:0] hold,
  input  logic mark_all,
  input  logic mark_drop,

  // slot state
  output logic [SLOTS-1:0] valid,
  output logic [SLOTS-1:0] present,
  output logic [SLOTS-1:0] requested,
  output logic [SLOTS-1:0] dirty,
  output logic [SLOTS-1:0] referenced,
  output logic [SLOTS-1:0] marked,
  output logic [SLOTS-1:0] drop_marked,
  output logic [SLOTS-1:0][BTILE_W-1:0] tags
);

  logic [SLOTS-1:0] empty;
  logic [SLOTS-1:0] alloc_onehot;
  logic [SLOTS-1:0] request_onehot;
  logic [SLOTS-1:0] fill_onehot;
  logic [SLOTS-1:0] dirty_onehot;
  logic [SLOTS-1:0] ref_clear_onehot;
  logic [SLOTS-1:0] drop_onehot;

  // tag compare; a slot whose eviction starts this cycle matches no more
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      lookup_match[s] = valid[s] && !(drop && drop_onehot[s]) && tags[s] == lookup_tile;
      probe_match[s] = valid[s] && tags[s] == probe_tile;
    end
  end

  assign lookup_hit = |lookup_match;
  assign lookup_present = |(lookup_match & present);
  assign lookup_slot = slot_encode(lookup_match);

  // free slots
  assign empty = ~valid & ~hold;
  assign alloc_onehot = empty & (~empty + SLOTS'(1));
  assign alloc_slot = slot_encode(alloc_onehot);
  assign {empty_ge2, empty_ge1} = slots_at_least(empty);


  assign request_onehot = slot_onehot(request_slot);
  assign fill_onehot = slot_onehot(fill_slot);
  assign dirty_onehot = slot_onehot(dirty_slot);
  assign ref_clear_onehot = slot_onehot(ref_clear_slot);
  assign drop_onehot = slot_onehot(drop_slot);

  // slot state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      present <= '0;
      requested <= '0;
      dirty <= '0;
      referenced <= '0;
      marked <= '0;
      drop_marked <= '0;
      need_evict <= 1'b0;
    end else begin
      need_evict <= slots_count3(~valid) < 2'(EVICT_TARGET);
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc && alloc_onehot[s]) begin
          valid[s] <= 1'b1;
          present[s] <= 1'b0;
          requested[s] <= 1'b0;
          dirty[s] <= 1'b0;
          referenced[s] <= 1'b1;
          marked[s] <= 1'b0;
          drop_marked[s] <= 1'b0;
        end else if (drop && drop_onehot[s]) begin
          valid[s] <= 1'b0;
          present[s] <= 1'b0;
          requested[s] <= 1'b0;
          dirty[s] <= 1'b0;
          referenced[s] <= 1'b0;
          marked[s] <= 1'b0;
          drop_marked[s] <= 1'b0;
        end else begin
          if (request && request_onehot[s]) begin
            requested[s] <= 1'b1;
          end
          if (fill_done && fill_onehot[s]) begin
            present[s] <= 1'b1;
          end
          if (dirty_set && dirty_onehot[s]) begin
            dirty[s] <= 1'b1;
          end
          if (touch && lookup_match[s]) begin
            referenced[s] <= 1'b1;
          end else if (ref_clear && ref_clear_onehot[s]) begin
            referenced[s] <= 1'b0;
          end
          if (mark_all && valid[s]) begin
            marked[s] <= 1'b1;
            drop_marked[s] <= mark_drop;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc && alloc_onehot[s]) begin
        tags[s] <= lookup_tile;
      end
    end
  end

  always_ff @(posedge clk) begin
    // checked only once the reset pin has held the design, since gate-level runs start at random
    if (reset_n && reset_pin_n) begin
      assert (!(alloc && !empty_ge1));
      assert (!(fill_done && !(valid[fill_slot] && requested[fill_slot] && !present[fill_slot])));
    end
  end

endmodule
