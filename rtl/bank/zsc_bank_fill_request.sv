module zsc_bank_fill_request
  import zsc_pkg::*;
  import zsc_bank_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_pin_n,

  // slot state of both planes
  input  logic [1:0][SLOTS-1:0] valid,
  input  logic [1:0][SLOTS-1:0] present,
  input  logic [1:0][SLOTS-1:0] requested,
  input  logic [1:0][SLOTS-1:0][BTILE_W-1:0] tags,

  input  logic credit,
  input  logic [1:0] block_fill,
  input  logic [1:0] done,

  // own writeback of the candidate tile still unacknowledged
  output logic query_plane,
  output logic [BTILE_W-1:0] query_tile,
  input  logic query_pending,

  output logic [1:0] request,
  output logic [SLOT_W-1:0] request_slot,
  output logic [1:0] fills_idle,

  output logic frq_valid,
  output logic frq_plane,
  output logic [BTILE_W-1:0] frq_tile,
  output logic [SLOT_W-1:0] frq_slot
);

  localparam int CREDIT_W = $clog2(FRQ_BANK_CREDITS + 1);

  logic [1:0][SLOTS-1:0] wanted;
  logic [1:0][SLOTS-1:0] wanted_last;
  logic sent_last;
  logic prefer;
  logic pick_plane;
  logic pick_any;
  logic [1:0][SLOTS-1:0] lowest;
  logic [1:0][SLOT_W-1:0] lowest_slot;
  logic [SLOT_W-1:0] pick_slot;

  logic candidate_valid;
  logic candidate_loaded;
  logic candidate_plane;
  logic [SLOT_W-1:0] candidate_slot;
  logic [BTILE_W-1:0] candidate_tile;
  logic candidate_blocked;
  logic send;

  logic [CREDIT_W-1:0] credits;
  logic [1:0][SLOT_W:0] outstanding;

  // allocated slots whose fill has not been asked for, as of the last cycle;
  // no pick follows a send directly, since the register still shows that slot
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      wanted[p] = valid[p] & ~present[p] & ~requested[p];
      lowest[p] = wanted_last[p] & (~wanted_last[p] + SLOTS'(1));
      lowest_slot[p] = slot_encode(lowest[p]);
    end
  end

  assign pick_any = ((|wanted_last[0]) || (|wanted_last[1])) && !sent_last;
  assign pick_plane = (|wanted_last[prefer]) ? prefer : !prefer;
  assign pick_slot = lowest_slot[pick_plane];

  // the tile is read a cycle after the pick; a candidate that its plane's
  // writeback blocks is dropped and the other plane gets the next turn
  assign query_plane = candidate_plane;
  assign query_tile = candidate_tile;
  assign candidate_blocked = candidate_loaded && (block_fill[candidate_plane] || query_pending);
  assign send = candidate_loaded && !candidate_blocked && credits != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      candidate_loaded <= 1'b0;
      candidate_plane <= 1'b0;
      candidate_slot <= '0;
      prefer <= 1'b0;
      wanted_last <= '0;
      sent_last <= 1'b0;
    end else begin
      wanted_last <= wanted;
      sent_last <= send;
      if (!candidate_valid) begin
        candidate_valid <= pick_any;
        candidate_plane <= pick_plane;
        candidate_slot <= pick_slot;
      end else if (!candidate_loaded) begin
        candidate_loaded <= 1'b1;
      end else if (send || candidate_blocked) begin
        candidate_valid <= 1'b0;
        candidate_loaded <= 1'b0;
        prefer <= !candidate_plane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid && !candidate_loaded) begin
      candidate_tile <= tags[candidate_plane][candidate_slot];
    end
  end

  assign request[PLANE_DEPTH] = send && candidate_plane == PLANE_DEPTH;
  assign request[PLANE_STENCIL] = send && candidate_plane == PLANE_STENCIL;
  assign request_slot = candidate_slot;

  // credits and fills in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_W'(FRQ_BANK_CREDITS);
      outstanding <= '0;
      frq_valid <= 1'b0;
      frq_plane <= 1'b0;
      frq_tile <= '0;
      frq_slot <= '0;
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit);
      for (int p = 0; p < 2; p++) begin
        outstanding[p] <= outstanding[p] + (SLOT_W + 1)'(request[p]) - (SLOT_W + 1)'(done[p]);
      end
      frq_valid <= send;
      if (send) begin
        frq_plane <= candidate_plane;
        frq_tile <= candidate_tile;
        frq_slot <= candidate_slot;
      end
    end
  end

  assign fills_idle[PLANE_DEPTH] = outstanding[PLANE_DEPTH] == '0;
  assign fills_idle[PLANE_STENCIL] = outstanding[PLANE_STENCIL] == '0;

  always_ff @(posedge clk) begin
    // checked only once the reset pin has held the design, since gate-level runs start at random
    if (reset_n && reset_pin_n) begin
      assert (!(credit && !send && credits == CREDIT_W'(FRQ_BANK_CREDITS)));
    end
  end

endmodule
