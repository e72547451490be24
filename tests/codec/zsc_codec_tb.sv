`timescale 1ns/1ps
module zsc_codec_tb;
  import zsc_pkg::*;

  localparam logic [31:0] DEPTH_BASE_VALUE = 32'hF800_0000;
  localparam logic [31:0] STENCIL_BASE_VALUE = 32'h2000_0040;
  localparam logic [31:0] META_BASE_VALUE = 32'hFFFF_FFC0;
  localparam int ACTORS = 12;
  localparam int READ_CREDITS = 6;
  localparam int WRITE_CREDITS = 3;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;
  logic rst_n = 1'b0;

  logic frq_valid = 0, frq_plane = 0;
  logic [19:0] frq_tile = 0;
  logic [4:0] frq_slot = 0;
  logic [1:0] frq_credit;
  logic wb_valid = 0, wb_plane = 0;
  logic [19:0] wb_tile = 0;
  logic [2:0] wb_beat = 0;
  logic [255:0] wb_data = 0;
  logic wb_credit, wb_ack;
  logic [1:0] wb_ack_bank;
  logic fill_valid, fill_plane;
  logic [1:0] fill_bank;
  logic [4:0] fill_slot;
  logic [2:0] fill_beat;
  logic [255:0] fill_data;
  logic cfg_valid = 0;
  logic [9:0] cfg_addr = 0;
  logic [31:0] cfg_data = 0;
  logic cfg_busy;
  logic l2_rreq_valid;
  logic [31:0] l2_rreq_addr;
  logic [5:0] l2_rreq_id;
  logic l2_rreq_credit = 0;
  logic l2_rdata_valid = 0;
  logic [5:0] l2_rdata_id = 0;
  logic [511:0] l2_rdata = 0;
  logic l2_wreq_valid;
  logic [31:0] l2_wreq_addr;
  logic [63:0] l2_wreq_strb;
  logic [511:0] l2_wreq_data;
  logic l2_wreq_credit = 0;
  logic l2_wack_valid = 0;
  logic [1:0] scan_out;

  zsc_codec dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in(2'b00), .scan_out(scan_out),
    .frq_valid(frq_valid), .frq_plane(frq_plane), .frq_tile(frq_tile), .frq_slot(frq_slot), .frq_credit(frq_credit),
    .wb_valid(wb_valid), .wb_plane(wb_plane), .wb_tile(wb_tile), .wb_beat(wb_beat), .wb_data(wb_data),
    .wb_credit(wb_credit), .wb_ack(wb_ack), .wb_ack_bank(wb_ack_bank),
    .fill_valid(fill_valid), .fill_plane(fill_plane), .fill_bank(fill_bank), .fill_slot(fill_slot),
    .fill_beat(fill_beat), .fill_data(fill_data),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data), .cfg_busy(cfg_busy),
    .l2_rreq_valid(l2_rreq_valid), .l2_rreq_addr(l2_rreq_addr), .l2_rreq_id(l2_rreq_id), .l2_rreq_credit(l2_rreq_credit),
    .l2_rdata_valid(l2_rdata_valid), .l2_rdata_id(l2_rdata_id), .l2_rdata(l2_rdata),
    .l2_wreq_valid(l2_wreq_valid), .l2_wreq_addr(l2_wreq_addr), .l2_wreq_strb(l2_wreq_strb), .l2_wreq_data(l2_wreq_data),
    .l2_wreq_credit(l2_wreq_credit), .l2_wack_valid(l2_wack_valid)
  );

  int errors = 0;
  int cycle = 0;
  int expected_depth_writes = 0;
  int expected_stencil_writes = 0;
  int running = 0;
  int commands_done = 0;
  int command_cycles = 0;
  logic [31:0] depth_clear_value = 32'h3F80_0000;
  logic [7:0] stencil_clear_value = 8'h5A;

  task automatic fail(input string message);
    errors++;
    if (errors < 40) $display("ERROR t=%0d %s", cycle, message);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // tile images
  // depth image: 2048 bits in the raw layout; stencil image: 512 bits
  function automatic int pixel_x(input int pos, input int i);
    return 2 * (2 * ((pos >> 2) & 1) + (pos & 1)) + (i & 1);
  endfunction
  function automatic int pixel_y(input int pos, input int i);
    return 2 * (2 * ((pos >> 3) & 1) + ((pos >> 1) & 1)) + ((i >> 1) & 1);
  endfunction

  function automatic logic [2047:0] depth_plane_image(input logic [31:0] a, input logic [31:0] sx, input logic [31:0] sy);
    logic [2047:0] image;
    for (int pos = 0; pos < 16; pos++)
      for (int i = 0; i < 4; i++)
        image[128 * pos + 32 * i +: 32] = a + sx * 32'(pixel_x(pos, i)) + sy * 32'(pixel_y(pos, i));
    return image;
  endfunction

  function automatic logic [2047:0] clear_image(input bit plane);
    logic [2047:0] image;
    image = '0;
    if (plane == 0) image = {64{depth_clear_value}};
    else image[511:0] = {64{stencil_clear_value}};
    return image;
  endfunction

  function automatic logic [2047:0] random_image(input bit plane);
    logic [2047:0] image;
    image = '0;
    for (int k = 0; k < (plane ? 16 : 64); k++) image[32 * k +: 32] = $urandom;
    return image;
  endfunction

  // smallest state of an image: 0 cleared, 1 single-plane, 2 raw
  function automatic int classify(input bit plane, input logic [2047:0] image, input logic [31:0] depth_clear, input logic [7:0] stencil_clear);
    logic [31:0] a, sx, sy;
    if (plane == 0) begin
      if (image == {64{depth_clear}}) return 0;
      a = image[31:0];
      sx = image[63:32] - a;
      sy = image[95:64] - a;
      if (image == depth_plane_image(a, sx, sy)) return 1;
      return 2;
    end
    if (image[511:0] == {64{stencil_clear}}) return 0;
    return 2;
  endfunction

  // reference
  // per plane and tile: known content; cleared tiles follow the clear register
  bit ref_known [logic [20:0]];
  bit ref_cleared [logic [20:0]];
  logic [2047:0] ref_image [logic [20:0]];
  bit ref_written [logic [20:0]];
  int ref_state [logic [20:0]];

  function automatic logic [2047:0] expected_image(input bit plane, input logic [19:0] tile);
    logic [20:0] key;
    key = {plane, tile};
    if (!ref_known.exists(key) || ref_cleared[key]) return clear_image(plane);
    return ref_image[key];
  endfunction

  // L2 model
  logic [511:0] mem [logic [25:0]];
  function automatic logic [511:0] mem_line(input logic [25:0] addr);
    return mem.exists(addr) ? mem[addr] : '0;
  endfunction

  function automatic logic [25:0] depth_line(input logic [19:0] tile, input int k);
    logic [31:0] a;
    a = DEPTH_BASE_VALUE + {tile, 8'h00} + 32'(64 * k);
    return a[31:6];
  endfunction
  function automatic logic [25:0] stencil_line(input logic [19:0] tile);
    logic [31:0] a;
    a = STENCIL_BASE_VALUE + {6'b0, tile, 6'h00};
    return a[31:6];
  endfunction
  function automatic logic [25:0] meta_line(input bit plane, input logic [19:0] tile);
    logic [31:0] a;
    a = META_BASE_VALUE + (plane ? 32'h4_0000 : 32'h0) + {18'b0, tile[19:8], 6'h00};
    return a[31:6];
  endfunction

  function automatic int l2_state(input bit plane, input logic [19:0] tile);
    logic [511:0] line;
    line = mem_line(meta_line(plane, tile));
    return int'(line[2 * tile[7:0] +: 2]);
  endfunction

  task automatic l2_set_state(input bit plane, input logic [19:0] tile, input int state);
    logic [511:0] line;
    line = mem_line(meta_line(plane, tile));
    line[2 * tile[7:0] +: 2] = 2'(state);
    mem[meta_line(plane, tile)] = line;
  endtask

  typedef struct {
    logic [25:0] addr;
    logic [63:0] strb;
    logic [511:0] data;
    int due;
  } write_t;
  typedef struct {
    logic [25:0] addr;
    logic [5:0] id;
    int due;
  } read_t;
  write_t write_queue[$];
  read_t read_queue[$];
  bit [63:0] id_busy;
  int read_owed;
  int write_owed;
  int reads_outstanding_credit;
  int writes_outstanding_credit;
  int depth_data_writes;
  int stencil_data_writes;
  int meta_writes;
  int stale_reads;

  function automatic int region(input logic [25:0] addr);
    // 0 depth, 1 stencil, 2 metadata, 3 elsewhere
    logic [31:0] a;
    a = {addr, 6'b0};
    if (a - META_BASE_VALUE < 32'h8_0000) return 2;
    if (a - STENCIL_BASE_VALUE < 32'h0400_0000) return 1;
    if (a - DEPTH_BASE_VALUE < 32'h1000_0000) return 0;
    return 3;
  endfunction

  always @(posedge clk) begin
    l2_rdata_valid <= 1'b0;
    l2_wack_valid <= 1'b0;
    l2_rreq_credit <= 1'b0;
    l2_wreq_credit <= 1'b0;
    if (!rst_n) begin
      write_queue.delete();
      read_queue.delete();
      id_busy = '0;
      read_owed = READ_CREDITS;
      write_owed = WRITE_CREDITS;
      reads_outstanding_credit = 0;
      writes_outstanding_credit = 0;
      if (l2_rreq_valid || l2_wreq_valid) fail("l2 request during reset");
    end else begin
      // read request
      if (l2_rreq_valid) begin
        if (reads_outstanding_credit <= 0) fail("read request without credit");
        reads_outstanding_credit--;
        if (l2_rreq_addr[5:0] != 0) fail("read address not line aligned");
        if (id_busy[l2_rreq_id]) fail($sformatf("read id %0d reused while outstanding", l2_rreq_id));
        foreach (write_queue[k])
          if (write_queue[k].addr == l2_rreq_addr[31:6]) fail($sformatf("read of line %h with an unacknowledged write", l2_rreq_addr));
        id_busy[l2_rreq_id] = 1'b1;
        read_queue.push_back('{l2_rreq_addr[31:6], l2_rreq_id, cycle + 3 + int'($urandom_range(0, 40))});
        read_owed++;
      end
      // write request
      if (l2_wreq_valid) begin
        int r;
        if (writes_outstanding_credit <= 0) fail("write request without credit");
        writes_outstanding_credit--;
        r = region(l2_wreq_addr[31:6]);
        if (r == 2) begin
          meta_writes++;
          if ($countones(l2_wreq_strb) != 2) fail($sformatf("metadata write strobes %h", l2_wreq_strb));
          else begin
            int low;
            low = 0;
            for (int b = 63; b >= 0; b--) if (l2_wreq_strb[b]) low = b;
            if (low % 2 != 0 || !l2_wreq_strb[low + 1]) fail($sformatf("metadata strobes not a tile group %h", l2_wreq_strb));
          end
        end else if (r == 0) begin
          depth_data_writes++;
          if (l2_wreq_strb != '1 && l2_wreq_strb != 64'hfff) fail($sformatf("depth write strobes %h", l2_wreq_strb));
        end else if (r == 1) begin
          stencil_data_writes++;
          if (l2_wreq_strb != '1) fail($sformatf("stencil write strobes %h", l2_wreq_strb));
        end else begin
          fail($sformatf("write outside every region %h", l2_wreq_addr));
        end
        write_queue.push_back('{l2_wreq_addr[31:6], l2_wreq_strb, l2_wreq_data, cycle + 2 + int'($urandom_range(0, 30))});
        write_owed++;
      end
      // one read return a cycle, any due one, and from memory without the
      // unacknowledged writes, so a read that overtakes a write sees old data
      if (read_queue.size() > 0 && $urandom_range(0, 3) != 0) begin
        automatic int due[$];
        foreach (read_queue[k]) if (read_queue[k].due <= cycle) due.push_back(k);
        if (due.size() > 0) begin
          int pick;
          pick = due[$urandom_range(0, due.size() - 1)];
          l2_rdata_valid <= 1'b1;
          l2_rdata_id <= read_queue[pick].id;
          l2_rdata <= mem_line(read_queue[pick].addr);
          foreach (write_queue[k]) if (write_queue[k].addr == read_queue[pick].addr) stale_reads++;
          id_busy[read_queue[pick].id] = 1'b0;
          read_queue.delete(pick);
        end
      end
      // acknowledge the oldest write
      if (write_queue.size() > 0 && write_queue[0].due <= cycle && $urandom_range(0, 2) != 0) begin
        logic [511:0] line;
        line = mem_line(write_queue[0].addr);
        for (int b = 0; b < 64; b++) if (write_queue[0].strb[b]) line[8 * b +: 8] = write_queue[0].data[8 * b +: 8];
        mem[write_queue[0].addr] = line;
        write_queue.delete(0);
        l2_wack_valid <= 1'b1;
      end
      // credits
      if (read_owed > 0 && $urandom_range(0, 2) == 0) begin
        l2_rreq_credit <= 1'b1;
        read_owed--;
        reads_outstanding_credit++;
      end
      if (write_owed > 0 && $urandom_range(0, (cycle / 512) % 3 == 2 ? 40 : 3) == 0) begin
        l2_wreq_credit <= 1'b1;
        write_owed--;
        writes_outstanding_credit++;
      end
    end
  end

  // fill requests
  typedef struct {
    bit plane;
    logic [19:0] tile;
    logic [4:0] slot;
  } fill_request_t;
  fill_request_t fill_requests[$];
  int frq_credits [2];

  always @(posedge clk) begin
    frq_valid <= 1'b0;
    if (!rst_n) begin
      frq_credits[0] = FRQ_QUEUE_DEPTH;
      frq_credits[1] = FRQ_QUEUE_DEPTH;
    end else begin
      for (int p = 0; p < 2; p++) if (frq_credit[p]) frq_credits[p]++;
      if (frq_credits[0] > FRQ_QUEUE_DEPTH || frq_credits[1] > FRQ_QUEUE_DEPTH) fail("fill request credit overflow");
      if (fill_requests.size() > 0 && frq_credits[fill_requests[0].plane] > 0 && $urandom_range(0, 1) == 0) begin
        frq_valid <= 1'b1;
        frq_plane <= fill_requests[0].plane;
        frq_tile <= fill_requests[0].tile;
        frq_slot <= fill_requests[0].slot;
        frq_credits[fill_requests[0].plane]--;
        void'(fill_requests.pop_front());
      end
    end
  end

  // fill monitor
  logic [2047:0] fill_image [2][4][32];
  bit fill_complete [2][4][32];
  bit fill_open = 0;
  logic [7:0] fill_key;
  logic [2:0] fill_next;
  int fills_seen = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (fill_open && (!fill_valid || {fill_plane, fill_bank, fill_slot} != fill_key || fill_beat != fill_next))
        fail("fill beats not consecutive");
      if (fill_valid) begin
        if (!fill_open && fill_beat != 0) fail("fill does not start at beat 0");
        if (fill_plane) fill_image[fill_plane][fill_bank][fill_slot][128 * fill_beat +: 128] = fill_data[127:0];
        else fill_image[fill_plane][fill_bank][fill_slot][256 * fill_beat +: 256] = fill_data;
        if (fill_plane && fill_data[255:128] != 0) fail("stencil fill upper half not zero");
        if (fill_beat == (fill_plane ? 3 : 7)) begin
          fill_open = 0;
          fill_complete[fill_plane][fill_bank][fill_slot] = 1;
          fills_seen++;
        end else begin
          fill_open = 1;
          fill_key = {fill_plane, fill_bank, fill_slot};
          fill_next = fill_beat + 1;
        end
      end
    end
  end

  // writebacks
  typedef struct {
    bit plane;
    logic [19:0] tile;
    logic [2047:0] image;
    int job;
  } writeback_t;
  writeback_t writebacks[$];
  int wb_credits;
  int wb_sent [4];
  int wb_acked [4];
  int writebacks_done = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      wb_credits = WB_TILE_BUFFERS;
      wb_sent = '{0, 0, 0, 0};
      wb_acked = '{0, 0, 0, 0};
    end else begin
      if (wb_credit) wb_credits++;
      if (wb_credits > WB_TILE_BUFFERS) fail("writeback credit overflow");
      if (wb_ack) wb_acked[wb_ack_bank]++;
    end
  end

  initial begin
    writeback_t job;
    forever begin
      @(posedge clk);
      wb_valid <= 1'b0;
      if (rst_n && writebacks.size() > 0 && wb_credits > 0) begin
        job = writebacks.pop_front();
        wb_credits--;
        for (int b = 0; b < (job.plane ? 4 : 8); b++) begin
          wb_valid <= 1'b1;
          wb_plane <= job.plane;
          wb_tile <= job.tile;
          wb_beat <= 3'(b);
          wb_data <= job.plane ? {128'b0, job.image[128 * b +: 128]} : job.image[256 * b +: 256];
          if (b != (job.plane ? 3 : 7)) @(posedge clk);
        end
      end
    end
  end

  // unknowns on control outputs
  always @(posedge clk) if (cycle > 4) begin
    if ($isunknown({frq_credit, wb_credit, wb_ack, wb_ack_bank, fill_valid, fill_plane, fill_bank, fill_slot, fill_beat, cfg_busy,
                    l2_rreq_valid, l2_rreq_addr, l2_rreq_id, l2_wreq_valid, l2_wreq_addr, l2_wreq_strb, scan_out}))
      fail("control output unknown");
    if (fill_valid && $isunknown(fill_data)) fail("fill data unknown");
    if (l2_wreq_valid && $isunknown(l2_wreq_data)) fail("write data unknown");
  end

  // coverage of the ordering hazards, from the tile-state engine's check step
  int victim_hits = 0, victim_evictions = 0, engine_retries = 0, reads_held = 0, fills_held = 0;
  int back_to_back_writebacks = 0, back_to_back_fills = 0, cleared_refills = 0, metadata_misses = 0;
  bit previous_wb_last = 0, previous_fill_last = 0;
  always @(posedge clk) if (rst_n) begin
    if (dut.u_tile_state_engine.state_q.name() == "ENGINE_CHECK") begin
      if (!dut.u_tile_state_engine.cache_hit && dut.u_tile_state_engine.victim_hit) victim_hits++;
      if (dut.u_tile_state_engine.victim_hit && dut.u_tile_state_engine.occupant_dirty && !dut.u_tile_state_engine.cache_hit) engine_retries++;
      if (!dut.u_tile_state_engine.cache_hit && !dut.u_tile_state_engine.victim_hit && dut.u_tile_state_engine.occupant_dirty) begin
        if (dut.victim_busy || dut.meta_write_valid) engine_retries++;
        else victim_evictions++;
      end
    end
    if (dut.meta_read_grant) metadata_misses++;
    if ((dut.meta_read_valid || dut.fill_read_valid) && dut.check_blocked) reads_held++;
    if (dut.u_fill_control.blocked != 0) fills_held++;
    if (wb_valid && wb_beat == 0 && previous_wb_last) back_to_back_writebacks++;
    previous_wb_last = wb_valid && wb_beat == (wb_plane ? 3 : 7);
    if (fill_valid && fill_beat == 0 && previous_fill_last) back_to_back_fills++;
    previous_fill_last = fill_valid && fill_beat == (fill_plane ? 3 : 7);
  end

  // bank actions
  task automatic configure(input logic [9:0] addr, input logic [31:0] data);
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_addr <= addr;
    cfg_data <= data;
    @(posedge clk);
    cfg_valid <= 1'b0;
  endtask

  task automatic fill(input bit plane, input logic [19:0] tile, input logic [4:0] slot, input string note);
    logic [2047:0] want;
    logic [2047:0] got;
    fill_complete[plane][tile[1:0]][slot] = 0;
    fill_requests.push_back('{plane, tile, slot});
    while (!fill_complete[plane][tile[1:0]][slot]) @(posedge clk);
    want = expected_image(plane, tile);
    got = fill_image[plane][tile[1:0]][slot];
    if (plane) begin
      want[2047:512] = '0;
      got[2047:512] = '0;
    end
    if (got != want) begin
      fail($sformatf("%s fill plane %0d tile %h slot %0d differs, known %0d cleared %0d", note, plane, tile, slot,
                     ref_known.exists({plane, tile}), ref_known.exists({plane, tile}) ? ref_cleared[{plane, tile}] : 0));
      for (int k = 0; k < 8; k++) if (got[256 * k +: 256] != want[256 * k +: 256])
        if (errors < 40) $display("   beat %0d got %h want %h", k, got[256 * k +: 256], want[256 * k +: 256]);
    end
  endtask

  task automatic writeback(input bit plane, input logic [19:0] tile, input logic [2047:0] image);
    logic [20:0] key;
    int ticket;
    key = {plane, tile};
    ref_known[key] = 1;
    ref_state[key] = classify(plane, image, depth_clear_value, stencil_clear_value);
    ref_cleared[key] = ref_state[key] == 0;
    ref_image[key] = image;
    ref_written[key] = 1;
    if (plane) expected_stencil_writes += ref_state[key] == 2 ? 1 : 0;
    else expected_depth_writes += ref_state[key] == 2 ? 4 : ref_state[key];
    ticket = wb_sent[tile[1:0]];
    wb_sent[tile[1:0]]++;
    writebacks.push_back('{plane, tile, image, ticket});
    while (wb_acked[tile[1:0]] <= ticket) @(posedge clk);
    writebacks_done++;
  endtask

  function automatic logic [2047:0] make_image(input bit plane, input int kind);
    logic [2047:0] image;
    int pick;
    case (kind)
      0: image = clear_image(plane);
      1: image = plane ? random_image(1) : depth_plane_image($urandom, $urandom, $urandom);
      2: image = plane ? random_image(1) : depth_plane_image($urandom, 32'($urandom_range(0, 3)), 32'hffff_ffff);
      3: begin
        image = plane ? clear_image(1) : depth_plane_image($urandom, $urandom, $urandom);
        pick = $urandom_range(0, 63);
        if (plane) image[8 * pick +: 8] = image[8 * pick +: 8] ^ 8'h01;
        else image[32 * pick +: 32] = image[32 * pick +: 32] + 1;
      end
      4: begin
        image = clear_image(plane);
        pick = $urandom_range(0, 63);
        if (plane) image[8 * pick +: 8] = ~image[8 * pick +: 8];
        else image[32 * pick +: 32] = 32'h0;
      end
      default: image = random_image(plane);
    endcase
    return image;
  endfunction

  // tiles share few tile-state lines so that the cache evicts often
  function automatic logic [19:0] actor_tile(input int actor);
    logic [10:0] high_choices [4] = '{11'h000, 11'h001, 11'h5a5, 11'h7ff};
    logic [5:0] index_choices [4] = '{6'd0, 6'd1, 6'd33, 6'd62};
    logic [19:0] tile;
    tile = {high_choices[$urandom_range(0, 3)], index_choices[$urandom_range(0, 3)], 3'b000};
    tile[2:0] = 3'($urandom_range(0, 7));
    // one owner a tile: the owner is the tile number modulo ACTORS
    while (int'(tile % ACTORS) != actor) tile = tile + 1;
    return tile;
  endfunction

  task automatic actor(input int id, input int rounds);
    for (int r = 0; r < rounds; r++) begin
      logic [19:0] tile;
      bit plane;
      tile = actor_tile(id);
      plane = $urandom_range(0, 1);
      fill(plane, tile, 5'(id), "first");
      if ($urandom_range(0, 3) != 0) begin
        writeback(plane, tile, make_image(plane, $urandom_range(0, 5)));
        if ($urandom_range(0, 1) == 0) begin
          if (ref_cleared[{plane, tile}]) cleared_refills++;
          fill(plane, tile, 5'(id), "refill");
        end
      end
    end
  endtask

  // preloaded tiles
  task automatic preload();
    logic [2047:0] image;
    logic [19:0] tile;
    // raw depth with codes 2 and 3, single-plane depth, raw stencil with codes 1, 2 and 3
    for (int k = 0; k < 24; k++) begin
      bit plane;
      int code;
      tile = 20'h40000 + 20'(k * 37);
      plane = k % 2;
      code = plane ? 1 + (k / 2) % 3 : (k % 3 == 0 ? 1 : 2 + (k / 2) % 2);
      image = random_image(plane);
      if (plane == 0 && code == 1) begin
        logic [511:0] line;
        image = depth_plane_image($urandom, $urandom, $urandom);
        // bytes 12 and up of the line are not part of the state
        line = random_image(0)[511:0];
        line[95:0] = {image[95:64] - image[31:0], image[63:32] - image[31:0], image[31:0]};
        mem[depth_line(tile, 0)] = line;
      end else if (plane == 0) begin
        for (int l = 0; l < 4; l++) mem[depth_line(tile, l)] = image[512 * l +: 512];
      end else begin
        mem[stencil_line(tile)] = image[511:0];
      end
      l2_set_state(plane, tile, code);
      ref_known[{plane, tile}] = 1;
      ref_cleared[{plane, tile}] = 0;
      ref_image[{plane, tile}] = image;
    end
  endtask

  task automatic fill_preloaded(input int id);
    for (int k = id; k < 24; k += ACTORS) begin
      logic [19:0] tile;
      tile = 20'h40000 + 20'(k * 37);
      fill(k % 2, tile, 5'(id), "preloaded");
    end
  endtask

  // L2 after a flush
  task automatic check_l2();
    foreach (ref_written[key]) begin
      bit plane;
      logic [19:0] tile;
      int state;
      plane = key[20];
      tile = key[19:0];
      state = l2_state(plane, tile);
      if (state != ref_state[key]) begin
        fail($sformatf("L2 state of plane %0d tile %h is %0d, expected %0d", plane, tile, state, ref_state[key]));
        continue;
      end
      if (state == 1) begin
        logic [511:0] line;
        logic [31:0] a;
        line = mem_line(depth_line(tile, 0));
        a = ref_image[key][31:0];
        if (line[95:0] != {ref_image[key][95:64] - a, ref_image[key][63:32] - a, a}) fail($sformatf("L2 plane of tile %h", tile));
      end else if (state == 2 && plane == 0) begin
        for (int l = 0; l < 4; l++) if (mem_line(depth_line(tile, l)) != ref_image[key][512 * l +: 512]) fail($sformatf("L2 raw depth tile %h line %0d", tile, l));
      end else if (state == 2) begin
        if (mem_line(stencil_line(tile)) != ref_image[key][511:0]) fail($sformatf("L2 raw stencil tile %h", tile));
      end
    end
  endtask

  task automatic command(input logic [31:0] bits);
    int start;
    configure(REG_CODEC_FLUSH, bits);
    @(posedge clk);
    @(posedge clk);
    if (!cfg_busy) fail("cfg_busy not raised by a command");
    start = cycle;
    while (cfg_busy) @(posedge clk);
    commands_done++;
    command_cycles += cycle - start;
  endtask

  initial begin
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 30;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    configure(REG_DEPTH_BASE, DEPTH_BASE_VALUE);
    configure(REG_STENCIL_BASE, STENCIL_BASE_VALUE);
    configure(REG_META_BASE, META_BASE_VALUE);
    configure(REG_DEPTH_CLEAR, depth_clear_value);
    configure(REG_STENCIL_CLEAR, {24'h0, stencil_clear_value});
    preload();

    $display("phase 1: fills of every stored format");
    for (int id = 0; id < ACTORS; id++) begin
      running++;
      fork
        automatic int a = id;
        begin
          fill_preloaded(a);
          running--;
        end
      join_none
    end
    while (running != 0) @(posedge clk);

    $display("phase 2: writebacks and refills, %0d rounds an actor, commands during traffic", rounds);
    running++;
    fork
      begin
        while (running > 1) begin
          repeat ($urandom_range(200, 1500)) @(posedge clk);
          if (running > 1) command($urandom_range(1, 3));
        end
        running--;
      end
    join_none
    for (int id = 0; id < ACTORS; id++) begin
      running++;
      fork
        automatic int a = id;
        begin
          actor(a, rounds);
          running--;
        end
      join_none
    end
    while (running != 0) @(posedge clk);

    $display("phase 3: flush");
    command(32'h1);
    check_l2();

    $display("phase 4: more writebacks, then invalidate and refill from L2");
    for (int id = 0; id < ACTORS; id++) begin
      running++;
      fork
        automatic int a = id;
        begin
          actor(a, rounds / 3);
          running--;
        end
      join_none
    end
    while (running != 0) @(posedge clk);
    command(32'h2);
    check_l2();
    depth_clear_value = 32'h0000_1234;
    stencil_clear_value = 8'hC3;
    configure(REG_DEPTH_CLEAR, depth_clear_value);
    configure(REG_STENCIL_CLEAR, {24'h0, stencil_clear_value});
    begin
      int n;
      n = 0;
      foreach (ref_known[key]) begin
        fill(key[20], key[19:0], 5'(n % 32), "after invalidate");
        n++;
      end
    end

    // exact l2 writes: one a single-plane or stencil tile, four a raw depth tile, none a cleared tile
    repeat (50) @(posedge clk);
    if (depth_data_writes != expected_depth_writes || stencil_data_writes != expected_stencil_writes)
      fail($sformatf("tile data writes %0d depth %0d stencil, expected %0d and %0d",
                     depth_data_writes, stencil_data_writes, expected_depth_writes, expected_stencil_writes));
    $display("fills %0d, writebacks %0d, depth writes %0d, stencil writes %0d, metadata writes %0d, reads that overtook a write %0d",
             fills_seen, writebacks_done, depth_data_writes, stencil_data_writes, meta_writes, stale_reads);
    $display("victim hits %0d, victim evictions %0d, engine retries %0d, metadata misses %0d, reads held by a write %0d, cycles a fill waited on a writeback %0d",
             victim_hits, victim_evictions, engine_retries, metadata_misses, reads_held, fills_held);
    $display("commands %0d, mean busy cycles %0d", commands_done, command_cycles / (commands_done > 0 ? commands_done : 1));
    $display("back-to-back writebacks %0d, back-to-back fills %0d, refills right after a cleared writeback %0d",
             back_to_back_writebacks, back_to_back_fills, cleared_refills);
    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "timeout after %0d fills and %0d writebacks", fills_seen, writebacks_done);
  end

endmodule
