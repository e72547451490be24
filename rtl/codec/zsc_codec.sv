module zsc_codec
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // scan
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  // fill requests from the arbiter
  input  logic frq_valid,
  input  logic frq_plane,
  input  logic [TILE_W-1:0] frq_tile,
  input  logic [SLOT_W-1:0] frq_slot,
  output logic [1:0] frq_credit,

  // writebacks
  input  logic wb_valid,
  input  logic wb_plane,
  input  logic [TILE_W-1:0] wb_tile,
  input  logic [2:0] wb_beat,
  input  logic [BEAT_W-1:0] wb_data,
  output logic wb_credit,
  output logic wb_ack,
  output logic [1:0] wb_ack_bank,

  // fill bus
  output logic fill_valid,
  output logic fill_plane,
  output logic [1:0] fill_bank,
  output logic [SLOT_W-1:0] fill_slot,
  output logic [2:0] fill_beat,
  output logic [BEAT_W-1:0] fill_data,

  // configuration
  input  logic cfg_valid,
  input  logic [9:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic cfg_busy,

  // L2 read
  output logic l2_rreq_valid,
  output logic [31:0] l2_rreq_addr,
  output logic [5:0] l2_rreq_id,
  input  logic l2_rreq_credit,
  input  logic l2_rdata_valid,
  input  logic [5:0] l2_rdata_id,
  input  logic [511:0] l2_rdata,

  // L2 write
  output logic l2_wreq_valid,
  output logic [31:0] l2_wreq_addr,
  output logic [63:0] l2_wreq_strb,
  output logic [511:0] l2_wreq_data,
  input  logic l2_wreq_credit,
  input  logic l2_wack_valid
);

  localparam int TRACKERS = 2 * WB_TILE_BUFFERS;
  localparam int TRACKER_W = $clog2(TRACKERS);
  localparam int BUFFER_W = $clog2(WB_TILE_BUFFERS);
  localparam int CONTEXT_W = 3;

  logic reset_n;

  // input pin registers
  logic frq_valid_q;
  logic frq_plane_q;
  logic [TILE_W-1:0] frq_tile_q;
  logic [SLOT_W-1:0] frq_slot_q;
  logic wb_valid_q;
  logic wb_plane_q;
  logic [TILE_W-1:0] wb_tile_q;
  logic [2:0] wb_beat_q;
  logic [BEAT_W-1:0] wb_data_q;
  logic cfg_valid_q;
  logic [9:0] cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic l2_rreq_credit_q;
  logic l2_rdata_valid_q;
  logic [5:0] l2_rdata_id_q;
  logic [511:0] l2_rdata_q;
  logic l2_wreq_credit_q;
  logic l2_wack_valid_q;

  // configuration
  logic [23:0] depth_base;
  logic [25:0] stencil_base;
  logic [25:0] meta_base;
  logic [31:0] depth_clear;
  logic [7:0] stencil_clear;
  logic walk_request;
  logic walk_invalidate;
  logic walk_done;
  logic writes_idle;

  // fill requests
  logic [1:0] queue_push;
  logic [1:0] queue_pop;
  logic [1:0] head_valid;
  logic [1:0][TILE_W-1:0] head_tile;
  logic [1:0][SLOT_W-1:0] head_slot;

  // tile-state lookups and updates
  logic lookup_valid;
  logic lookup_plane;
  logic [TILE_W-1:0] lookup_tile;
  logic lookup_done;
  logic [1:0] lookup_state;
  logic [TRACKERS-1:0] tracker_busy;
  logic [TRACKERS-1:0] tracker_plane;
  logic [TRACKERS-1:0][TILE_W-1:0] tracker_tile;
  logic [TRACKERS-1:0] update_request;
  logic [TRACKERS-1:0][1:0] update_state;
  logic [TRACKERS-1:0] update_done;

  // l2 reads
  logic meta_read_valid;
  logic [25:0] meta_read_addr;
  logic meta_read_grant;
  logic fill_read_valid;
  logic [25:0] fill_read_addr;
  logic [5:0] fill_read_id;
  logic fill_read_grant;
  logic [25:0] check_addr;
  logic check_blocked;
  logic meta_data_valid;
  logic stage_write_valid;

  // metadata writes
  logic meta_write_valid;
  logic [25:0] meta_write_addr;
  logic [15:0] meta_write_states;
  logic [4:0] meta_write_group;
  logic meta_write_victim;
  logic meta_write_take;
  logic victim_ack;
  logic victim_busy;
  logic meta_idle;

  // expansion
  logic expand_valid;
  logic [CONTEXT_W-1:0] expand_context;
  logic expand_plane;
  logic [1:0] expand_bank;
  logic [SLOT_W-1:0] expand_slot;
  logic [1:0] expand_format;
  logic expand_take;
  logic expand_done;
  logic [CONTEXT_W-1:0] expand_done_context;
  logic stage_read_valid;
  logic [CONTEXT_W+1:0] stage_read_row;
  logic stage_read_half;
  logic [BEAT_W-1:0] stage_read_data;

  // writebacks
  logic [BUFFER_W-1:0] beat_buffer;
  logic class_valid;
  logic [BUFFER_W-1:0] class_buffer;
  logic [1:0] class_format;
  logic serve_valid;
  logic serve_plane;
  logic [1:0] serve_format;
  logic [25:0] serve_addr;
  logic [TRACKER_W-1:0] serve_tracker;
  logic [1:0] serve_line;
  logic [511:0] serve_data;
  logic serve_release;
  logic tracker_issue;
  logic [TRACKER_W-1:0] tracker_issue_index;
  logic tracker_ack;
  logic [TRACKER_W-1:0] tracker_ack_index;

  // sram ports
  logic [2:0] stage_ce;
  logic [2:0] stage_we;
  logic [2:0][5:0] stage_addr;
  logic [2:0][BEAT_W-1:0] stage_wdata;
  logic [2:0][BEAT_W-1:0] stage_rdata;
  logic state_ce;
  logic state_we;
  logic [5:0] state_addr;
  logic [27:0] state_wdata;
  logic [27:0] state_rdata;

  zsc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(reset_n)
  );

  // scan chains are stitched after synthesis, so the scan ports stay open here
  assign scan_out = 2'b00;

  // verilator lint_off UNUSEDSIGNAL
  logic [2:0] scan_unused;
  assign scan_unused = {scan_en, scan_in};
  // verilator lint_on UNUSEDSIGNAL

  // input pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frq_valid_q <= 1'b0;
      wb_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      l2_rreq_credit_q <= 1'b0;
      l2_rdata_valid_q <= 1'b0;
      l2_wreq_credit_q <= 1'b0;
      l2_wack_valid_q <= 1'b0;
    end else begin
      frq_valid_q <= frq_valid;
      wb_valid_q <= wb_valid;
      cfg_valid_q <= cfg_valid;
      l2_rreq_credit_q <= l2_rreq_credit;
      l2_rdata_valid_q <= l2_rdata_valid;
      l2_wreq_credit_q <= l2_wreq_credit;
      l2_wack_valid_q <= l2_wack_valid;
    end
  end

  always_ff @(posedge clk) begin
    frq_plane_q <= frq_plane;
    frq_tile_q <= frq_tile;
    frq_slot_q <= frq_slot;
    wb_plane_q <= wb_plane;
    wb_tile_q <= wb_tile;
    wb_beat_q <= wb_beat;
    wb_data_q <= wb_data;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    l2_rdata_id_q <= l2_rdata_id;
    l2_rdata_q <= l2_rdata;
  end

  // fill request queues and credits
  assign queue_push[0] = frq_valid_q && frq_plane_q == PLANE_DEPTH;
  assign queue_push[1] = frq_valid_q && frq_plane_q == PLANE_STENCIL;

  for (genvar p = 0; p < 2; p++) begin : g_queue
    zsc_codec_fill_queue u_queue (
      .clk(clk),
      .reset_n(reset_n),
      .push(queue_push[p]),
      .push_tile(frq_tile_q),
      .push_slot(frq_slot_q),
      .pop(queue_pop[p]),
      .head_valid(head_valid[p]),
      .head_tile(head_tile[p]),
      .head_slot(head_slot[p])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frq_credit <= 2'b00;
    end else begin
      frq_credit <= queue_pop;
    end
  end

  zsc_codec_config #(
    .TRACKERS(TRACKERS)
  ) u_config (
    .clk(clk),
    .reset_n(reset_n),
    .cfg_valid(cfg_valid_q),
    .cfg_addr(cfg_addr_q),
    .cfg_data(cfg_data_q),
    .cfg_busy(cfg_busy),
    .depth_base(depth_base),
    .stencil_base(stencil_base),
    .meta_base(meta_base),
    .depth_clear(depth_clear),
    .stencil_clear(stencil_clear),
    .tracker_busy(tracker_busy),
    .walk_request(walk_request),
    .walk_invalidate(walk_invalidate),
    .walk_done(walk_done),
    .writes_idle(writes_idle)
  );

  assign writes_idle = meta_idle && !meta_write_valid && !victim_busy;

  zsc_codec_fill_control #(
    .TRACKERS(TRACKERS)
  ) u_fill_control (
    .clk(clk),
    .reset_n(reset_n),
    .head_valid(head_valid),
    .head_tile(head_tile),
    .head_slot(head_slot),
    .pop(queue_pop),
    .tracker_busy(tracker_busy),
    .tracker_plane(tracker_plane),
    .tracker_tile(tracker_tile),
    .depth_base(depth_base),
    .stencil_base(stencil_base),
    .lookup_valid(lookup_valid),
    .lookup_plane(lookup_plane),
    .lookup_tile(lookup_tile),
    .lookup_done(lookup_done),
    .lookup_state(lookup_state),
    .read_valid(fill_read_valid),
    .read_addr(fill_read_addr),
    .read_id(fill_read_id),
    .read_grant(fill_read_grant),
    .arrive_valid(stage_write_valid),
    .arrive_row(l2_rdata_id_q[4:0]),
    .expand_valid(expand_valid),
    .expand_context(expand_context),
    .expand_plane(expand_plane),
    .expand_bank(expand_bank),
    .expand_slot(expand_slot),
    .expand_format(expand_format),
    .expand_take(expand_take),
    .expand_done(expand_done),
    .expand_done_context(expand_done_context)
  );

  zsc_codec_tile_state #(
    .TRACKERS(TRACKERS)
  ) u_tile_state_engine (
    .clk(clk),
    .reset_n(reset_n),
    .ram_ce(state_ce),
    .ram_we(state_we),
    .ram_addr(state_addr),
    .ram_wdata(state_wdata),
    .ram_rdata(state_rdata),
    .meta_base(meta_base),
    .lookup_valid(lookup_valid),
    .lookup_plane(lookup_plane),
    .lookup_tile(lookup_tile),
    .lookup_done(lookup_done),
    .lookup_state(lookup_state),
    .update_request(update_request),
    .update_plane(tracker_plane),
    .update_tile(tracker_tile),
    .update_state(update_state),
    .update_done(update_done),
    .walk_request(walk_request),
    .walk_invalidate(walk_invalidate),
    .walk_done(walk_done),
    .meta_read_valid(meta_read_valid),
    .meta_read_addr(meta_read_addr),
    .meta_read_grant(meta_read_grant),
    .meta_data_valid(meta_data_valid),
    .meta_data(l2_rdata_q),
    .meta_write_valid(meta_write_valid),
    .meta_write_addr(meta_write_addr),
    .meta_write_states(meta_write_states),
    .meta_write_group(meta_write_group),
    .meta_write_victim(meta_write_victim),
    .meta_write_take(meta_write_take),
    .victim_ack(victim_ack),
    .victim_busy(victim_busy)
  );

  zsc_sram_64x28 u_tile_state (
    .clk(clk),
    .ce(state_ce),
    .we(state_we),
    .addr(state_addr),
    .wdata(state_wdata),
    .rdata(state_rdata)
  );

  // l2 read requests and read data
  zsc_codec_l2_read u_l2_read (
    .clk(clk),
    .reset_n(reset_n),
    .meta_read_valid(meta_read_valid),
    .meta_read_addr(meta_read_addr),
    .meta_read_grant(meta_read_grant),
    .fill_read_valid(fill_read_valid),
    .fill_read_addr(fill_read_addr),
    .fill_read_id(fill_read_id),
    .fill_read_grant(fill_read_grant),
    .credit_in(l2_rreq_credit_q),
    .check_addr(check_addr),
    .check_blocked(check_blocked),
    .l2_rreq_valid(l2_rreq_valid),
    .l2_rreq_addr(l2_rreq_addr),
    .l2_rreq_id(l2_rreq_id)
  );

  assign meta_data_valid = l2_rdata_valid_q && l2_rdata_id_q[5];
  assign stage_write_valid = l2_rdata_valid_q && !l2_rdata_id_q[5];

  // fill staging
  zsc_codec_staging u_staging (
    .clk(clk),
    .reset_n(reset_n),
    .ram_ce(stage_ce),
    .ram_we(stage_we),
    .ram_addr(stage_addr),
    .ram_wdata(stage_wdata),
    .ram_rdata(stage_rdata),
    .write_valid(stage_write_valid),
    .write_row(l2_rdata_id_q[4:0]),
    .write_data(l2_rdata_q),
    .read_valid(stage_read_valid),
    .read_row(stage_read_row),
    .read_half(stage_read_half),
    .read_data(stage_read_data)
  );

  zsc_sram_64x256 u_stage0 (
    .clk(clk),
    .ce(stage_ce[0]),
    .we(stage_we[0]),
    .addr(stage_addr[0]),
    .wdata(stage_wdata[0]),
    .rdata(stage_rdata[0])
  );

  zsc_sram_64x256 u_stage1 (
    .clk(clk),
    .ce(stage_ce[1]),
    .we(stage_we[1]),
    .addr(stage_addr[1]),
    .wdata(stage_wdata[1]),
    .rdata(stage_rdata[1])
  );

  zsc_sram_64x256 u_stage2 (
    .clk(clk),
    .ce(stage_ce[2]),
    .we(stage_we[2]),
    .addr(stage_addr[2]),
    .wdata(stage_wdata[2]),
    .rdata(stage_rdata[2])
  );

  zsc_codec_expander #(
    .CONTEXT_W(CONTEXT_W)
  ) u_expander (
    .clk(clk),
    .reset_n(reset_n),
    .expand_valid(expand_valid),
    .expand_context(expand_context),
    .expand_plane(expand_plane),
    .expand_bank(expand_bank),
    .expand_slot(expand_slot),
    .expand_format(expand_format),
    .expand_take(expand_take),
    .expand_done(expand_done),
    .expand_done_context(expand_done_context),
    .read_valid(stage_read_valid),
    .read_row(stage_read_row),
    .read_half(stage_read_half),
    .read_data(stage_read_data),
    .depth_clear(depth_clear),
    .stencil_clear(stencil_clear),
    .fill_valid(fill_valid),
    .fill_plane(fill_plane),
    .fill_bank(fill_bank),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_data(fill_data)
  );

  // writebacks
  zsc_codec_writeback #(
    .TRACKERS(TRACKERS)
  ) u_writeback (
    .clk(clk),
    .reset_n(reset_n),
    .wb_valid(wb_valid_q),
    .wb_plane(wb_plane_q),
    .wb_tile(wb_tile_q),
    .wb_beat(wb_beat_q),
    .wb_data(wb_data_q),
    .wb_credit(wb_credit),
    .wb_ack(wb_ack),
    .wb_ack_bank(wb_ack_bank),
    .depth_base(depth_base),
    .stencil_base(stencil_base),
    .beat_buffer(beat_buffer),
    .class_valid(class_valid),
    .class_buffer(class_buffer),
    .class_format(class_format),
    .serve_valid(serve_valid),
    .serve_plane(serve_plane),
    .serve_format(serve_format),
    .serve_addr(serve_addr),
    .serve_tracker(serve_tracker),
    .serve_line(serve_line),
    .serve_data(serve_data),
    .serve_release(serve_release),
    .tracker_issue(tracker_issue),
    .tracker_issue_index(tracker_issue_index),
    .tracker_ack(tracker_ack),
    .tracker_ack_index(tracker_ack_index),
    .tracker_busy(tracker_busy),
    .tracker_plane(tracker_plane),
    .tracker_tile(tracker_tile),
    .update_request(update_request),
    .update_state(update_state),
    .update_done(update_done)
  );

  zsc_codec_classifier u_classifier (
    .clk(clk),
    .reset_n(reset_n),
    .wb_valid(wb_valid_q),
    .wb_plane(wb_plane_q),
    .wb_beat(wb_beat_q),
    .wb_data(wb_data_q),
    .beat_buffer(beat_buffer),
    .depth_clear(depth_clear),
    .stencil_clear(stencil_clear),
    .class_valid(class_valid),
    .class_buffer(class_buffer),
    .class_format(class_format)
  );

  zsc_codec_l2_write #(
    .TRACKERS(TRACKERS)
  ) u_l2_write (
    .clk(clk),
    .reset_n(reset_n),
    .serve_valid(serve_valid),
    .serve_plane(serve_plane),
    .serve_format(serve_format),
    .serve_addr(serve_addr),
    .serve_tracker(serve_tracker),
    .serve_line(serve_line),
    .serve_data(serve_data),
    .serve_release(serve_release),
    .meta_write_valid(meta_write_valid),
    .meta_write_addr(meta_write_addr),
    .meta_write_states(meta_write_states),
    .meta_write_group(meta_write_group),
    .meta_write_victim(meta_write_victim),
    .meta_write_take(meta_write_take),
    .credit_in(l2_wreq_credit_q),
    .wack_in(l2_wack_valid_q),
    .tracker_issue(tracker_issue),
    .tracker_issue_index(tracker_issue_index),
    .tracker_ack(tracker_ack),
    .tracker_ack_index(tracker_ack_index),
    .victim_ack(victim_ack),
    .meta_idle(meta_idle),
    .check_addr(check_addr),
    .check_blocked(check_blocked),
    .l2_wreq_valid(l2_wreq_valid),
    .l2_wreq_addr(l2_wreq_addr),
    .l2_wreq_strb(l2_wreq_strb),
    .l2_wreq_data(l2_wreq_data)
  );

endmodule
