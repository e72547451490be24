module tb_bank;
  import zsc_pkg::*;

  // run options
  int seed;
  int quads_total;
  int tile_pool;
  int eco1;
  int fill_delay;
  int grant_delay;
  int stream_mode;
  int refuse_pct;
  int flushes;
  int inval;
  int mid_reset;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  // dut ports
  logic xq_valid = 0;
  logic [BTILE_W-1:0] xq_tile = 0;
  logic [3:0] xq_pos = 0, xq_mask = 0;
  logic [DEPTH_W-1:0] xq_depth = 0;
  logic [7:0] xq_sref = 0;
  logic [1:0] xq_state = 0;
  logic xq_face = 0;
  logic [TAG_W-1:0] xq_tag = 0;
  logic [1:0] xq_pipe = 0;
  logic xq_credit;
  logic res_valid;
  logic [1:0] res_pipe;
  logic [TAG_W-1:0] res_tag;
  logic [3:0] res_mask;
  logic frq_valid, frq_plane;
  logic [BTILE_W-1:0] frq_tile;
  logic [SLOT_W-1:0] frq_slot;
  logic frq_credit = 0;
  logic fill_valid = 0, fill_plane = 0;
  logic [SLOT_W-1:0] fill_slot = 0;
  logic [2:0] fill_beat = 0;
  logic [BEAT_W-1:0] fill_data = 0;
  logic wb_req, wb_valid, wb_plane;
  logic wb_grant = 0, wb_ack = 0;
  logic [BTILE_W-1:0] wb_tile;
  logic [2:0] wb_beat;
  logic [BEAT_W-1:0] wb_data;
  logic sb_park_valid;
  logic [WQ_W-1:0] sb_park_entry;
  logic [BTILE_W-1:0] sb_park_tile;
  logic [SLOT_W-1:0] sb_park_dslot, sb_park_sslot;
  logic sb_park_stencil_en, sb_park_dpresent, sb_park_spresent;
  logic sb_present_valid, sb_present_plane;
  logic [SLOT_W-1:0] sb_present_slot;
  logic sb_release_valid = 0;
  logic [WQ_W-1:0] sb_release_entry = 0;
  logic sb_evict_valid, sb_evict_plane, sb_evict_other_busy;
  logic [SLOT_W-1:0] sb_evict_slot;
  logic [BTILE_W-1:0] sb_evict_tile;
  logic sb_evict_reply_valid = 0, sb_evict_agree = 0;
  logic cfg_valid = 0;
  logic [9:0] cfg_addr = 0;
  logic [31:0] cfg_data = 0;
  logic cfg_busy;
  logic evt_hit, evt_miss, evt_wait_full;
  logic [1:0] scan_out;

  zsc_bank dut (
    .clk, .rst_n, .scan_en(1'b0), .scan_in(2'b00), .scan_out,
    .xq_valid, .xq_tile, .xq_pos, .xq_mask, .xq_depth, .xq_sref, .xq_state, .xq_face, .xq_tag, .xq_pipe, .xq_credit,
    .res_valid, .res_pipe, .res_tag, .res_mask,
    .frq_valid, .frq_plane, .frq_tile, .frq_slot, .frq_credit,
    .fill_valid, .fill_plane, .fill_slot, .fill_beat, .fill_data,
    .wb_req, .wb_grant, .wb_valid, .wb_plane, .wb_tile, .wb_beat, .wb_data, .wb_ack,
    .sb_park_valid, .sb_park_entry, .sb_park_tile, .sb_park_dslot, .sb_park_sslot, .sb_park_stencil_en,
    .sb_park_dpresent, .sb_park_spresent, .sb_present_valid, .sb_present_plane, .sb_present_slot,
    .sb_release_valid, .sb_release_entry,
    .sb_evict_valid, .sb_evict_plane, .sb_evict_slot, .sb_evict_tile, .sb_evict_other_busy,
    .sb_evict_reply_valid, .sb_evict_agree,
    .cfg_valid, .cfg_addr, .cfg_data, .cfg_busy,
    .evt_hit, .evt_miss, .evt_wait_full
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // draw state
  logic [31:0] draw_depth [4];
  logic [31:0] draw_front [4];
  logic [31:0] draw_back [4];

  function automatic bit func_pass(logic [2:0] f, logic [31:0] a, logic [31:0] b);
    case (f)
      0: return 0;
      1: return a < b;
      2: return a == b;
      3: return a <= b;
      4: return a > b;
      5: return a != b;
      6: return a >= b;
      default: return 1;
    endcase
  endfunction

  function automatic logic [7:0] stencil_op(logic [2:0] op, logic [7:0] s, logic [7:0] r);
    case (op)
      0: return s;
      1: return 0;
      2: return r;
      3: return s == 8'hFF ? s : s + 1;
      4: return s == 0 ? s : s - 1;
      5: return ~s;
      6: return s + 1;
      default: return s - 1;
    endcase
  endfunction

  // l2 and reference tiles, pixel index pos*4+i
  logic [31:0] l2_depth [int];
  logic [7:0] l2_stencil [int];
  logic [31:0] ref_depth [int];
  logic [7:0] ref_stencil [int];

  function automatic logic [31:0] init_depth(int tile, int px);
    return 32'h3F00_0000 + (tile * 977 + px * 131) % 4096 * 64;
  endfunction

  function automatic logic [7:0] init_stencil(int tile, int px);
    return 8'((tile * 7 + px * 3) % 5);
  endfunction

  function automatic logic [31:0] get_l2_depth(int tile, int px);
    int k = tile * 64 + px;
    if (!l2_depth.exists(k)) l2_depth[k] = init_depth(tile, px);
    return l2_depth[k];
  endfunction

  function automatic logic [7:0] get_l2_stencil(int tile, int px);
    int k = tile * 64 + px;
    if (!l2_stencil.exists(k)) l2_stencil[k] = init_stencil(tile, px);
    return l2_stencil[k];
  endfunction

  // expected results by {pipe, tag}
  logic [3:0] expected [int];
  int sent = 0;
  int returned = 0;
  int hits = 0, misses = 0, wait_full_cycles = 0;

  task automatic reference_quad(int tile, logic [3:0] pos, logic [3:0] mask, logic [127:0] depth,
                                logic [7:0] sref, logic [1:0] state, logic face, int id);
    logic [3:0] result = 0;
    logic [31:0] dd = draw_depth[state];
    logic [31:0] fc = face ? draw_back[state] : draw_front[state];
    bit sen = dd[4];
    for (int i = 0; i < 4; i++) begin
      int k = tile * 64 + pos * 4 + i;
      logic [31:0] z;
      logic [7:0] s, rm, wm, nv;
      bit sp, dp;
      logic [2:0] op;
      if (!ref_depth.exists(k)) ref_depth[k] = get_l2_depth(tile, pos * 4 + i);
      if (!ref_stencil.exists(k)) ref_stencil[k] = get_l2_stencil(tile, pos * 4 + i);
      z = ref_depth[k];
      s = ref_stencil[k];
      rm = fc[19:12];
      wm = fc[27:20];
      sp = !sen || func_pass(fc[2:0], 32'(sref & rm), 32'(s & rm));
      dp = func_pass(dd[2:0], depth[32*i +: 32], z);
      result[i] = mask[i] && sp && dp;
      if (result[i] && dd[3]) ref_depth[k] = depth[32*i +: 32];
      if (mask[i] && sen) begin
        op = !sp ? fc[5:3] : (!dp ? fc[8:6] : fc[11:9]);
        nv = stencil_op(op, s, sref);
        ref_stencil[k] = (s & ~wm) | (nv & wm);
      end
    end
    expected[id] = result;
  endtask

  // crossbar side
  int credits = XQ_CREDITS;
  int next_id = 0;
  int run_tile = 0, run_pos = 0, run_left = 0;
  bit sending = 0;
  int stream_tiles = 8;
  bit probe_pending = 0;
  int window_cycle = 0, window_returned = 0, window_cycles = 1, window_results = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits = XQ_CREDITS;
      xq_valid <= 0;
    end else begin
      if (xq_credit) credits++;
      xq_valid <= 0;
      if (probe_pending && credits > 0) begin
        probe_pending = 0;
        xq_valid <= 1;
        xq_tile <= BTILE_W'(run_tile);
        xq_pos <= 0;
        xq_mask <= 0;
        xq_state <= 0;
        xq_tag <= 8'hFF;
        xq_pipe <= 2'h3;
        sent++;
        credits--;
      end
      if (sending && sent < quads_total && credits > 0 && (sent - returned) < 200
          && ($urandom_range(0, 99) < 85 || stream_mode != 0)) begin
        int tile;
        logic [3:0] pos, mask;
        logic [127:0] depth;
        logic [7:0] sref;
        logic [1:0] state;
        logic face;
        if (run_left == 0) begin
          run_tile = (stream_mode != 0) ? (run_tile + 1) % stream_tiles : $urandom_range(0, tile_pool - 1);
          run_pos = (stream_mode != 0) ? 0 : $urandom_range(0, 15);
          run_left = (stream_mode != 0) ? 16 : $urandom_range(1, 20);
        end
        tile = run_tile;
        pos = 4'(run_pos);
        run_pos = (stream_mode != 0 || $urandom_range(0, 3) != 0) ? (run_pos + 1) % 16 : $urandom_range(0, 15);
        run_left--;
        mask = ($urandom_range(0, 9) == 0) ? 4'($urandom_range(0, 15)) : 4'hF;
        for (int i = 0; i < 4; i++) depth[32*i +: 32] = 32'h3F00_0000 + 32'($urandom_range(0, 4095)) * 64;
        sref = 8'($urandom_range(0, 5));
        state = 2'($urandom_range(0, 3));
        face = 1'($urandom_range(0, 1));
        reference_quad(tile, pos, mask, depth, sref, state, face, next_id);
        xq_valid <= 1;
        xq_tile <= BTILE_W'(tile);
        xq_pos <= pos;
        xq_mask <= mask;
        xq_depth <= depth;
        xq_sref <= sref;
        xq_state <= state;
        xq_face <= face;
        xq_tag <= next_id[7:0];
        xq_pipe <= next_id[9:8];
        next_id = (next_id + 1) % 1024;
        sent++;
        credits--;
        if (sent == quads_total / 4) begin
          window_cycle = cycle;
          window_returned = returned;
        end
        if (sent == 3 * quads_total / 4) begin
          window_cycles = cycle - window_cycle;
          window_results = returned - window_returned;
        end
      end
    end
  end

  // results
  int first_result_cycle = -1, last_result_cycle = 0;
  int flush_count = 0;
  int probe_in = 0, probe_out = 0;
  // hazard coverage
  int cov_buffer_full = 0, cov_fill_stall = 0, cov_evict_stall = 0, cov_room_stall = 0;
  int cov_c_bypass = 0, cov_d_from_w = 0, cov_d_from_buffer = 0, cov_cancel = 0, cov_behind = 0;
  int cov_release_race = 0, cov_park_present = 0, cov_unfilled_match = 0;
  always @(posedge clk) if (rst_n) begin
    if (dut.g_column[0].u_depth_buffer.valid == 2'b11 || dut.g_column[0].u_stencil_buffer.valid == 2'b11
        || dut.g_column[1].u_depth_buffer.valid == 2'b11 || dut.g_column[1].u_stencil_buffer.valid == 2'b11) cov_buffer_full++;
    if (dut.u_pipe_ctrl.t_valid && !dut.u_pipe_ctrl.t_leave) begin
      if (|dut.fill_next) cov_fill_stall++;
      else if (|dut.evict_next) cov_evict_stall++;
      else cov_room_stall++;
    end
    if (dut.u_datapath.c_valid && (dut.u_datapath.c_depth_bypass || dut.u_datapath.c_stencil_bypass)) cov_c_bypass++;
    if (dut.u_datapath.d_valid && (dut.u_datapath.d_depth_from_w || dut.u_datapath.d_stencil_from_w)) cov_d_from_w++;
    if (dut.u_datapath.d_valid && (dut.depth_buffer_hit[dut.u_datapath.d_parity] || (dut.u_datapath.d_stencil && dut.stencil_buffer_hit[dut.u_datapath.d_parity]))) cov_d_from_buffer++;
    if (dut.u_victim.state == 2 && dut.u_victim.reply_valid && !dut.u_victim.go) cov_cancel++;
    if (dut.park && dut.u_pipe_ctrl.t_behind) cov_behind++;
    if (dut.release_valid && dut.in_valid && dut.in_quad.tile == dut.release_quad.tile) cov_release_race++;
    if (sb_park_valid && sb_present_valid) cov_park_present++;
    if (dut.park && dut.lookup_hit[0] && !dut.lookup_present[0]) cov_unfilled_match++;
  end

  // write buffers against the pipeline
  logic [3:0] stage_valid, stage_valid_before;
  logic [3:0][9:0] stage_id, stage_id_before;
  logic [3:0] drains, drains_before;
  bit held;
  int hold_cycles = 0, drain_cycles = 0, drain_hold_cycles = 0, words_checked = 0, drain_taken = 0;

  // stages R, D, C and W, each quad known by pipe and tag
  assign stage_valid = {dut.u_datapath.w_valid === 1'b1, dut.u_datapath.c_valid === 1'b1,
                        dut.u_datapath.d_valid === 1'b1, dut.u_datapath.r_valid === 1'b1};
  assign stage_id = {{dut.res_pipe, dut.res_tag}, {dut.u_datapath.c_pipe, dut.u_datapath.c_tag},
                     {dut.u_datapath.d_quad.pipe, dut.u_datapath.d_quad.tag},
                     {dut.u_datapath.r_quad.pipe, dut.u_datapath.r_quad.tag}};
  assign drains = {dut.g_column[1].u_stencil_buffer.drain === 1'b1, dut.g_column[0].u_stencil_buffer.drain === 1'b1,
                   dut.g_column[1].u_depth_buffer.drain === 1'b1, dut.g_column[0].u_depth_buffer.drain === 1'b1};

  // buffers whose oldest entry is the word that the quad in D looks up
  logic [3:0] drain_words;
  assign drain_words = {
    dut.u_datapath.d_parity && dut.u_datapath.d_stencil
      && dut.g_column[1].u_stencil_buffer.addr[0] == dut.stencil_lookup_addr,
    !dut.u_datapath.d_parity && dut.u_datapath.d_stencil
      && dut.g_column[0].u_stencil_buffer.addr[0] == dut.stencil_lookup_addr,
    dut.u_datapath.d_parity && dut.g_column[1].u_depth_buffer.addr[0] == dut.depth_lookup_addr,
    !dut.u_datapath.d_parity && dut.g_column[0].u_depth_buffer.addr[0] == dut.depth_lookup_addr};

  // A quad in R, D or C that is not in the next stage one edge later was held there. No
  // buffer may drain in that cycle, because the quad held in D may still have to take the
  // buffered word at the bypass.
  always @(posedge clk) begin
    if (rst_n && dut.reset_n === 1'b1) begin
      held = 0;
      for (int s = 0; s < 3; s++)
        if (stage_valid_before[s] && !(stage_valid[s+1] && stage_id[s+1] == stage_id_before[s]))
          held = 1;
      if (held) hold_cycles++;
      if (|drains_before) drain_cycles++;
      if (dut.u_datapath.d_valid && |(drains & drain_words))
        drain_taken++;
      if (held && |drains_before) begin
        drain_hold_cycles++;
        fail($sformatf("write buffer drained while the pipeline held (buffers %b, stages R to W %b)",
                       drains_before, stage_valid_before));
      end
    end
    stage_valid_before <= stage_valid;
    stage_id_before <= stage_id;
    drains_before <= drains;
  end

  // newest copy of every sram word, in quad order: writes as they leave W, and fill beats
  logic [127:0] depth_newest [2][256];
  logic [63:0] stencil_newest [2][128];

  always @(posedge clk) begin
    if (rst_n && dut.reset_n === 1'b1 && dut.u_datapath.c_valid === 1'b1) begin
      logic [7:0] depth_addr;
      logic [6:0] stencil_addr;
      logic [127:0] depth_expected;
      logic [63:0] stencil_expected;
      bit parity;
      parity = dut.u_datapath.c_pos[0];
      depth_addr = {dut.u_datapath.c_dslot, dut.u_datapath.c_pos[3], dut.u_datapath.c_pos[1], dut.u_datapath.c_pos[2]};
      stencil_addr = {dut.u_datapath.c_sslot, dut.u_datapath.c_pos[3], dut.u_datapath.c_pos[2]};
      depth_expected = dut.depth_write[parity] && dut.depth_write_addr == depth_addr
                       ? dut.depth_write_data : depth_newest[parity][depth_addr];
      stencil_expected = dut.stencil_write[parity] && dut.stencil_write_addr == stencil_addr
                         ? dut.stencil_write_data : stencil_newest[parity][stencil_addr];
      words_checked++;
      if (dut.u_datapath.c_depth_in !== depth_expected)
        fail($sformatf("C tests depth slot %0d pos %0d against a stale word", dut.u_datapath.c_dslot,
                       dut.u_datapath.c_pos));
      if (dut.u_datapath.c_stencil && dut.u_datapath.c_stencil_in !== stencil_expected)
        fail($sformatf("C tests stencil slot %0d pos %0d against a stale word", dut.u_datapath.c_sslot,
                       dut.u_datapath.c_pos));
    end
    for (int q = 0; q < 2; q++) begin
      if (dut.depth_write[q] === 1'b1) depth_newest[q][dut.depth_write_addr] = dut.depth_write_data;
      if (dut.stencil_write[q] === 1'b1) stencil_newest[q][dut.stencil_write_addr] = dut.stencil_write_data;
      if (dut.depth_fill === 1'b1) depth_newest[q][dut.depth_fill_addr] = dut.depth_fill_data[q];
      if (dut.stencil_fill === 1'b1) stencil_newest[q][dut.stencil_fill_addr] = dut.stencil_fill_data[q];
    end
  end

  int reset_cycles = 0;
  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= 2
        && ({res_valid, frq_valid, wb_req, wb_valid, sb_park_valid, sb_present_valid, sb_evict_valid,
             cfg_busy, xq_credit, evt_hit, evt_miss, evt_wait_full} !== '0))
      fail("output active in reset");
    if (rst_n) begin
      if (res_valid) begin
        int id;
        id = {res_pipe, res_tag};
        if (!expected.exists(id)) begin
          fail($sformatf("result for unknown id %0d", id));
        end else begin
          if (expected[id] !== res_mask) fail($sformatf("id %0d mask %b expected %b", id, res_mask, expected[id]));
          expected.delete(id);
        end
        returned++;
        if (first_result_cycle < 0) first_result_cycle = cycle;
        last_result_cycle = cycle;
      end
      if (xq_valid && {xq_pipe, xq_tag} == 10'h3FF) probe_in = cycle;
      if (res_valid && {res_pipe, res_tag} == 10'h3FF) probe_out = cycle;
      if (evt_hit) hits++;
      if (evt_miss) misses++;
      if (evt_wait_full) wait_full_cycles++;
      if ($isunknown({res_valid, frq_valid, wb_req, wb_valid, sb_park_valid, sb_present_valid, sb_evict_valid, cfg_busy, xq_credit}))
        fail("unknown control output");
    end
  end

  // scoreboard model, two-cycle paths each way
  typedef struct {
    bit live;
    int tile;
    int dslot, sslot;
    bit sen, dp, sp;
    int link;
    int age;
  } entry_t;
  entry_t entry [WAIT_DEPTH];
  int age_counter = 0;
  logic [63:0] park_pipe [2];
  logic [15:0] present_pipe [2];
  logic [40:0] evict_pipe [2];
  int release_queue [$];
  int reply_queue [$];
  int reply_at [$];
  int releases = 0, evict_asks = 0, evict_agrees = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (entry[e]) entry[e].live = 0;
      release_queue.delete();
      reply_queue.delete();
      reply_at.delete();
      park_pipe[0] <= 0;
      park_pipe[1] <= 0;
      present_pipe[0] <= 0;
      present_pipe[1] <= 0;
      evict_pipe[0] <= 0;
      evict_pipe[1] <= 0;
      sb_release_valid <= 0;
      sb_evict_reply_valid <= 0;
    end else begin
      logic [63:0] pm;
      logic [15:0] pr;
      logic [40:0] em;
      park_pipe[0] <= {sb_park_valid, 32'(sb_park_entry), 18'(sb_park_tile), 5'(sb_park_dslot), 5'(sb_park_sslot),
                       sb_park_stencil_en, sb_park_dpresent, sb_park_spresent};
      park_pipe[1] <= park_pipe[0];
      present_pipe[0] <= {9'b0, sb_present_valid, sb_present_plane, sb_present_slot};
      present_pipe[1] <= present_pipe[0];
      evict_pipe[0] <= {16'b0, sb_evict_valid, sb_evict_plane, sb_evict_other_busy, sb_evict_slot, sb_evict_tile};
      evict_pipe[1] <= evict_pipe[0];
      pm = park_pipe[1];
      pr = present_pipe[1];
      em = evict_pipe[1];
      // park, then present of the same cycle
      if (pm[63]) begin
        int e;
        e = pm[62:31];
        if (entry[e].live) fail($sformatf("park into live entry %0d", e));
        entry[e].live = 1;
        entry[e].tile = pm[30:13];
        entry[e].dslot = pm[12:8];
        entry[e].sslot = pm[7:3];
        entry[e].sen = pm[2];
        entry[e].dp = pm[1];
        entry[e].sp = pm[0];
        entry[e].link = -1;
        entry[e].age = age_counter++;
        foreach (entry[o]) begin
          if (o != e && entry[o].live && entry[o].dslot == entry[e].dslot
              && (entry[e].link < 0 || entry[o].age > entry[entry[e].link].age))
            entry[e].link = o;
        end
      end
      if (pr[6]) begin
        foreach (entry[o]) begin
          if (entry[o].live && pr[5] == 0 && entry[o].dslot == pr[4:0]) entry[o].dp = 1;
          if (entry[o].live && pr[5] == 1 && entry[o].sslot == pr[4:0]) entry[o].sp = 1;
        end
      end
      // one release a cycle, oldest first
      begin
        int pick;
        pick = -1;
        foreach (entry[o]) begin
          if (entry[o].live && entry[o].link < 0 && entry[o].dp && (entry[o].sp || (eco1 != 0 && !entry[o].sen))
              && (pick < 0 || entry[o].age < entry[pick].age))
            pick = o;
        end
        if (pick >= 0) begin
          entry[pick].live = 0;
          foreach (entry[o]) if (entry[o].link == pick) entry[o].link = -1;
          release_queue.push_back(pick);
          releases++;
        end
      end
      // evict ask
      if (em[25]) begin
        bit busy;
        busy = em[23];
        foreach (entry[o]) if (entry[o].live && entry[o].tile == em[17:0]) busy = 1;
        evict_asks++;
        if (!busy && $urandom_range(0, 99) < refuse_pct) busy = 1;
        if (!busy) evict_agrees++;
        reply_queue.push_back(busy ? 0 : 1);
        reply_at.push_back(cycle + 1);
      end
      sb_release_valid <= 0;
      if (release_queue.size() > 0) begin
        sb_release_valid <= 1;
        sb_release_entry <= WQ_W'(release_queue.pop_front());
      end
      sb_evict_reply_valid <= 0;
      if (reply_queue.size() > 0 && reply_at[0] <= cycle) begin
        sb_evict_reply_valid <= 1;
        sb_evict_agree <= 1'(reply_queue.pop_front());
        void'(reply_at.pop_front());
      end
    end
  end

  // codec model
  typedef struct {
    bit plane;
    int tile;
    int slot;
    int ready;
  } fill_t;
  fill_t fill_queue [$];
  int credit_return [$];
  int fill_beat_left = 0;
  fill_t current;
  int fills = 0, writebacks = 0;
  int wb_state = 0;
  int wb_grant_at = 0;
  int ack_at [$];
  logic [BEAT_W-1:0] wb_beats [8];
  int wb_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      frq_credit <= 0;
      fill_valid <= 0;
      wb_grant <= 0;
      wb_ack <= 0;
      wb_state = 0;
      fill_queue.delete();
      credit_return.delete();
      ack_at.delete();
      fill_beat_left = 0;
    end else begin
      frq_credit <= 0;
      if (frq_valid) begin
        fill_t f;
        f.plane = frq_plane;
        f.tile = frq_tile;
        f.slot = frq_slot;
        f.ready = cycle + fill_delay + $urandom_range(0, fill_delay);
        fill_queue.push_back(f);
        credit_return.push_back(cycle + 3);
      end
      if (credit_return.size() > 0 && credit_return[0] <= cycle) begin
        frq_credit <= 1;
        void'(credit_return.pop_front());
      end
      // fill beats on consecutive cycles
      fill_valid <= 0;
      if (fill_beat_left == 0 && fill_queue.size() > 0 && fill_queue[0].ready <= cycle) begin
        current = fill_queue.pop_front();
        fill_beat_left = current.plane ? STENCIL_BEATS : DEPTH_BEATS;
        fills++;
      end
      if (fill_beat_left > 0) begin
        int b;
        logic [BEAT_W-1:0] d;
        b = (current.plane ? STENCIL_BEATS : DEPTH_BEATS) - fill_beat_left;
        d = 0;
        if (!current.plane) begin
          for (int q = 0; q < 2; q++)
            for (int i = 0; i < 4; i++)
              d[128*q + 32*i +: 32] = get_l2_depth(current.tile, (2*b + q) * 4 + i);
        end else begin
          for (int q = 0; q < 4; q++)
            for (int i = 0; i < 4; i++)
              d[32*q + 8*i +: 8] = get_l2_stencil(current.tile, (4*b + q) * 4 + i);
        end
        fill_valid <= 1;
        fill_plane <= current.plane;
        fill_slot <= SLOT_W'(current.slot);
        fill_beat <= 3'(b);
        fill_data <= d;
        fill_beat_left--;
      end
      // writebacks: grant, collect beats, acknowledge in order
      wb_grant <= 0;
      if (wb_state == 0 && wb_req) begin
        wb_state = 1;
        wb_grant_at = cycle + grant_delay + $urandom_range(0, grant_delay);
      end else if (wb_state == 1 && cycle >= wb_grant_at) begin
        wb_grant <= 1;
        wb_state = 2;
        wb_count = 0;
      end
      if (wb_valid) begin
        int n;
        n = wb_plane ? STENCIL_BEATS : DEPTH_BEATS;
        if (wb_state != 2) fail("writeback beat without grant");
        if (32'(wb_beat) != wb_count) fail("writeback beat out of order");
        wb_beats[wb_beat] = wb_data;
        wb_count++;
        if (wb_count == n) begin
          for (int b = 0; b < n; b++) begin
            if (!wb_plane) begin
              for (int q = 0; q < 2; q++)
                for (int i = 0; i < 4; i++)
                  l2_depth[wb_tile * 64 + (2*b + q) * 4 + i] = wb_beats[b][128*q + 32*i +: 32];
            end else begin
              for (int q = 0; q < 4; q++)
                for (int i = 0; i < 4; i++)
                  l2_stencil[wb_tile * 64 + (4*b + q) * 4 + i] = wb_beats[b][32*q + 8*i +: 8];
            end
          end
          writebacks++;
          ack_at.push_back(cycle + 2 + $urandom_range(0, 6));
          wb_state = 0;
        end
      end
      wb_ack <= 0;
      if (ack_at.size() > 0 && ack_at[0] <= cycle) begin
        wb_ack <= 1;
        void'(ack_at.pop_front());
      end
    end
  end

  task automatic cfg_write(logic [9:0] addr, logic [31:0] data);
    @(posedge clk);
    cfg_valid <= 1;
    cfg_addr <= addr;
    cfg_data <= data;
    @(posedge clk);
    cfg_valid <= 0;
  endtask

  // flush commands during traffic
  initial begin
    int gap;
    wait (rst_n);
    forever begin
      gap = $urandom_range(1500, 4000);
      repeat (gap) @(posedge clk);
      if (flushes != 0 && sending && rst_n) begin
        cfg_write(REG_CONTROL, 32'h1);
        repeat (2) @(posedge clk);
        wait (!cfg_busy);
        flush_count++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("quads=%d", quads_total)) quads_total = 20000;
    if (!$value$plusargs("tiles=%d", tile_pool)) tile_pool = 48;
    if (!$value$plusargs("eco1=%d", eco1)) eco1 = 0;
    if (!$value$plusargs("fill_delay=%d", fill_delay)) fill_delay = 20;
    if (!$value$plusargs("grant_delay=%d", grant_delay)) grant_delay = 4;
    if (!$value$plusargs("stream=%d", stream_mode)) stream_mode = 0;
    if (!$value$plusargs("refuse=%d", refuse_pct)) refuse_pct = 0;
    if (!$value$plusargs("flushes=%d", flushes)) flushes = 0;
    if (!$value$plusargs("inval=%d", inval)) inval = 0;
    if (!$value$plusargs("midreset=%d", mid_reset)) mid_reset = 0;
    void'($urandom(seed));

    // draw states
    draw_depth[0] = 32'h0B;  // less, depth write, stencil off
    draw_front[0] = 0;
    draw_back[0] = 0;
    draw_depth[1] = 32'h1F;  // always, depth write, stencil on
    draw_front[1] = {4'h0, 8'hFF, 8'hFF, 3'd6, 3'd0, 3'd0, 3'd7};
    draw_back[1] = {4'h0, 8'h0F, 8'hFF, 3'd4, 3'd3, 3'd1, 3'd7};
    draw_depth[2] = 32'h16;  // gequal, no depth write, stencil on
    draw_front[2] = {4'h0, 8'hFF, 8'h07, 3'd2, 3'd5, 3'd3, 3'd2};
    draw_back[2] = {4'h0, 8'hF0, 8'hFF, 3'd3, 3'd6, 3'd7, 3'd5};
    draw_depth[3] = 32'h1C;  // greater, depth write, stencil on
    draw_front[3] = {4'h0, 8'hFF, 8'hFF, 3'd2, 3'd4, 3'd1, 3'd3};
    draw_back[3] = {4'h0, 8'h3C, 8'h0F, 3'd6, 3'd2, 3'd5, 3'd6};

    repeat (10) @(posedge clk);
    rst_n <= 1;
    repeat (5) @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      cfg_write(10'(16 + 4*s), draw_depth[s]);
      cfg_write(10'(17 + 4*s), draw_front[s]);
      cfg_write(10'(18 + 4*s), draw_back[s]);
    end
    repeat (5) @(posedge clk);

    // traffic, with a reset in the middle if asked for
    sending = 1;
    if (mid_reset != 0) begin
      wait (sent >= quads_total / 2);
      @(posedge clk);
      sending = 0;
      rst_n <= 0;
      repeat (10) @(posedge clk);
      expected.delete();
      returned = sent;
      ref_depth.delete();
      ref_stencil.delete();
      rst_n <= 1;
      repeat (5) @(posedge clk);
      for (int s = 0; s < 4; s++) begin
        cfg_write(10'(16 + 4*s), draw_depth[s]);
        cfg_write(10'(17 + 4*s), draw_front[s]);
        cfg_write(10'(18 + 4*s), draw_back[s]);
      end
      $display("reset in mid-traffic after %0d quads", sent);
      sending = 1;
    end
    wait (sent == quads_total);
    wait (returned == sent);
    sending = 0;
    if (stream_mode != 0)
      $display("throughput: %0.3f quads a cycle (%0d results in %0d cycles)",
               real'(window_results) / real'(window_cycles), window_results, window_cycles);
    $display("traffic: %0d quads in %0d cycles from first to last result, %0d hits, %0d misses, %0d wait-full cycles",
             returned, last_result_cycle - first_result_cycle + 1, hits, misses, wait_full_cycles);
    $display("fills %0d, writebacks %0d, releases %0d, evict asks %0d agreed %0d",
             fills, writebacks, releases, evict_asks, evict_agrees);

    // latency of one isolated hit to the last tile used
    repeat (20) @(posedge clk);
    begin
      reference_quad(run_tile, 4'(0), 4'h0, 128'b0, 8'b0, 2'b0, 1'b0, 1023);
      probe_pending = 1;
      wait (!probe_pending);
      wait (returned == sent);
      repeat (2) @(posedge clk);
      $display("latency: %0d edges from loading I to loading the res_ register",
               probe_out - probe_in - 1);
    end

    // invalidate drops every tile, so the reference restarts from l2
    if (inval != 0) begin
      cfg_write(REG_CONTROL, 32'h2);
      repeat (2) @(posedge clk);
      wait (!cfg_busy);
      ref_depth.delete();
      ref_stencil.delete();
      $display("invalidate done, %0d writebacks so far", writebacks);
      sending = 1;
      quads_total = quads_total + quads_total / 4;
      wait (sent == quads_total);
      wait (returned == sent);
      sending = 0;
    end

    // flush and compare l2
    cfg_write(REG_CONTROL, 32'h1);
    repeat (2) @(posedge clk);
    wait (!cfg_busy);
    repeat (5) @(posedge clk);
    begin
      int checked;
      checked = 0;
      foreach (ref_depth[k]) begin
        if (get_l2_depth(k / 64, k % 64) !== ref_depth[k]) fail($sformatf("l2 depth tile %0d px %0d", k / 64, k % 64));
        checked++;
      end
      foreach (ref_stencil[k]) begin
        if (get_l2_stencil(k / 64, k % 64) !== ref_stencil[k]) fail($sformatf("l2 stencil tile %0d px %0d", k / 64, k % 64));
      end
      $display("flush: %0d pixels checked, writebacks %0d, flushes during traffic %0d", checked, writebacks, flush_count);
    end
    $display("coverage: buffer full %0d, T held by fill %0d, by writeback %0d, by write room %0d",
             cov_buffer_full, cov_fill_stall, cov_evict_stall, cov_room_stall);
    $display("coverage: C bypass %0d, D from W %0d, D from buffer %0d, eviction not started on reply %0d",
             cov_c_bypass, cov_d_from_w, cov_d_from_buffer, cov_cancel);
    $display("coverage: parked behind %0d, release beside same-tile quad at I %0d, park and present together %0d, unfilled match %0d",
             cov_behind, cov_release_race, cov_park_present, cov_unfilled_match);
    $display("pipeline: %0d cycles held, %0d with a buffer drain, %0d with both; %0d words checked in C, %0d taken in D as they drained",
             hold_cycles, drain_cycles, drain_hold_cycles, words_checked, drain_taken);
    if (expected.size() != 0) fail("results missing");
    if (errors == 0) $display("PASS seed %0d", seed);
    else $display("FAIL seed %0d: %0d errors", seed, errors);
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL timeout: sent %0d returned %0d", sent, returned);
    $display("stage I %b, T %b, release %b, wait queue %b, victim state %0d, reader state %0d",
             dut.in_valid, dut.u_pipe_ctrl.t_valid, dut.release_valid, dut.u_wait_queue.valid,
             dut.u_victim.state, dut.u_evict_reader.state);
    $finish;
  end

endmodule
