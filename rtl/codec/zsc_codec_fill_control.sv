module zsc_codec_fill_control
  import zsc_pkg::*;
#(
  parameter int TRACKERS = 4,
  localparam int CONTEXTS = 8,
  localparam int CONTEXT_W = $clog2(CONTEXTS)
) (
  input  logic clk,
  input  logic reset_n,

  // fill request queues, depth plane at index 0
  input  logic [1:0] head_valid,
  input  logic [1:0][TILE_W-1:0] head_tile,
  input  logic [1:0][SLOT_W-1:0] head_slot,
  output logic [1:0] pop,

  // writebacks in flight
  input  logic [TRACKERS-1:0] tracker_busy,
  input  logic [TRACKERS-1:0] tracker_plane,
  input  logic [TRACKERS-1:0][TILE_W-1:0] tracker_tile,

  input  logic [23:0] depth_base,
  input  logic [25:0] stencil_base,

  // tile-state lookup
  output logic lookup_valid,
  output logic lookup_plane,
  output logic [TILE_W-1:0] lookup_tile,
  input  logic lookup_done,
  input  logic [1:0] lookup_state,

  // line reads into the staging rows
  output logic read_valid,
  output logic [25:0] read_addr,
  output logic [5:0] read_id,
  input  logic read_grant,
  input  logic arrive_valid,
  input  logic [CONTEXT_W+1:0] arrive_row,

  // expander
  output logic expand_valid,
  output logic [CONTEXT_W-1:0] expand_context,
  output logic expand_plane,
  output logic [1:0] expand_bank,
  output logic [SLOT_W-1:0] expand_slot,
  output logic [1:0] expand_format,
  input  logic expand_take,
  input  logic expand_done,
  input  logic [CONTEXT_W-1:0] expand_done_context
);

  typedef enum logic [2:0] {
    CONTEXT_FREE,
    CONTEXT_LOOKUP,
    CONTEXT_FETCH,
    CONTEXT_READY,
    CONTEXT_EXPAND
  } context_status_t;

  context_status_t status_q [CONTEXTS];
  logic [CONTEXTS-1:0] plane_q;
  logic [1:0] bank_q [CONTEXTS];
  logic [SLOT_W-1:0] slot_q [CONTEXTS];
  logic [25:0] addr_q [CONTEXTS];
  logic [1:0] format_q [CONTEXTS];
  logic [CONTEXTS-1:0] wide_q;
  logic [2:0] requested_q [CONTEXTS];
  logic [3:0] arrived_q [CONTEXTS];

  logic [CONTEXT_W-1:0] lookup_context_q;
  logic plane_turn_q;

  logic [1:0] blocked;
  logic [1:0] eligible;
  logic start;
  logic start_plane;
  logic free_valid;
  logic [CONTEXT_W-1:0] free_index;
  logic [25:0] start_addr;
  logic [1:0] lookup_format;

  logic [CONTEXTS-1:0] fetch_request;
  logic [CONTEXTS-1:0] ready_request;
  logic read_pick_valid;
  logic [CONTEXT_W-1:0] read_pick;
  logic [1:0] pick_line;
  logic read_load;
  logic [CONTEXT_W-1:0] read_context_q;
  logic [1:0] read_line_q;

  // a fill waits for a writeback of its tile and plane
  always_comb begin
    blocked = 2'b00;
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < TRACKERS; t++) begin
        if (tracker_busy[t] && tracker_plane[t] == p[0] && tracker_tile[t] == head_tile[p]) begin
          blocked[p] = 1'b1;
        end
      end
    end
  end

  // free context
  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (status_q[c] == CONTEXT_FREE) begin
        free_valid = 1'b1;
        free_index = CONTEXT_W'(c);
      end
    end
  end

  // start a lookup
  assign eligible = head_valid & ~blocked;
  assign start = !lookup_valid && free_valid && eligible != 2'b00;
  assign start_plane = eligible == 2'b11 ? plane_turn_q : eligible[1];
  assign pop[0] = start && !start_plane;
  assign pop[1] = start && start_plane;
  assign start_addr = start_plane ? stencil_base + 26'(head_tile[1]) : {depth_base + 24'(head_tile[0]), 2'b00};

  always_comb begin
    lookup_format = STATE_RAW;
    if (lookup_state == STATE_CLEARED) begin
      lookup_format = STATE_CLEARED;
    end else if (lookup_state == STATE_PLANE && plane_q[lookup_context_q] == PLANE_DEPTH) begin
      lookup_format = STATE_PLANE;
    end
  end

  // line reads: a line is claimed into the read register a cycle before it goes to l2
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      fetch_request[c] = status_q[c] == CONTEXT_FETCH && requested_q[c] != (wide_q[c] ? 3'd4 : 3'd1);
      ready_request[c] = status_q[c] == CONTEXT_READY;
    end
  end

  zsc_codec_arbiter #(
    .WIDTH(CONTEXTS)
  ) u_read_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(fetch_request),
    .advance(read_load),
    .grant_valid(read_pick_valid),
    .grant_index(read_pick)
  );

  assign pick_line = requested_q[read_pick][1:0];
  assign read_load = read_pick_valid && (!read_valid || read_grant);
  assign read_id = {1'b0, read_context_q, read_line_q};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else if (read_load) begin
      read_valid <= 1'b1;
    end else if (read_grant) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_context_q <= read_pick;
      read_line_q <= pick_line;
      read_addr <= {addr_q[read_pick][25:2], addr_q[read_pick][1:0] | pick_line};
    end
  end

  // expansion
  zsc_codec_arbiter #(
    .WIDTH(CONTEXTS)
  ) u_expand_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(ready_request),
    .advance(expand_take),
    .grant_valid(expand_valid),
    .grant_index(expand_context)
  );

  assign expand_plane = plane_q[expand_context];
  assign expand_bank = bank_q[expand_context];
  assign expand_slot = slot_q[expand_context];
  assign expand_format = format_q[expand_context];

  // the lookup stays requested until done, because the engine may retry it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_context_q <= '0;
      plane_turn_q <= 1'b0;
    end else begin
      if (start) begin
        lookup_valid <= 1'b1;
        lookup_context_q <= free_index;
        plane_turn_q <= !start_plane;
      end else if (lookup_done) begin
        lookup_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lookup_plane <= start_plane;
      lookup_tile <= head_tile[start_plane];
    end
  end

  // context table
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        status_q[c] <= CONTEXT_FREE;
        requested_q[c] <= '0;
        arrived_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (start && free_index == CONTEXT_W'(c)) begin
          status_q[c] <= CONTEXT_LOOKUP;
        end
        if (lookup_done && lookup_context_q == CONTEXT_W'(c)) begin
          status_q[c] <= lookup_format == STATE_CLEARED ? CONTEXT_READY : CONTEXT_FETCH;
          requested_q[c] <= '0;
          arrived_q[c] <= '0;
        end
        if (status_q[c] == CONTEXT_FETCH && arrived_q[c] == (wide_q[c] ? 4'b1111 : 4'b0001)) begin
          status_q[c] <= CONTEXT_READY;
        end
        if (expand_take && expand_context == CONTEXT_W'(c)) begin
          status_q[c] <= CONTEXT_EXPAND;
        end
        if (expand_done && expand_done_context == CONTEXT_W'(c)) begin
          status_q[c] <= CONTEXT_FREE;
        end
        if (read_load && read_pick == CONTEXT_W'(c)) begin
          requested_q[c] <= requested_q[c] + 1'b1;
        end
        if (arrive_valid && arrive_row[CONTEXT_W+1:2] == CONTEXT_W'(c)) begin
          arrived_q[c][arrive_row[1:0]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (start && free_index == CONTEXT_W'(c)) begin
        plane_q[c] <= start_plane;
        bank_q[c] <= head_tile[start_plane][1:0];
        slot_q[c] <= head_slot[start_plane];
        addr_q[c] <= start_addr;
      end
      if (lookup_done && lookup_context_q == CONTEXT_W'(c)) begin
        format_q[c] <= lookup_format;
        wide_q[c] <= lookup_format == STATE_RAW && plane_q[c] == PLANE_DEPTH;
      end
    end
  end

endmodule
