module zsc_bank_victim
  import zsc_pkg::*;
  import zsc_bank_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_pin_n,

  // slot state of both planes
  input  logic [1:0][SLOTS-1:0] valid,
  input  logic [1:0][SLOTS-1:0] present,
  input  logic [1:0][SLOTS-1:0] dirty,
  input  logic [1:0][SLOTS-1:0] referenced,
  input  logic [1:0][SLOTS-1:0] marked,
  input  logic [1:0][SLOTS-1:0] drop_marked,
  input  logic [1:0][SLOTS-1:0][BTILE_W-1:0] tags,
  input  logic [1:0][SLOTS-1:0] lock,
  input  logic [1:0] need_evict,

  // matches of the quad looked up in T this cycle
  input  logic [1:0][SLOTS-1:0] lookup_match,

  // other-plane compare of the victim's tile
  output logic [BTILE_W-1:0] probe_tile,
  input  logic [1:0][SLOTS-1:0] probe_match,

  input  logic writeback_busy,
  input  logic reply_valid,
  input  logic reply_agree,

  output logic [1:0] ref_clear,
  output logic [SLOT_W-1:0] ref_clear_slot,
  output logic [1:0] drop,
  output logic [SLOT_W-1:0] drop_slot,

  // dirty victim handed to the eviction reader
  output logic start,
  output logic start_plane,
  output logic [SLOT_W-1:0] start_slot,
  output logic [BTILE_W-1:0] start_tile,

  output logic idle,

  // new quads are kept out of stage T while a command's eviction is asked for
  output logic lookup_hold,

  output logic sb_evict_valid,
  output logic sb_evict_plane,
  output logic [SLOT_W-1:0] sb_evict_slot,
  output logic [BTILE_W-1:0] sb_evict_tile,
  output logic sb_evict_other_busy
);

  typedef enum logic [2:0] {
    SCAN,
    DRAIN,
    PROBE,
    WAIT,
    DROP
  } state_t;

  state_t state;
  logic scan_plane;
  logic [1:0][SLOT_W-1:0] pointer;
  logic [1:0] need;

  logic [SLOT_W-1:0] candidate;
  logic usable;
  logic wants_writeback;
  logic by_mark;
  logic by_age;
  logic pick;
  logic drain;
  logic ask_marked;
  logic ask_wants_writeback;
  logic [SLOTS-1:0] other_now;
  logic drained;

  logic ask_plane;
  logic [SLOT_W-1:0] ask_slot;
  logic [BTILE_W-1:0] ask_tile;
  logic cancelled;
  logic writes_back;
  logic [SLOTS-1:0] other_state;
  logic ask_matched;
  logic ask_locked;
  logic other_plane;
  logic other_busy;
  logic go;

  // clock scan over each plane that wants a free slot or holds marked slots
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      need[p] = need_evict[p] || (|marked[p]);
    end
  end

  assign candidate = pointer[scan_plane];
  assign usable = valid[scan_plane][candidate] && present[scan_plane][candidate]
                  && !lock[scan_plane][candidate] && !lookup_match[scan_plane][candidate];
  assign wants_writeback = dirty[scan_plane][candidate] && !drop_marked[scan_plane][candidate];
  assign by_mark = marked[scan_plane][candidate];
  assign by_age = need_evict[scan_plane] && !referenced[scan_plane][candidate];
  assign pick = state == SCAN && need[scan_plane] && usable
                && !(wants_writeback && writeback_busy) && !by_mark && by_age;

  // A slot marked by a command has no other victim to fall back on, so it is not picked
  // between quads: new quads are held out of stage T while the quads, writes and parked
  // quads that refer to its tile drain, and then until its eviction starts. Nothing can
  // match or lock it meanwhile, so the eviction ends within a bounded time. A refusal by the
  // scoreboard, while the other plane of the tile is busy, goes back to the drain with the
  // hold kept.
  assign drain = state == SCAN && need[scan_plane] && by_mark
                 && valid[scan_plane][candidate] && present[scan_plane][candidate]
                 && !(wants_writeback && writeback_busy);

  // a recently used slot gets a second pass
  assign ref_clear[PLANE_DEPTH] = state == SCAN && scan_plane == PLANE_DEPTH
                                  && need_evict[PLANE_DEPTH] && !by_mark;
  assign ref_clear[PLANE_STENCIL] = state == SCAN && scan_plane == PLANE_STENCIL
                                    && need_evict[PLANE_STENCIL] && !by_mark;
  assign ref_clear_slot = candidate;

  // other plane of the victim's tile is filling or locked
  assign probe_tile = ask_tile;
  assign other_plane = !ask_plane;
  assign other_busy = |(probe_match[other_plane] & other_state);
  assign other_now = (valid[other_plane] & ~present[other_plane]) | lock[other_plane];

  // a lookup that matches the victim before the reply cancels the eviction;
  // an agreed eviction starts in the next cycle, in which the slot is hidden
  // from lookups and leaves the tag array
  assign ask_matched = lookup_match[ask_plane][ask_slot];
  assign ask_locked = lock[ask_plane][ask_slot];
  assign go = reply_valid && reply_agree && !cancelled && !ask_matched && !ask_locked;
  assign ask_wants_writeback = dirty[ask_plane][ask_slot] && !drop_marked[ask_plane][ask_slot];
  assign drained = !ask_matched && !ask_locked && !(ask_wants_writeback && writeback_busy);

  assign drop[PLANE_DEPTH] = state == DROP && ask_plane == PLANE_DEPTH;
  assign drop[PLANE_STENCIL] = state == DROP && ask_plane == PLANE_STENCIL;
  assign drop_slot = ask_slot;
  assign start = state == DROP && writes_back;
  assign start_plane = ask_plane;
  assign start_slot = ask_slot;
  assign start_tile = ask_tile;
  assign idle = state == SCAN;
  assign lookup_hold = ask_marked && (state == DRAIN || state == PROBE || state == WAIT);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= SCAN;
      scan_plane <= 1'b0;
      pointer <= '0;
      ask_plane <= 1'b0;
      ask_slot <= '0;
      ask_tile <= '0;
      ask_marked <= 1'b0;
      cancelled <= 1'b0;
      writes_back <= 1'b0;
      other_state <= '0;
      sb_evict_valid <= 1'b0;
      sb_evict_plane <= 1'b0;
      sb_evict_slot <= '0;
      sb_evict_tile <= '0;
      sb_evict_other_busy <= 1'b0;
    end else begin
      sb_evict_valid <= 1'b0;
      case (state)
        SCAN: begin
          if (need[scan_plane]) begin
            pointer[scan_plane] <= candidate + SLOT_W'(1);
          end
          if (need[!scan_plane]) begin
            scan_plane <= !scan_plane;
          end
          if (pick || drain) begin
            state <= pick ? PROBE : DRAIN;
            ask_plane <= scan_plane;
            ask_slot <= candidate;
            ask_tile <= tags[scan_plane][candidate];
            ask_marked <= drain;
            cancelled <= 1'b0;
            other_state <= (valid[!scan_plane] & ~present[!scan_plane]) | lock[!scan_plane];
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= PROBE;
            cancelled <= 1'b0;
            other_state <= other_now;
          end
        end
        PROBE: begin
          state <= WAIT;
          cancelled <= cancelled || ask_matched || ask_locked;
          sb_evict_valid <= 1'b1;
          sb_evict_plane <= ask_plane;
          sb_evict_slot <= ask_slot;
          sb_evict_tile <= ask_tile;
          sb_evict_other_busy <= other_busy;
        end
        WAIT: begin
          cancelled <= cancelled || ask_matched || ask_locked;
          writes_back <= dirty[ask_plane][ask_slot] && !drop_marked[ask_plane][ask_slot];
          if (reply_valid) begin
            state <= go ? DROP : (ask_marked ? DRAIN : SCAN);
          end
        end
        default: begin
          state <= SCAN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    // checked only once the reset pin has held the design, since gate-level runs start at random
    if (reset_n && reset_pin_n) begin
      assert (!(reply_valid && state != WAIT));
      assert (!(start && writeback_busy));
      // while a command's eviction is asked for, no lookup can match its slot
      assert (!((state == PROBE || state == WAIT) && ask_marked && ask_matched));
    end
  end

endmodule
