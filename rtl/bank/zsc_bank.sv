module zsc_bank
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // scan
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  // quads from the crossbar
  input  logic xq_valid,
  input  logic [BTILE_W-1:0] xq_tile,
  input  logic [3:0] xq_pos,
  input  logic [3:0] xq_mask,
  input  logic [DEPTH_W-1:0] xq_depth,
  input  logic [7:0] xq_sref,
  input  logic [1:0] xq_state,
  input  logic xq_face,
  input  logic [TAG_W-1:0] xq_tag,
  input  logic [1:0] xq_pipe,
  output logic xq_credit,

  // results
  output logic res_valid,
  output logic [1:0] res_pipe,
  output logic [TAG_W-1:0] res_tag,
  output logic [3:0] res_mask,

  // fill requests
  output logic frq_valid,
  output logic frq_plane,
  output logic [BTILE_W-1:0] frq_tile,
  output logic [SLOT_W-1:0] frq_slot,
  input  logic frq_credit,

  // fill bus
  input  logic fill_valid,
  input  logic fill_plane,
  input  logic [SLOT_W-1:0] fill_slot,
  input  logic [2:0] fill_beat,
  input  logic [BEAT_W-1:0] fill_data,

  // writeback bus
  output logic wb_req,
  input  logic wb_grant,
  output logic wb_valid,
  output logic wb_plane,
  output logic [BTILE_W-1:0] wb_tile,
  output logic [2:0] wb_beat,
  output logic [BEAT_W-1:0] wb_data,
  input  logic wb_ack,

  // pairing scoreboard
  output logic sb_park_valid,
  output logic [WQ_W-1:0] sb_park_entry,
  output logic [BTILE_W-1:0] sb_park_tile,
  output logic [SLOT_W-1:0] sb_park_dslot,
  output logic [SLOT_W-1:0] sb_park_sslot,
  output logic sb_park_stencil_en,
  output logic sb_park_dpresent,
  output logic sb_park_spresent,
  output logic sb_present_valid,
  output logic sb_present_plane,
  output logic [SLOT_W-1:0] sb_present_slot,
  input  logic sb_release_valid,
  input  logic [WQ_W-1:0] sb_release_entry,
  output logic sb_evict_valid,
  output logic sb_evict_plane,
  output logic [SLOT_W-1:0] sb_evict_slot,
  output logic [BTILE_W-1:0] sb_evict_tile,
  output logic sb_evict_other_busy,
  input  logic sb_evict_reply_valid,
  input  logic sb_evict_agree,

  // configuration
  input  logic cfg_valid,
  input  logic [9:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic cfg_busy,

  // events
  output logic evt_hit,
  output logic evt_miss,
  output logic evt_wait_full
);

  import zsc_bank_pkg::*;

  logic reset_n;

  zsc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(reset_n)
  );

  // scan chains are stitched after synthesis, which connects the scan
  // ports; cfg_data bits 31:28 carry no field that a bank keeps
  assign scan_out = '0;
  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = scan_en ^ (^scan_in) ^ (^cfg_data[31:28]);
  // verilator lint_on UNUSEDSIGNAL

  // input pin registers
  logic fill_in_valid;
  logic fill_in_plane;
  logic [SLOT_W-1:0] fill_in_slot;
  logic [2:0] fill_in_beat;
  logic [BEAT_W-1:0] fill_in_data;
  logic grant_in;
  logic ack_in;
  logic release_in_valid;
  logic [WQ_W-1:0] release_in_entry;
  logic reply_in_valid;
  logic reply_in_agree;
  logic cfg_in_valid;
  logic [9:0] cfg_in_addr;
  logic [27:0] cfg_in_data;
  logic frq_credit_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_in_valid <= 1'b0;
      fill_in_plane <= 1'b0;
      fill_in_slot <= '0;
      fill_in_beat <= '0;
      grant_in <= 1'b0;
      ack_in <= 1'b0;
      release_in_valid <= 1'b0;
      release_in_entry <= '0;
      reply_in_valid <= 1'b0;
      reply_in_agree <= 1'b0;
      cfg_in_valid <= 1'b0;
      cfg_in_addr <= '0;
      cfg_in_data <= '0;
      frq_credit_in <= 1'b0;
    end else begin
      fill_in_valid <= fill_valid;
      fill_in_plane <= fill_plane;
      fill_in_slot <= fill_slot;
      fill_in_beat <= fill_beat;
      grant_in <= wb_grant;
      ack_in <= wb_ack;
      release_in_valid <= sb_release_valid;
      release_in_entry <= sb_release_entry;
      reply_in_valid <= sb_evict_reply_valid;
      reply_in_agree <= sb_evict_agree;
      cfg_in_valid <= cfg_valid;
      cfg_in_addr <= cfg_addr;
      cfg_in_data <= cfg_data[27:0];
      frq_credit_in <= frq_credit;
    end
  end

  always_ff @(posedge clk) begin
    fill_in_data <= fill_data;
  end

  // stage I
  quad_t xq_quad;
  logic in_valid;
  quad_t in_quad;
  logic in_pop;
  logic lookup_hold;

  assign xq_quad = {xq_tile, xq_pos, xq_mask, xq_depth, xq_sref, xq_state, xq_face, xq_tag, xq_pipe};

  zsc_bank_input_queue u_input_queue (
    .clk(clk),
    .reset_n(reset_n),
    .reset_pin_n(rst_n),
    .push(xq_valid),
    .push_quad(xq_quad),
    .pop(in_pop),
    .head_valid(in_valid),
    .head(in_quad),
    .credit(xq_credit)
  );

  // releases and wait queue
  logic release_valid;
  logic [WQ_W-1:0] release_entry;
  logic release_take;
  quad_t release_quad;
  logic [SLOT_W-1:0] release_dslot;
  logic [SLOT_W-1:0] release_sslot;
  logic park;
  quad_t park_quad;
  logic [SLOT_W-1:0] park_dslot;
  logic [SLOT_W-1:0] park_sslot;
  logic [WQ_W-1:0] park_entry;
  logic wait_free_ge1;
  logic wait_free_ge2;
  logic retire;
  logic [WQ_W-1:0] retire_entry;
  logic [SLOTS-1:0] parked_depth;
  logic [SLOTS-1:0] parked_stencil;

  zsc_bank_release u_release (
    .clk(clk),
    .reset_n(reset_n),
    .reset_pin_n(rst_n),
    .release_valid(release_in_valid),
    .release_entry(release_in_entry),
    .take(release_take),
    .head_valid(release_valid),
    .head_entry(release_entry)
  );

  zsc_bank_wait_queue u_wait_queue (
    .clk(clk),
    .reset_n(reset_n),
    .reset_pin_n(rst_n),
    .park(park),
    .park_quad(park_quad),
    .park_dslot(park_dslot),
    .park_sslot(park_sslot),
    .park_entry(park_entry),
    .free_ge1(wait_free_ge1),
    .free_ge2(wait_free_ge2),
    .retire(retire),
    .retire_entry(retire_entry),
    .read_entry(release_entry),
    .read_quad(release_quad),
    .read_dslot(release_dslot),
    .read_sslot(release_sslot),
    .parked_depth(parked_depth),
    .parked_stencil(parked_stencil)
  );

  // tag arrays, index 0 depth and 1 stencil
  logic lookup_valid;
  logic [BTILE_W-1:0] lookup_tile;
  logic [1:0][SLOTS-1:0] lookup_match;
  logic [1:0][SLOTS-1:0] lookup_match_live;
  logic [1:0] lookup_hit;
  logic [1:0] lookup_present;
  logic [1:0][SLOT_W-1:0] lookup_slot;
  logic [1:0][SLOT_W-1:0] alloc_slot;
  logic [1:0] empty_ge1;
  logic [1:0] empty_ge2;
  logic [1:0] need_evict;
  logic touch;
  logic [1:0] alloc;
  logic [BTILE_W-1:0] probe_tile;
  logic [1:0][SLOTS-1:0] probe_match;
  logic [1:0] request;
  logic [SLOT_W-1:0] request_slot;
  logic [1:0] ref_clear;
  logic [SLOT_W-1:0] ref_clear_slot;
  logic [1:0] drop;
  logic [SLOT_W-1:0] drop_slot;
  logic [1:0][SLOTS-1:0] hold;
  logic [1:0][SLOTS-1:0] slot_valid;
  logic [1:0][SLOTS-1:0] slot_present;
  logic [1:0][SLOTS-1:0] slot_requested;
  logic [1:0][SLOTS-1:0] slot_dirty;
  logic [1:0][SLOTS-1:0] slot_referenced;
  logic [1:0][SLOTS-1:0] slot_marked;
  logic [1:0][SLOTS-1:0] slot_drop_marked;
  logic [1:0][SLOTS-1:0][BTILE_W-1:0] slot_tags;
  logic [1:0][SLOTS-1:0] slot_lock;
  logic [1:0] fill_done;
  logic [1:0] dirty_set;
  logic [1:0][SLOT_W-1:0] dirty_slot;
  logic done;
  logic done_plane;
  logic [SLOT_W-1:0] done_slot;
  logic mark_all;
  logic mark_drop;

  for (genvar p = 0; p < 2; p++) begin : g_plane
    zsc_bank_tag_array u_tags (
      .clk(clk),
      .reset_n(reset_n),
      .reset_pin_n(rst_n),
      .lookup_tile(lookup_tile),
      .lookup_match(lookup_match[p]),
      .lookup_hit(lookup_hit[p]),
      .lookup_present(lookup_present[p]),
      .lookup_slot(lookup_slot[p]),
      .alloc_slot(alloc_slot[p]),
      .empty_ge1(empty_ge1[p]),
      .empty_ge2(empty_ge2[p]),
      .need_evict(need_evict[p]),
      .touch(touch),
      .alloc(alloc[p]),
      .probe_tile(probe_tile),
      .probe_match(probe_match[p]),
      .request(request[p]),
      .request_slot(request_slot),
      .fill_done(fill_done[p]),
      .fill_slot(done_slot),
      .dirty_set(dirty_set[p]),
      .dirty_slot(dirty_slot[p]),
      .ref_clear(ref_clear[p]),
      .ref_clear_slot(ref_clear_slot),
      .drop(drop[p]),
      .drop_slot(drop_slot),
      .hold(hold[p]),
      .mark_all(mark_all),
      .mark_drop(mark_drop),
      .valid(slot_valid[p]),
      .present(slot_present[p]),
      .requested(slot_requested[p]),
      .dirty(slot_dirty[p]),
      .referenced(slot_referenced[p]),
      .marked(slot_marked[p]),
      .drop_marked(slot_drop_marked[p]),
      .tags(slot_tags[p])
    );

    assign lookup_match_live[p] = lookup_valid ? lookup_match[p] : '0;
    assign fill_done[p] = done && done_plane == p[0];
  end

  // stage T
  draw_t [3:0] draw;
  logic [1:0] fill_next;
  logic [1:0] evict_next;
  logic [1:0][1:0] depth_buffered;
  logic [1:0][1:0] depth_inflight;
  logic [1:0][1:0] stencil_buffered;
  logic [1:0][1:0] stencil_inflight;
  logic issue;
  quad_body_t issue_quad;
  logic [SLOT_W-1:0] issue_dslot;
  logic [SLOT_W-1:0] issue_sslot;
  logic issue_stencil;
  logic issue_depth_write;
  logic issue_stencil_write;
  logic hit_event;
  logic miss_event;
  logic wait_full_event;

  zsc_bank_pipe_ctrl u_pipe_ctrl (
    .clk(clk),
    .reset_n(reset_n),
    .in_valid(in_valid),
    .in_quad(in_quad),
    .in_pop(in_pop),
    .hold_new(lookup_hold),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .release_quad(release_quad),
    .release_dslot(release_dslot),
    .release_sslot(release_sslot),
    .release_take(release_take),
    .draw(draw),
    .lookup_valid(lookup_valid),
    .lookup_tile(lookup_tile),
    .depth_match(lookup_match[PLANE_DEPTH]),
    .depth_hit(lookup_hit[PLANE_DEPTH]),
    .depth_present(lookup_present[PLANE_DEPTH]),
    .depth_slot(lookup_slot[PLANE_DEPTH]),
    .depth_alloc_slot(alloc_slot[PLANE_DEPTH]),
    .depth_empty_ge1(empty_ge1[PLANE_DEPTH]),
    .depth_empty_ge2(empty_ge2[PLANE_DEPTH]),
    .stencil_hit(lookup_hit[PLANE_STENCIL]),
    .stencil_present(lookup_present[PLANE_STENCIL]),
    .stencil_slot(lookup_slot[PLANE_STENCIL]),
    .stencil_alloc_slot(alloc_slot[PLANE_STENCIL]),
    .stencil_empty_ge1(empty_ge1[PLANE_STENCIL]),
    .stencil_empty_ge2(empty_ge2[PLANE_STENCIL]),
    .touch(touch),
    .depth_alloc(alloc[PLANE_DEPTH]),
    .stencil_alloc(alloc[PLANE_STENCIL]),
    .park_entry(park_entry),
    .wait_free_ge1(wait_free_ge1),
    .wait_free_ge2(wait_free_ge2),
    .parked_depth(parked_depth),
    .park(park),
    .park_quad(park_quad),
    .park_dslot(park_dslot),
    .park_sslot(park_sslot),
    .retire(retire),
    .retire_entry(retire_entry),
    .fill_next(fill_next),
    .evict_next(evict_next),
    .depth_buffered(depth_buffered),
    .depth_inflight(depth_inflight),
    .stencil_buffered(stencil_buffered),
    .stencil_inflight(stencil_inflight),
    .issue(issue),
    .issue_quad(issue_quad),
    .issue_dslot(issue_dslot),
    .issue_sslot(issue_sslot),
    .issue_stencil(issue_stencil),
    .issue_depth_write(issue_depth_write),
    .issue_stencil_write(issue_stencil_write),
    .sb_park_valid(sb_park_valid),
    .sb_park_entry(sb_park_entry),
    .sb_park_tile(sb_park_tile),
    .sb_park_dslot(sb_park_dslot),
    .sb_park_sslot(sb_park_sslot),
    .sb_park_stencil_en(sb_park_stencil_en),
    .sb_park_dpresent(sb_park_dpresent),
    .sb_park_spresent(sb_park_spresent),
    .hit_event(hit_event),
    .miss_event(miss_event),
    .wait_full_event(wait_full_event)
  );

  // stages R to W
  logic [1:0] depth_read;
  logic [DEPTH_ADDR_W-1:0] depth_read_addr;
  logic [1:0] stencil_read;
  logic [STENCIL_ADDR_W-1:0] stencil_read_addr;
  logic [1:0][DEPTH_WORD_W-1:0] depth_rdata;
  logic [1:0][STENCIL_WORD_W-1:0] stencil_rdata;
  logic [DEPTH_ADDR_W-1:0] depth_lookup_addr;
  logic [STENCIL_ADDR_W-1:0] stencil_lookup_addr;
  logic [1:0] depth_buffer_hit;
  logic [1:0][DEPTH_WORD_W-1:0] depth_buffer_data;
  logic [1:0] stencil_buffer_hit;
  logic [1:0][STENCIL_WORD_W-1:0] stencil_buffer_data;
  logic [1:0] depth_write;
  logic [DEPTH_ADDR_W-1:0] depth_write_addr;
  logic [DEPTH_WORD_W-1:0] depth_write_data;
  logic [1:0] stencil_write;
  logic [STENCIL_ADDR_W-1:0] stencil_write_addr;
  logic [STENCIL_WORD_W-1:0] stencil_write_data;
  logic [SLOTS-1:0] pipe_depth_lock;
  logic [SLOTS-1:0] pipe_stencil_lock;

  zsc_bank_datapath u_datapath (
    .clk(clk),
    .reset_n(reset_n),
    .draw(draw),
    .issue(issue),
    .issue_quad(issue_quad),
    .issue_dslot(issue_dslot),
    .issue_sslot(issue_sslot),
    .issue_stencil(issue_stencil),
    .issue_depth_write(issue_depth_write),
    .issue_stencil_write(issue_stencil_write),
    .depth_read(depth_read),
    .depth_read_addr(depth_read_addr),
    .stencil_read(stencil_read),
    .stencil_read_addr(stencil_read_addr),
    .depth_rdata(depth_rdata),
    .stencil_rdata(stencil_rdata),
    .depth_lookup_addr(depth_lookup_addr),
    .stencil_lookup_addr(stencil_lookup_addr),
    .depth_buffer_hit(depth_buffer_hit),
    .depth_buffer_data(depth_buffer_data),
    .stencil_buffer_hit(stencil_buffer_hit),
    .stencil_buffer_data(stencil_buffer_data),
    .depth_write(depth_write),
    .depth_write_addr(depth_write_addr),
    .depth_write_data(depth_write_data),
    .stencil_write(stencil_write),
    .stencil_write_addr(stencil_write_addr),
    .stencil_write_data(stencil_write_data),
    .depth_dirty(dirty_set[PLANE_DEPTH]),
    .depth_dirty_slot(dirty_slot[PLANE_DEPTH]),
    .stencil_dirty(dirty_set[PLANE_STENCIL]),
    .stencil_dirty_slot(dirty_slot[PLANE_STENCIL]),
    .depth_inflight(depth_inflight),
    .stencil_inflight(stencil_inflight),
    .depth_lock(pipe_depth_lock),
    .stencil_lock(pipe_stencil_lock),
    .res_valid(res_valid),
    .res_pipe(res_pipe),
    .res_tag(res_tag),
    .res_mask(res_mask)
  );

  // fill beats
  logic depth_fill;
  logic [DEPTH_ADDR_W-1:0] depth_fill_addr;
  logic [1:0][DEPTH_WORD_W-1:0] depth_fill_data;
  logic stencil_fill;
  logic [STENCIL_ADDR_W-1:0] stencil_fill_addr;
  logic [1:0][STENCIL_WORD_W-1:0] stencil_fill_data;

  zsc_bank_fill_writer u_fill_writer (
    .clk(clk),
    .reset_n(reset_n),
    .beat_valid(fill_in_valid),
    .beat_plane(fill_in_plane),
    .beat_slot(fill_in_slot),
    .beat_index(fill_in_beat),
    .beat_data(fill_in_data),
    .fill_next(fill_next),
    .depth_fill(depth_fill),
    .depth_fill_addr(depth_fill_addr),
    .depth_fill_data(depth_fill_data),
    .stencil_fill(stencil_fill),
    .stencil_fill_addr(stencil_fill_addr),
    .stencil_fill_data(stencil_fill_data),
    .done(done),
    .done_plane(done_plane),
    .done_slot(done_slot),
    .sb_present_valid(sb_present_valid),
    .sb_present_plane(sb_present_plane),
    .sb_present_slot(sb_present_slot)
  );

  // evictions and writebacks
  logic start;
  logic start_plane;
  logic [SLOT_W-1:0] start_slot;
  logic [BTILE_W-1:0] start_tile;
  logic [1:0] fills_idle;
  logic query_plane;
  logic [BTILE_W-1:0] query_tile;
  logic query_pending;
  logic reader_busy;
  logic ack_full;
  logic ack_empty;
  logic [1:0] block_fill;
  logic evict_depth_read;
  logic [DEPTH_ADDR_W-1:0] evict_depth_addr;
  logic evict_stencil_read;
  logic [STENCIL_ADDR_W-1:0] evict_stencil_addr;
  logic victim_idle;

  zsc_bank_evict_reader u_evict_reader (
    .clk(clk),
    .reset_n(reset_n),
    .reset_pin_n(rst_n),
    .start(start),
    .start_plane(start_plane),
    .start_slot(start_slot),
    .start_tile(start_tile),
    .fills_idle(fills_idle),
    .grant(grant_in),
    .ack(ack_in),
    .depth_rdata(depth_rdata),
    .stencil_rdata(stencil_rdata),
    .query_plane(query_plane),
    .query_tile(query_tile),
    .query_pending(query_pending),
    .busy(reader_busy),
    .ack_full(ack_full),
    .ack_empty(ack_empty),
    .block_fill(block_fill),
    .read_next(evict_next),
    .depth_hold(hold[PLANE_DEPTH]),
    .stencil_hold(hold[PLANE_STENCIL]),
    .depth_read(evict_depth_read),
    .depth_read_addr(evict_depth_addr),
    .stencil_read(evict_stencil_read),
    .stencil_read_addr(evict_stencil_addr),
    .wb_req(wb_req),
    .wb_valid(wb_valid),
    .wb_plane(wb_plane),
    .wb_tile(wb_tile),
    .wb_beat(wb_beat),
    .wb_data(wb_data)
  );

  zsc_bank_fill_request u_fill_request (
    .clk(clk),
    .reset_n(reset_n),
    .reset_pin_n(rst_n),
    .valid(slot_valid),
    .present(slot_present),
    .requested(slot_requested),
    .tags(slot_tags),
    .credit(frq_credit_in),
    .block_fill(block_fill),
    .done(fill_done),
    .query_plane(query_plane),
    .query_tile(query_tile),
    .query_pending(query_pending),
    .request(request),
    .request_slot(request_slot),
    .fills_idle(fills_idle),
    .frq_valid(frq_valid),
    .frq_plane(frq_plane),
    .frq_tile(frq_tile),
    .frq_slot(frq_slot)
  );

  zsc_bank_victim u_victim (
    .clk(clk),
    .reset_n(reset_n),
    .reset_pin_n(rst_n),
    .valid(slot_valid),
    .present(slot_present),
    .dirty(slot_dirty),
    .referenced(slot_referenced),
    .marked(slot_marked),
    .drop_marked(slot_drop_marked),
    .tags(slot_tags),
    .lock(slot_lock),
    .need_evict(need_evict),
    .lookup_match(lookup_match_live),
    .probe_tile(probe_tile),
    .probe_match(probe_match),
    .writeback_busy(reader_busy || ack_full),
    .reply_valid(reply_in_valid),
    .reply_agree(reply_in_agree),
    .ref_clear(ref_clear),
    .ref_clear_slot(ref_clear_slot),
    .drop(drop),
    .drop_slot(drop_slot),
    .start(start),
    .start_plane(start_plane),
    .start_slot(start_slot),
    .start_tile(start_tile),
    .idle(victim_idle),
    .lookup_hold(lookup_hold),
    .sb_evict_valid(sb_evict_valid),
    .sb_evict_plane(sb_evict_plane),
    .sb_evict_slot(sb_evict_slot),
    .sb_evict_tile(sb_evict_tile),
    .sb_evict_other_busy(sb_evict_other_busy)
  );

  // sram ports, each with its write buffer
  logic [1:0] depth_ce;
  logic [1:0] depth_we;
  logic [1:0][DEPTH_ADDR_W-1:0] depth_addr;
  logic [1:0][DEPTH_WORD_W-1:0] depth_wdata;
  logic [1:0][SLOTS-1:0] depth_buffer_busy;
  logic [1:0] stencil_ce;
  logic [1:0] stencil_we;
  logic [1:0][STENCIL_ADDR_W-1:0] stencil_addr;
  logic [1:0][STENCIL_WORD_W-1:0] stencil_wdata;
  logic [1:0][SLOTS-1:0] stencil_buffer_busy;

  for (genvar q = 0; q < 2; q++) begin : g_column
    zsc_bank_write_buffer #(
      .ADDR_W(DEPTH_ADDR_W),
      .DATA_W(DEPTH_WORD_W)
    ) u_depth_buffer (
      .clk(clk),
      .reset_n(reset_n),
      .reset_pin_n(rst_n),
      .fill_en(depth_fill),
      .fill_addr(depth_fill_addr),
      .fill_data(depth_fill_data[q]),
      .evict_en(evict_depth_read),
      .evict_addr(evict_depth_addr),
      .read_en(depth_read[q]),
      .read_addr(depth_read_addr),
      .write_en(depth_write[q]),
      .write_addr(depth_write_addr),
      .write_data(depth_write_data),
      .lookup_addr(depth_lookup_addr),
      .lookup_hit(depth_buffer_hit[q]),
      .lookup_data(depth_buffer_data[q]),
      .occupancy_next(depth_buffered[q]),
      .slot_busy(depth_buffer_busy[q]),
      .sram_ce(depth_ce[q]),
      .sram_we(depth_we[q]),
      .sram_addr(depth_addr[q]),
      .sram_wdata(depth_wdata[q])
    );

    zsc_bank_write_buffer #(
      .ADDR_W(STENCIL_ADDR_W),
      .DATA_W(STENCIL_WORD_W)
    ) u_stencil_buffer (
      .clk(clk),
      .reset_n(reset_n),
      .reset_pin_n(rst_n),
      .fill_en(stencil_fill),
      .fill_addr(stencil_fill_addr),
      .fill_data(stencil_fill_data[q]),
      .evict_en(evict_stencil_read),
      .evict_addr(evict_stencil_addr),
      .read_en(stencil_read[q]),
      .read_addr(stencil_read_addr),
      .write_en(stencil_write[q]),
      .write_addr(stencil_write_addr),
      .write_data(stencil_write_data),
      .lookup_addr(stencil_lookup_addr),
      .lookup_hit(stencil_buffer_hit[q]),
      .lookup_data(stencil_buffer_data[q]),
      .occupancy_next(stencil_buffered[q]),
      .slot_busy(stencil_buffer_busy[q]),
      .sram_ce(stencil_ce[q]),
      .sram_we(stencil_we[q]),
      .sram_addr(stencil_addr[q]),
      .sram_wdata(stencil_wdata[q])
    );
  end

  zsc_sram_256x128 u_depth_even (
    .clk(clk),
    .ce(depth_ce[0]),
    .we(depth_we[0]),
    .addr(depth_addr[0]),
    .wdata(depth_wdata[0]),
    .rdata(depth_rdata[0])
  );

  zsc_sram_256x128 u_depth_odd (
    .clk(clk),
    .ce(depth_ce[1]),
    .we(depth_we[1]),
    .addr(depth_addr[1]),
    .wdata(depth_wdata[1]),
    .rdata(depth_rdata[1])
  );

  zsc_sram_128x64 u_stencil_even (
    .clk(clk),
    .ce(stencil_ce[0]),
    .we(stencil_we[0]),
    .addr(stencil_addr[0]),
    .wdata(stencil_wdata[0]),
    .rdata(stencil_rdata[0])
  );

  zsc_sram_128x64 u_stencil_odd (
    .clk(clk),
    .ce(stencil_ce[1]),
    .we(stencil_we[1]),
    .addr(stencil_addr[1]),
    .wdata(stencil_wdata[1]),
    .rdata(stencil_rdata[1])
  );

  // a slot stays locked while a quad or a buffered write still refers to it
  assign slot_lock[PLANE_DEPTH] = pipe_depth_lock | parked_depth
                                  | depth_buffer_busy[0] | depth_buffer_busy[1];
  assign slot_lock[PLANE_STENCIL] = pipe_stencil_lock | parked_stencil
                                    | stencil_buffer_busy[0] | stencil_buffer_busy[1];

  // configuration and commands
  logic settled;

  assign settled = !(|slot_marked) && victim_idle && !reader_busy && ack_empty;

  zsc_bank_config u_config (
    .clk(clk),
    .reset_n(reset_n),
    .write_valid(cfg_in_valid),
    .write_addr(cfg_in_addr),
    .write_data(cfg_in_data),
    .settled(settled),
    .draw(draw),
    .mark_all(mark_all),
    .mark_drop(mark_drop),
    .cfg_busy(cfg_busy)
  );

  zsc_bank_events u_events (
    .clk(clk),
    .reset_n(reset_n),
    .hit(hit_event),
    .miss(miss_event),
    .wait_full(wait_full_event),
    .evt_hit(evt_hit),
    .evt_miss(evt_miss),
    .evt_wait_full(evt_wait_full)
  );

endmodule
