module zsc_codec_tile_state
  import zsc_pkg::*;
#(
  parameter int TRACKERS = 4,
  localparam int TRACKER_W = $clog2(TRACKERS)
) (
  input  logic clk,
  input  logic reset_n,

  // tile-state sram
  output logic ram_ce,
  output logic ram_we,
  output logic [5:0] ram_addr,
  output logic [27:0] ram_wdata,
  input  logic [27:0] ram_rdata,

  input  logic [25:0] meta_base,

  // lookups for fills
  input  logic lookup_valid,
  input  logic lookup_plane,
  input  logic [TILE_W-1:0] lookup_tile,
  output logic lookup_done,
  output logic [1:0] lookup_state,

  // new states from writebacks
  input  logic [TRACKERS-1:0] update_request,
  input  logic [TRACKERS-1:0] update_plane,
  input  logic [TRACKERS-1:0][TILE_W-1:0] update_tile,
  input  logic [TRACKERS-1:0][1:0] update_state,
  output logic [TRACKERS-1:0] update_done,

  // flush and invalidate walk
  input  logic walk_request,
  input  logic walk_invalidate,
  output logic walk_done,

  // metadata line read
  output logic meta_read_valid,
  output logic [25:0] meta_read_addr,
  input  logic meta_read_grant,
  input  logic meta_data_valid,
  input  logic [511:0] meta_data,

  // metadata write, one line at a time
  output logic meta_write_valid,
  output logic [25:0] meta_write_addr,
  output logic [15:0] meta_write_states,
  output logic [4:0] meta_write_group,
  output logic meta_write_victim,
  input  logic meta_write_take,

  input  logic victim_ack,
  output logic victim_busy
);

  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_LATCH,
    ENGINE_CHECK,
    ENGINE_FETCH,
    ENGINE_WAIT,
    ENGINE_APPLY,
    ENGINE_WALK_READ,
    ENGINE_WALK_LATCH,
    ENGINE_WALK_WRITE
  } engine_state_t;

  engine_state_t state_q;
  logic update_q;
  logic [11:0] op_tag_q;
  logic [2:0] op_position_q;
  logic [1:0] op_state_q;
  logic [TRACKER_W-1:0] op_tracker_q;
  logic [5:0] index_q;
  logic [11:0] line_tag_q;
  logic [15:0] line_states_q;
  logic [15:0] states_q;
  logic install_q;
  logic [63:0] valid_q;
  logic [63:0] dirty_q;

  logic victim_valid_q;
  logic [11:0] victim_tag_q;
  logic [5:0] victim_index_q;
  logic [15:0] victim_states_q;

  logic update_any;
  logic [TRACKER_W-1:0] update_pick;
  logic dirty_any;
  logic [5:0] first_dirty;
  logic cache_hit;
  logic victim_hit;
  logic occupant_dirty;
  logic [15:0] new_states;
  logic changed;
  logic [25:0] write_addr;

  assign victim_busy = victim_valid_q;

  // request selection
  always_comb begin
    update_any = 1'b0;
    update_pick = '0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (update_request[t]) begin
        update_any = 1'b1;
        update_pick = TRACKER_W'(t);
      end
    end
  end

  always_comb begin
    dirty_any = dirty_q != '0;
    first_dirty = '0;
    for (int i = 63; i >= 0; i--) begin
      if (dirty_q[i]) begin
        first_dirty = 6'(i);
      end
    end
  end

  assign walk_done = state_q == ENGINE_IDLE && walk_request && !dirty_any;

  // hit check
  assign cache_hit = valid_q[index_q] && line_tag_q == op_tag_q;
  assign victim_hit = victim_valid_q && victim_tag_q == op_tag_q && victim_index_q == index_q;
  assign occupant_dirty = valid_q[index_q] && dirty_q[index_q];

  // state change; a mask and shift, since a variable part-select on the left
  // comes out of the netlist writer as a select that simulates to zero
  always_comb begin
    new_states = states_q;
    if (update_q) begin
      new_states = (states_q & ~(16'h3 << {op_position_q, 1'b0})) | (16'(op_state_q) << {op_position_q, 1'b0});
    end
  end

  assign changed = new_states != states_q;
  assign write_addr = meta_base + 26'({line_tag_q, index_q[5]});

  // sram port
  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = index_q;
    ram_wdata = {op_tag_q, new_states};
    case (state_q)
      ENGINE_READ,
      ENGINE_WALK_READ: begin
        ram_ce = 1'b1;
      end
      ENGINE_APPLY: begin
        ram_ce = install_q || changed;
        ram_we = 1'b1;
      end
      default: ;
    endcase
  end

  assign meta_read_valid = state_q == ENGINE_FETCH;
  assign lookup_done = state_q == ENGINE_APPLY && !update_q;
  assign lookup_state = states_q[2 * op_position_q +: 2];

  always_comb begin
    update_done = '0;
    if (state_q == ENGINE_APPLY && update_q) begin
      update_done[op_tracker_q] = 1'b1;
    end
  end

  // engine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= ENGINE_IDLE;
      valid_q <= '0;
      dirty_q <= '0;
      victim_valid_q <= 1'b0;
      meta_write_valid <= 1'b0;
    end else begin
      if (meta_write_take) begin
        meta_write_valid <= 1'b0;
      end
      if (victim_ack) begin
        victim_valid_q <= 1'b0;
      end

      case (state_q)
        ENGINE_IDLE: begin
          if (walk_request) begin
            if (dirty_any) begin
              state_q <= ENGINE_WALK_READ;
            end else if (walk_invalidate) begin
              valid_q <= '0;
            end
          end else if (update_any || lookup_valid) begin
            state_q <= ENGINE_READ;
          end
        end

        ENGINE_READ: begin
          state_q <= ENGINE_LATCH;
        end

        ENGINE_LATCH: begin
          state_q <= ENGINE_CHECK;
        end

        // a dirty occupant goes to the victim register; with the victim or the
        // write port still taken the operation goes back to idle and is retried
        ENGINE_CHECK: begin
          if (cache_hit) begin
            state_q <= ENGINE_APPLY;
          end else if (victim_hit) begin
            state_q <= occupant_dirty ? ENGINE_IDLE : ENGINE_APPLY;
          end else if (occupant_dirty && (victim_valid_q || meta_write_valid)) begin
            state_q <= ENGINE_IDLE;
          end else begin
            state_q <= ENGINE_FETCH;
            if (occupant_dirty) begin
              victim_valid_q <= 1'b1;
              meta_write_valid <= 1'b1;
              valid_q[index_q] <= 1'b0;
              dirty_q[index_q] <= 1'b0;
            end
          end
        end

        ENGINE_FETCH: begin
          if (meta_read_grant) begin
            state_q <= ENGINE_WAIT;
          end
        end

        ENGINE_WAIT: begin
          if (meta_data_valid) begin
            state_q <= ENGINE_APPLY;
          end
        end

        ENGINE_APPLY: begin
          state_q <= ENGINE_IDLE;
          valid_q[index_q] <= 1'b1;
          if (install_q) begin
            dirty_q[index_q] <= update_q && changed;
          end else if (update_q && changed) begin
            dirty_q[index_q] <= 1'b1;
          end
        end

        ENGINE_WALK_READ: begin
          state_q <= ENGINE_WALK_LATCH;
        end

        ENGINE_WALK_LATCH: begin
          state_q <= ENGINE_WALK_WRITE;
        end

        default: begin
          if (!meta_write_valid) begin
            state_q <= ENGINE_IDLE;
            meta_write_valid <= 1'b1;
            dirty_q[index_q] <= 1'b0;
          end
        end
      endcase
    end
  end

  // operation and line registers
  always_ff @(posedge clk) begin
    case (state_q)
      ENGINE_IDLE: begin
        if (walk_request) begin
          index_q <= first_dirty;
        end else if (update_any) begin
          update_q <= 1'b1;
          op_tag_q <= {update_plane[update_pick], update_tile[update_pick][19:9]};
          op_position_q <= update_tile[update_pick][2:0];
          op_state_q <= update_state[update_pick];
          op_tracker_q <= update_pick;
          index_q <= update_tile[update_pick][8:3];
        end else begin
          update_q <= 1'b0;
          op_tag_q <= {lookup_plane, lookup_tile[19:9]};
          op_position_q <= lookup_tile[2:0];
          index_q <= lookup_tile[8:3];
        end
      end

      ENGINE_LATCH,
      ENGINE_WALK_LATCH: begin
        line_tag_q <= ram_rdata[27:16];
        line_states_q <= ram_rdata[15:0];
        meta_read_addr <= meta_base + 26'({op_tag_q, index_q[5]});
      end

      ENGINE_CHECK: begin
        install_q <= !cache_hit;
        states_q <= cache_hit ? line_states_q : victim_states_q;
        if (!cache_hit && !victim_hit && occupant_dirty && !victim_valid_q && !meta_write_valid) begin
          victim_tag_q <= line_tag_q;
          victim_index_q <= index_q;
          victim_states_q <= line_states_q;
          meta_write_addr <= write_addr;
          meta_write_states <= line_states_q;
          meta_write_group <= index_q[4:0];
          meta_write_victim <= 1'b1;
        end
      end

      ENGINE_WAIT: begin
        states_q <= meta_data[16 * index_q[4:0] +: 16];
      end

      ENGINE_WALK_WRITE: begin
        if (!meta_write_valid) begin
          meta_write_addr <= write_addr;
          meta_write_states <= line_states_q;
          meta_write_group <= index_q[4:0];
          meta_write_victim <= 1'b0;
        end
      end

      default: ;
    endcase
  end

endmodule
