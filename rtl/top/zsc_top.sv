module zsc_top
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hreset_n,

  // scan
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out,

  // quad pipes
  input  logic [3:0] quad_valid,
  output logic [3:0] quad_ready,
  input  logic [4*20-1:0] quad_tile,
  input  logic [4*4-1:0] quad_pos,
  input  logic [4*4-1:0] quad_mask,
  input  logic [4*128-1:0] quad_depth,
  input  logic [4*8-1:0] quad_sref,
  input  logic [4*2-1:0] quad_state,
  input  logic [3:0] quad_face,
  input  logic [4*8-1:0] quad_tag,

  // results
  output logic [3:0] result_valid,
  output logic [4*8-1:0] result_tag,
  output logic [4*4-1:0] result_mask,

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
  input  logic l2_wack_valid,

  // AHB-Lite slave
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp
);

  localparam int ENTRY_W = $clog2(RETURN_WINDOW);
  localparam int PARTITIONS = BANKS + 1;

  // resets
  logic core_rst_n;
  logic fabric_rst_n;

  // pipe inputs and return window
  logic [PIPES-1:0] ready;
  logic [PIPES-1:0] accept;
  logic [PIPES-1:0][ENTRY_W:0] window_count;
  logic [PIPES-1:0][ENTRY_W-1:0] window_tail;
  logic [PIPES-1:0][1:0] accept_state;
  logic [BANKS-1:0][1:0] result_state;
  logic [3:0] slot_busy;
  logic [3:0] slot_busy_q;
  logic [3:0] regfile_hold;
  logic [3:0] slot_hold;

  logic [PIPES-1:0] head_valid;
  logic [PIPES-1:0][1:0] head_bank;
  logic [PIPES-1:0] head_continues;
  logic [PIPES-1:0][BTILE_W-1:0] head_tile;
  logic [PIPES-1:0][3:0] head_pos;
  logic [PIPES-1:0][3:0] head_mask;
  logic [PIPES-1:0][DEPTH_W-1:0] head_depth;
  logic [PIPES-1:0][7:0] head_sref;
  logic [PIPES-1:0][1:0] head_state;
  logic [PIPES-1:0] head_face;
  logic [PIPES-1:0][ENTRY_W-1:0] head_entry;
  logic [PIPES-1:0] head_take;

  // crossbar to banks
  logic [BANKS-1:0] xq_valid;
  logic [BANKS-1:0][BTILE_W-1:0] xq_tile;
  logic [BANKS-1:0][3:0] xq_pos;
  logic [BANKS-1:0][3:0] xq_mask;
  logic [BANKS-1:0][DEPTH_W-1:0] xq_depth;
  logic [BANKS-1:0][7:0] xq_sref;
  logic [BANKS-1:0][1:0] xq_state;
  logic [BANKS-1:0] xq_face;
  logic [BANKS-1:0][ENTRY_W-1:0] xq_entry;
  logic [BANKS-1:0][TAG_W-1:0] xq_tag;
  logic [BANKS-1:0][1:0] xq_pipe;
  logic [BANKS-1:0] xq_credit;

  // results
  logic [BANKS-1:0] res_valid;
  logic [BANKS-1:0][1:0] res_pipe;
  logic [BANKS-1:0][TAG_W-1:0] res_tag;
  logic [BANKS-1:0][3:0] res_mask;
  logic [PIPES-1:0][BANKS-1:0] arrive_valid;
  logic [BANKS-1:0][ENTRY_W-1:0] arrive_entry;
  logic [PIPES-1:0] pipe_result_valid;

  // fill requests
  logic [BANKS-1:0] frq_valid;
  logic [BANKS-1:0] frq_plane;
  logic [BANKS-1:0][BTILE_W-1:0] frq_tile;
  logic [BANKS-1:0][SLOT_W-1:0] frq_slot;
  logic [BANKS-1:0] frq_credit;
  logic codec_frq_valid;
  logic codec_frq_plane;
  logic [TILE_W-1:0] codec_frq_tile;
  logic [SLOT_W-1:0] codec_frq_slot;
  logic [1:0] codec_frq_credit;

  // fill bus
  logic codec_fill_valid;
  logic codec_fill_plane;
  logic [1:0] codec_fill_bank;
  logic [SLOT_W-1:0] codec_fill_slot;
  logic [2:0] codec_fill_beat;
  logic [BEAT_W-1:0] codec_fill_data;
  logic [BANKS-1:0] fill_valid;
  logic [BANKS-1:0] fill_plane;
  logic [BANKS-1:0][SLOT_W-1:0] fill_slot;
  logic [BANKS-1:0][2:0] fill_beat;
  logic [BANKS-1:0][BEAT_W-1:0] fill_data;

  // writeback bus
  logic [BANKS-1:0] wb_req;
  logic [BANKS-1:0] wb_grant;
  logic [BANKS-1:0] wb_valid;
  logic [BANKS-1:0] wb_plane;
  logic [BANKS-1:0][BTILE_W-1:0] wb_tile;
  logic [BANKS-1:0][2:0] wb_beat;
  logic [BANKS-1:0][BEAT_W-1:0] wb_data;
  logic [BANKS-1:0] wb_ack;
  logic codec_wb_valid;
  logic codec_wb_plane;
  logic [TILE_W-1:0] codec_wb_tile;
  logic [2:0] codec_wb_beat;
  logic [BEAT_W-1:0] codec_wb_data;
  logic codec_wb_credit;
  logic codec_wb_ack;
  logic [1:0] codec_wb_ack_bank;

  // pairing scoreboard
  logic [BANKS-1:0] sb_park_valid;
  logic [BANKS-1:0][WQ_W-1:0] sb_park_entry;
  // the scoreboard compares slots, which stand for the tiles while a quad is parked
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][BTILE_W-1:0] sb_park_tile;
  logic [BANKS-1:0][BTILE_W-1:0] sb_evict_tile;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANKS-1:0][SLOT_W-1:0] sb_park_dslot;
  logic [BANKS-1:0][SLOT_W-1:0] sb_park_sslot;
  logic [BANKS-1:0] sb_park_stencil_en;
  logic [BANKS-1:0] sb_park_dpresent;
  logic [BANKS-1:0] sb_park_spresent;
  logic [BANKS-1:0] sb_present_valid;
  logic [BANKS-1:0] sb_present_plane;
  logic [BANKS-1:0][SLOT_W-1:0] sb_present_slot;
  logic [BANKS-1:0] sb_release_valid;
  logic [BANKS-1:0][WQ_W-1:0] sb_release_entry;
  logic [BANKS-1:0] sb_evict_valid;
  logic [BANKS-1:0] sb_evict_plane;
  logic [BANKS-1:0][SLOT_W-1:0] sb_evict_slot;
  logic [BANKS-1:0] sb_evict_other_busy;
  logic [BANKS-1:0] sb_evict_reply_valid;
  logic [BANKS-1:0] sb_evict_agree;
  logic [BANKS-1:0] stencil_wait;

  // configuration and events
  logic cfg_valid;
  logic [9:0] cfg_addr;
  logic [31:0] cfg_data;
  logic [PARTITIONS-1:0] cfg_busy;
  logic [PARTITIONS-1:0] cfg_busy_q;
  logic [BANKS-1:0] evt_hit;
  logic [BANKS-1:0] evt_miss;
  logic [BANKS-1:0] evt_wait_full;
  logic [BANKS-1:0] evt_hit_q;
  logic [BANKS-1:0] evt_miss_q;
  logic [BANKS-1:0] evt_wait_full_q;

  // register access
  logic core_up;
  logic core_down;
  logic host_ready;
  logic host_start;
  logic host_write;
  logic [9:0] host_addr;
  logic [31:0] host_wdata;
  logic host_done;
  logic host_error;
  logic [31:0] host_rdata;
  logic access_valid;
  logic access_write;
  logic [9:0] access_addr;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;
  logic access_idle;

  // reset synchronizers
  zsc_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  zsc_reset_sync u_fabric_reset (
    .clk(hclk),
    .rst_n_in(hreset_n),
    .rst_n_out(fabric_rst_n)
  );

  // pipe inputs
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    zsc_pipe_input u_pipe_input (
      .clk(clk),
      .rst_n(core_rst_n),
      .quad_valid(quad_valid[p]),
      .quad_ready(ready[p]),
      .quad_tile(quad_tile[TILE_W*p +: TILE_W]),
      .quad_pos(quad_pos[4*p +: 4]),
      .quad_mask(quad_mask[4*p +: 4]),
      .quad_depth(quad_depth[DEPTH_W*p +: DEPTH_W]),
      .quad_sref(quad_sref[8*p +: 8]),
      .quad_state(quad_state[2*p +: 2]),
      .quad_face(quad_face[p]),
      .accept(accept[p]),
      .window_count(window_count[p]),
      .window_tail(window_tail[p]),
      .slot_hold(slot_hold),
      .head_valid(head_valid[p]),
      .head_bank(head_bank[p]),
      .head_continues(head_continues[p]),
      .head_tile(head_tile[p]),
      .head_pos(head_pos[p]),
      .head_mask(head_mask[p]),
      .head_depth(head_depth[p]),
      .head_sref(head_sref[p]),
      .head_state(head_state[p]),
      .head_face(head_face[p]),
      .head_entry(head_entry[p]),
      .head_take(head_take[p])
    );

    zsc_return_path u_return_path (
      .clk(clk),
      .rst_n(core_rst_n),
      .accept(accept[p]),
      .accept_tag(quad_tag[TAG_W*p +: TAG_W]),
      .window_count(window_count[p]),
      .window_tail(window_tail[p]),
      .arrive_valid(arrive_valid[p]),
      .arrive_entry(arrive_entry),
      .arrive_mask(res_mask),
      .result_valid(pipe_result_valid[p]),
      .result_tag(result_tag[TAG_W*p +: TAG_W]),
      .result_mask(result_mask[4*p +: 4])
    );
  end

  // quad_ready and result_valid fall with rst_n, ahead of the first clock edge in reset
  assign quad_ready = ready & {PIPES{core_rst_n}};
  assign result_valid = pipe_result_valid & {PIPES{core_rst_n}};

  // The tag carries the quad's return window entry, which picks the result's place on the way
  // back, and its draw-state slot, which the slot counts need when the result leaves the bank.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      xq_tag[b] = TAG_W'({xq_state[b], xq_entry[b]});
    end
  end

  // results by pipe
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        arrive_valid[p][b] = res_valid[b] & (res_pipe[b] == 2'(p));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      arrive_entry[b] = res_tag[b][ENTRY_W-1:0];
      result_state[b] = res_tag[b][ENTRY_W +: 2];
    end
  end

  // draw-state hold, one register each way between the register file and the hub
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      accept_state[p] = quad_state[2*p +: 2];
    end
  end

  zsc_slot_usage u_slot_usage (
    .clk(clk),
    .rst_n(core_rst_n),
    .accept(accept),
    .accept_state(accept_state),
    .result_valid(res_valid),
    .result_state(result_state),
    .slot_busy(slot_busy)
  );

  zsc_stage #(
    .WIDTH(4)
  ) u_hold_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(regfile_hold),
    .q(slot_hold)
  );

  zsc_stage #(
    .WIDTH(4)
  ) u_slot_busy_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(slot_busy),
    .q(slot_busy_q)
  );

  // crossbar
  zsc_crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_continues(head_continues),
    .head_tile(head_tile),
    .head_pos(head_pos),
    .head_mask(head_mask),
    .head_depth(head_depth),
    .head_sref(head_sref),
    .head_state(head_state),
    .head_face(head_face),
    .head_entry(head_entry),
    .head_take(head_take),
    .xq_valid(xq_valid),
    .xq_tile(xq_tile),
    .xq_pos(xq_pos),
    .xq_mask(xq_mask),
    .xq_depth(xq_depth),
    .xq_sref(xq_sref),
    .xq_state(xq_state),
    .xq_face(xq_face),
    .xq_entry(xq_entry),
    .xq_pipe(xq_pipe),
    .xq_credit(xq_credit)
  );

  // pairing scoreboard
  zsc_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(core_rst_n),
    .park_valid(sb_park_valid),
    .park_entry(sb_park_entry),
    .park_dslot(sb_park_dslot),
    .park_sslot(sb_park_sslot),
    .park_stencil_en(sb_park_stencil_en),
    .park_dpresent(sb_park_dpresent),
    .park_spresent(sb_park_spresent),
    .present_valid(sb_present_valid),
    .present_plane(sb_present_plane),
    .present_slot(sb_present_slot),
    .release_valid(sb_release_valid),
    .release_entry(sb_release_entry),
    .evict_valid(sb_evict_valid),
    .evict_plane(sb_evict_plane),
    .evict_slot(sb_evict_slot),
    .evict_other_busy(sb_evict_other_busy),
    .evict_reply_valid(sb_evict_reply_valid),
    .evict_agree(sb_evict_agree),
    .stencil_wait(stencil_wait)
  );

  // fill requests
  zsc_fill_request_arbiter u_fill_request_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .bank_valid(frq_valid),
    .bank_plane(frq_plane),
    .bank_tile(frq_tile),
    .bank_slot(frq_slot),
    .bank_credit(frq_credit),
    .codec_valid(codec_frq_valid),
    .codec_plane(codec_frq_plane),
    .codec_tile(codec_frq_tile),
    .codec_slot(codec_frq_slot),
    .codec_credit(codec_frq_credit)
  );

  // fill bus
  zsc_fill_bus u_fill_bus (
    .clk(clk),
    .rst_n(core_rst_n),
    .codec_valid(codec_fill_valid),
    .codec_plane(codec_fill_plane),
    .codec_bank(codec_fill_bank),
    .codec_slot(codec_fill_slot),
    .codec_beat(codec_fill_beat),
    .codec_data(codec_fill_data),
    .bank_valid(fill_valid),
    .bank_plane(fill_plane),
    .bank_slot(fill_slot),
    .bank_beat(fill_beat),
    .bank_data(fill_data)
  );

  // writeback bus
  zsc_writeback_bus u_writeback_bus (
    .clk(clk),
    .rst_n(core_rst_n),
    .reset_pin_n(rst_n),
    .bank_req(wb_req),
    .bank_grant(wb_grant),
    .bank_valid(wb_valid),
    .bank_plane(wb_plane),
    .bank_tile(wb_tile),
    .bank_beat(wb_beat),
    .bank_data(wb_data),
    .bank_ack(wb_ack),
    .codec_valid(codec_wb_valid),
    .codec_plane(codec_wb_plane),
    .codec_tile(codec_wb_tile),
    .codec_beat(codec_wb_beat),
    .codec_data(codec_wb_data),
    .codec_credit(codec_wb_credit),
    .codec_ack(codec_wb_ack),
    .codec_ack_bank(codec_wb_ack_bank)
  );

  // AHB-Lite slave and register bridge
  zsc_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hreset_n(hreset_n),
    .rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .core_up(core_up),
    .core_down(core_down),
    .host_ready(host_ready),
    .host_start(host_start),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_error(host_error),
    .host_rdata(host_rdata)
  );

  zsc_reg_bridge u_reg_bridge (
    .hclk(hclk),
    .hclk_rst_n(fabric_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .host_start(host_start),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ready(host_ready),
    .host_done(host_done),
    .host_error(host_error),
    .host_rdata(host_rdata),
    .core_up(core_up),
    .core_down(core_down),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_idle(access_idle)
  );

  // register file, whose cfg_ output register feeds every partition
  zsc_regfile u_regfile (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_idle(access_idle),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .bank_busy(cfg_busy_q[BANKS-1:0]),
    .codec_busy(cfg_busy_q[BANKS]),
    .slot_hold(regfile_hold),
    .slot_busy(slot_busy_q),
    .evt_hit(evt_hit_q),
    .evt_miss(evt_miss_q),
    .evt_wait_full(evt_wait_full_q),
    .stencil_wait(stencil_wait)
  );

  zsc_stage #(
    .WIDTH(PARTITIONS)
  ) u_busy_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(cfg_busy),
    .q(cfg_busy_q)
  );

  // counter events
  zsc_stage #(
    .WIDTH(3 * BANKS)
  ) u_event_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .d({evt_hit, evt_miss, evt_wait_full}),
    .q({evt_hit_q, evt_miss_q, evt_wait_full_q})
  );

  // banks
  zsc_bank u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),

    .xq_valid(xq_valid[0]),
    .xq_tile(xq_tile[0]),
    .xq_pos(xq_pos[0]),
    .xq_mask(xq_mask[0]),
    .xq_depth(xq_depth[0]),
    .xq_sref(xq_sref[0]),
    .xq_state(xq_state[0]),
    .xq_face(xq_face[0]),
    .xq_tag(xq_tag[0]),
    .xq_pipe(xq_pipe[0]),
    .xq_credit(xq_credit[0]),

    .res_valid(res_valid[0]),
    .res_pipe(res_pipe[0]),
    .res_tag(res_tag[0]),
    .res_mask(res_mask[0]),

    .frq_valid(frq_valid[0]),
    .frq_plane(frq_plane[0]),
    .frq_tile(frq_tile[0]),
    .frq_slot(frq_slot[0]),
    .frq_credit(frq_credit[0]),

    .fill_valid(fill_valid[0]),
    .fill_plane(fill_plane[0]),
    .fill_slot(fill_slot[0]),
    .fill_beat(fill_beat[0]),
    .fill_data(fill_data[0]),

    .wb_req(wb_req[0]),
    .wb_grant(wb_grant[0]),
    .wb_valid(wb_valid[0]),
    .wb_plane(wb_plane[0]),
    .wb_tile(wb_tile[0]),
    .wb_beat(wb_beat[0]),
    .wb_data(wb_data[0]),
    .wb_ack(wb_ack[0]),

    .sb_park_valid(sb_park_valid[0]),
    .sb_park_entry(sb_park_entry[0]),
    .sb_park_tile(sb_park_tile[0]),
    .sb_park_dslot(sb_park_dslot[0]),
    .sb_park_sslot(sb_park_sslot[0]),
    .sb_park_stencil_en(sb_park_stencil_en[0]),
    .sb_park_dpresent(sb_park_dpresent[0]),
    .sb_park_spresent(sb_park_spresent[0]),
    .sb_present_valid(sb_present_valid[0]),
    .sb_present_plane(sb_present_plane[0]),
    .sb_present_slot(sb_present_slot[0]),
    .sb_release_valid(sb_release_valid[0]),
    .sb_release_entry(sb_release_entry[0]),
    .sb_evict_valid(sb_evict_valid[0]),
    .sb_evict_plane(sb_evict_plane[0]),
    .sb_evict_slot(sb_evict_slot[0]),
    .sb_evict_tile(sb_evict_tile[0]),
    .sb_evict_other_busy(sb_evict_other_busy[0]),
    .sb_evict_reply_valid(sb_evict_reply_valid[0]),
    .sb_evict_agree(sb_evict_agree[0]),

    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_busy(cfg_busy[0]),

    .evt_hit(evt_hit[0]),
    .evt_miss(evt_miss[0]),
    .evt_wait_full(evt_wait_full[0])
  );

  zsc_bank u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),

    .xq_valid(xq_valid[1]),
    .xq_tile(xq_tile[1]),
    .xq_pos(xq_pos[1]),
    .xq_mask(xq_mask[1]),
    .xq_depth(xq_depth[1]),
    .xq_sref(xq_sref[1]),
    .xq_state(xq_state[1]),
    .xq_face(xq_face[1]),
    .xq_tag(xq_tag[1]),
    .xq_pipe(xq_pipe[1]),
    .xq_credit(xq_credit[1]),

    .res_valid(res_valid[1]),
    .res_pipe(res_pipe[1]),
    .res_tag(res_tag[1]),
    .res_mask(res_mask[1]),

    .frq_valid(frq_valid[1]),
    .frq_plane(frq_plane[1]),
    .frq_tile(frq_tile[1]),
    .frq_slot(frq_slot[1]),
    .frq_credit(frq_credit[1]),

    .fill_valid(fill_valid[1]),
    .fill_plane(fill_plane[1]),
    .fill_slot(fill_slot[1]),
    .fill_beat(fill_beat[1]),
    .fill_data(fill_data[1]),

    .wb_req(wb_req[1]),
    .wb_grant(wb_grant[1]),
    .wb_valid(wb_valid[1]),
    .wb_plane(wb_plane[1]),
    .wb_tile(wb_tile[1]),
    .wb_beat(wb_beat[1]),
    .wb_data(wb_data[1]),
    .wb_ack(wb_ack[1]),

    .sb_park_valid(sb_park_valid[1]),
    .sb_park_entry(sb_park_entry[1]),
    .sb_park_tile(sb_park_tile[1]),
    .sb_park_dslot(sb_park_dslot[1]),
    .sb_park_sslot(sb_park_sslot[1]),
    .sb_park_stencil_en(sb_park_stencil_en[1]),
    .sb_park_dpresent(sb_park_dpresent[1]),
    .sb_park_spresent(sb_park_spresent[1]),
    .sb_present_valid(sb_present_valid[1]),
    .sb_present_plane(sb_present_plane[1]),
    .sb_present_slot(sb_present_slot[1]),
    .sb_release_valid(sb_release_valid[1]),
    .sb_release_entry(sb_release_entry[1]),
    .sb_evict_valid(sb_evict_valid[1]),
    .sb_evict_plane(sb_evict_plane[1]),
    .sb_evict_slot(sb_evict_slot[1]),
    .sb_evict_tile(sb_evict_tile[1]),
    .sb_evict_other_busy(sb_evict_other_busy[1]),
    .sb_evict_reply_valid(sb_evict_reply_valid[1]),
    .sb_evict_agree(sb_evict_agree[1]),

    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_busy(cfg_busy[1]),

    .evt_hit(evt_hit[1]),
    .evt_miss(evt_miss[1]),
    .evt_wait_full(evt_wait_full[1])
  );

  zsc_bank u_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),

    .xq_valid(xq_valid[2]),
    .xq_tile(xq_tile[2]),
    .xq_pos(xq_pos[2]),
    .xq_mask(xq_mask[2]),
    .xq_depth(xq_depth[2]),
    .xq_sref(xq_sref[2]),
    .xq_state(xq_state[2]),
    .xq_face(xq_face[2]),
    .xq_tag(xq_tag[2]),
    .xq_pipe(xq_pipe[2]),
    .xq_credit(xq_credit[2]),

    .res_valid(res_valid[2]),
    .res_pipe(res_pipe[2]),
    .res_tag(res_tag[2]),
    .res_mask(res_mask[2]),

    .frq_valid(frq_valid[2]),
    .frq_plane(frq_plane[2]),
    .frq_tile(frq_tile[2]),
    .frq_slot(frq_slot[2]),
    .frq_credit(frq_credit[2]),

    .fill_valid(fill_valid[2]),
    .fill_plane(fill_plane[2]),
    .fill_slot(fill_slot[2]),
    .fill_beat(fill_beat[2]),
    .fill_data(fill_data[2]),

    .wb_req(wb_req[2]),
    .wb_grant(wb_grant[2]),
    .wb_valid(wb_valid[2]),
    .wb_plane(wb_plane[2]),
    .wb_tile(wb_tile[2]),
    .wb_beat(wb_beat[2]),
    .wb_data(wb_data[2]),
    .wb_ack(wb_ack[2]),

    .sb_park_valid(sb_park_valid[2]),
    .sb_park_entry(sb_park_entry[2]),
    .sb_park_tile(sb_park_tile[2]),
    .sb_park_dslot(sb_park_dslot[2]),
    .sb_park_sslot(sb_park_sslot[2]),
    .sb_park_stencil_en(sb_park_stencil_en[2]),
    .sb_park_dpresent(sb_park_dpresent[2]),
    .sb_park_spresent(sb_park_spresent[2]),
    .sb_present_valid(sb_present_valid[2]),
    .sb_present_plane(sb_present_plane[2]),
    .sb_present_slot(sb_present_slot[2]),
    .sb_release_valid(sb_release_valid[2]),
    .sb_release_entry(sb_release_entry[2]),
    .sb_evict_valid(sb_evict_valid[2]),
    .sb_evict_plane(sb_evict_plane[2]),
    .sb_evict_slot(sb_evict_slot[2]),
    .sb_evict_tile(sb_evict_tile[2]),
    .sb_evict_other_busy(sb_evict_other_busy[2]),
    .sb_evict_reply_valid(sb_evict_reply_valid[2]),
    .sb_evict_agree(sb_evict_agree[2]),

    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_busy(cfg_busy[2]),

    .evt_hit(evt_hit[2]),
    .evt_miss(evt_miss[2]),
    .evt_wait_full(evt_wait_full[2])
  );

  zsc_bank u_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),

    .xq_valid(xq_valid[3]),
    .xq_tile(xq_tile[3]),
    .xq_pos(xq_pos[3]),
    .xq_mask(xq_mask[3]),
    .xq_depth(xq_depth[3]),
    .xq_sref(xq_sref[3]),
    .xq_state(xq_state[3]),
    .xq_face(xq_face[3]),
    .xq_tag(xq_tag[3]),
    .xq_pipe(xq_pipe[3]),
    .xq_credit(xq_credit[3]),

    .res_valid(res_valid[3]),
    .res_pipe(res_pipe[3]),
    .res_tag(res_tag[3]),
    .res_mask(res_mask[3]),

    .frq_valid(frq_valid[3]),
    .frq_plane(frq_plane[3]),
    .frq_tile(frq_tile[3]),
    .frq_slot(frq_slot[3]),
    .frq_credit(frq_credit[3]),

    .fill_valid(fill_valid[3]),
    .fill_plane(fill_plane[3]),
    .fill_slot(fill_slot[3]),
    .fill_beat(fill_beat[3]),
    .fill_data(fill_data[3]),

    .wb_req(wb_req[3]),
    .wb_grant(wb_grant[3]),
    .wb_valid(wb_valid[3]),
    .wb_plane(wb_plane[3]),
    .wb_tile(wb_tile[3]),
    .wb_beat(wb_beat[3]),
    .wb_data(wb_data[3]),
    .wb_ack(wb_ack[3]),

    .sb_park_valid(sb_park_valid[3]),
    .sb_park_entry(sb_park_entry[3]),
    .sb_park_tile(sb_park_tile[3]),
    .sb_park_dslot(sb_park_dslot[3]),
    .sb_park_sslot(sb_park_sslot[3]),
    .sb_park_stencil_en(sb_park_stencil_en[3]),
    .sb_park_dpresent(sb_park_dpresent[3]),
    .sb_park_spresent(sb_park_spresent[3]),
    .sb_present_valid(sb_present_valid[3]),
    .sb_present_plane(sb_present_plane[3]),
    .sb_present_slot(sb_present_slot[3]),
    .sb_release_valid(sb_release_valid[3]),
    .sb_release_entry(sb_release_entry[3]),
    .sb_evict_valid(sb_evict_valid[3]),
    .sb_evict_plane(sb_evict_plane[3]),
    .sb_evict_slot(sb_evict_slot[3]),
    .sb_evict_tile(sb_evict_tile[3]),
    .sb_evict_other_busy(sb_evict_other_busy[3]),
    .sb_evict_reply_valid(sb_evict_reply_valid[3]),
    .sb_evict_agree(sb_evict_agree[3]),

    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_busy(cfg_busy[3]),

    .evt_hit(evt_hit[3]),
    .evt_miss(evt_miss[3]),
    .evt_wait_full(evt_wait_full[3])
  );
  // codec
  zsc_codec u_codec (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),

    .frq_valid(codec_frq_valid),
    .frq_plane(codec_frq_plane),
    .frq_tile(codec_frq_tile),
    .frq_slot(codec_frq_slot),
    .frq_credit(codec_frq_credit),

    .wb_valid(codec_wb_valid),
    .wb_plane(codec_wb_plane),
    .wb_tile(codec_wb_tile),
    .wb_beat(codec_wb_beat),
    .wb_data(codec_wb_data),
    .wb_credit(codec_wb_credit),
    .wb_ack(codec_wb_ack),
    .wb_ack_bank(codec_wb_ack_bank),

    .fill_valid(codec_fill_valid),
    .fill_plane(codec_fill_plane),
    .fill_bank(codec_fill_bank),
    .fill_slot(codec_fill_slot),
    .fill_beat(codec_fill_beat),
    .fill_data(codec_fill_data),

    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_busy(cfg_busy[BANKS]),

    .l2_rreq_valid(l2_rreq_valid),
    .l2_rreq_addr(l2_rreq_addr),
    .l2_rreq_id(l2_rreq_id),
    .l2_rreq_credit(l2_rreq_credit),
    .l2_rdata_valid(l2_rdata_valid),
    .l2_rdata_id(l2_rdata_id),
    .l2_rdata(l2_rdata),

    .l2_wreq_valid(l2_wreq_valid),
    .l2_wreq_addr(l2_wreq_addr),
    .l2_wreq_strb(l2_wreq_strb),
    .l2_wreq_data(l2_wreq_data),
    .l2_wreq_credit(l2_wreq_credit),
    .l2_wack_valid(l2_wack_valid)
  );

  // The top's own chains are stitched after synthesis, so its scan pins are tied here.
  assign scan_out[11:10] = 2'b00;

endmodule
