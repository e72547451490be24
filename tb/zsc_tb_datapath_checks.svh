  // the tests before leave tiles cached under other clear values, so the block and the model start empty
  task automatic datapath_set_up();
    flush_and_check();
    invalidate();
    default_configuration();
  endtask

  // Every covered pixel fails, through the depth test in slot 1 and the stencil test in slot 2,
  // so no depth plane is dirty and the flush writes no depth line of these tiles. The stencil
  // planes of slot 2's tiles are dirty and may be written.
  task automatic test_failed_depth();
    int unsigned tiles [8];
    bit flushed;
    int unsigned writes;
    logic [31:0] first;

    phase("failed depth set-up");
    datapath_set_up();
    set_slot(1, depth_word(FUNC_LESS, 1, 0), face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF),
             face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF));
    set_slot(2, depth_word(FUNC_ALWAYS, 1, 1), face_word(FUNC_NEVER, OP_INCR_WRAP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF),
             face_word(FUNC_NEVER, OP_DECR_WRAP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF));

    // raw depth below 1.0, so a depth of 1.0 or more fails LESS
    foreach (tiles[n]) begin
      tiles[n] = 32'h5800 + n;
      model.store_depth(tiles[n], stimulus.depth_tile(), STATE_RAW);
      model.store_stencil(tiles[n], random.line(), STATE_RAW);
    end

    phase("quads of every bank whose covered pixels all fail");
    foreach (tiles[n])
      for (int pos = 0; pos < 16; pos++) begin
        quad_t q = stimulus.quad(tiles[n], pos, pos == 5 ? 4'b0110 : 4'hF, n < 4 ? 1 : 2, random.chance(50));
        for (int i = 0; i < 4; i++)
          q.depth[32*i +: 32] = 32'h3F80_0000 + random.below(32'h0080_0000);
        pipes.pending[n % 4].push_back(q);
      end
    wait_idle();

    phase("flush of depth planes that no pixel wrote");
    flushed = 0;
    writes = 0;
    fork
      begin
        flush_and_check();
        flushed = 1;
      end
      while (!flushed) begin
        @(posedge clk);
        if (l2_wreq_valid === 1'b1)
          foreach (tiles[n])
            if (l2_wreq_addr - model.depth_address(tiles[n], 0) < 32'd256) begin
              if (writes == 0)
                first = l2_wreq_addr;
              writes++;
            end
      end
    join
    if (writes > 0)
      fail($sformatf("the flush wrote %0d depth lines of clean tiles, the first at %h (tile %0d, bank %0d); every covered pixel of their quads failed the depth or stencil test, so their depth planes are clean and must not be written back",
                     writes, first, (first - model.depth_base) >> 8, ((first - model.depth_base) >> 8) % 4));
  endtask

  // Pipes 0 and 1 stream stencil writes of one quad column parity into a cached tile of their own
  // banks, so T issues whenever the write count of that SRAM allows. A quad of another tile of
  // each bank, sent through pipe 2 or 3, is parked on its stencil line alone, and the line is let
  // go a chosen number of cycles after the streams start. Over the rounds the four fill beats
  // take the SRAM at every phase of the stream, in every bank and for both parities. A write lost
  // from a full write buffer leaves the hot pixels one increment short. The parked quads go
  // through other pipes because a pipe's oldest outstanding quad holds its return window.
  localparam int unsigned PARITY_ROUNDS = 16;
  localparam int unsigned PARITY_STREAM = 120;

  task automatic test_parity_room();
    int unsigned hot [4];
    int unsigned other [2];
    line_index_t held [2];
    int unsigned start;

    phase("parity room set-up");
    datapath_set_up();
    set_slot(3, depth_word(FUNC_ALWAYS, 0, 1), face_word(FUNC_ALWAYS, OP_INCR_WRAP, OP_INCR_WRAP, OP_INCR_WRAP, 8'hFF, 8'hFF),
             face_word(FUNC_ALWAYS, OP_DECR_WRAP, OP_DECR_WRAP, OP_DECR_WRAP, 8'hFF, 8'hFF));
    for (int b = 0; b < 4; b++) begin
      hot[b] = 32'h5C00 + b;
      stimulus.store_cleared(hot[b]);
      pipes.pending[b].push_back(stimulus.quad(hot[b], 0, 4'hF, 3, 0));
    end
    wait_idle();

    for (int round = 0; round < PARITY_ROUNDS; round++) begin
      int unsigned first = 2 * (round % 2);
      int unsigned parity = (round / 2) % 2;
      int unsigned delay = 40 + round / 4;
      phase($sformatf("banks %0d and %0d: parity %0d stencil streams, stencil lines let go from %0d cycles in", first,
                      first + 1, parity, delay));

      // other tiles parked on their stencil lines
      for (int n = 0; n < 2; n++) begin
        other[n] = 32'h5D00 + 16 * round + first + n;
        model.store_depth(other[n], '0, STATE_CLEARED);
        model.store_stencil(other[n], random.line(), STATE_RAW);
        held[n] = model.stencil_address(other[n]) >> 6;
        l2.held_lines[held[n]] = 1;
        pipes.pending[2 + n].push_back(stimulus.quad(other[n], 0, 4'hF, 3, 0));
      end
      cycles(150);
      if (pipes.outstanding_count != 2)
        fail($sformatf("%0d quads outstanding while the stencil lines of two tiles were held; expected the two quads of those tiles parked",
                       pipes.outstanding_count));

      // the streams start together, and the second bank's beats follow 60 cycles after the first's
      for (int n = 0; n < 2; n++) begin
        pipes.hold[n] = 1;
        for (int k = 0; k < PARITY_STREAM; k++)
          pipes.pending[n].push_back(stimulus.quad(hot[first + n], 2 * (k % 8) + parity, 4'hF, 3, 0));
      end
      cycles(1);
      for (int n = 0; n < 2; n++)
        pipes.hold[n] = 0;
      start = cycle;
      for (int n = 0; n < 2; n++) begin
        while (cycle - start < delay + 60 * n)
          cycles(1);
        l2.held_lines.delete(held[n]);
      end
      wait_idle();
    end

    phase("flush after the parity streams");
    flush_and_check();
  endtask

  // In each bank in turn, the FLUSH starts tile A's stencil writeback, which then waits for the
  // stencil fill of tile B, and the codec's tile buffers stay full while the L2 holds back write
  // credits. B's depth plane turns present only then, clean and locked by quads parked on B's
  // stencil line, so the bank drains it while its writeback reader is busy. Those quads make it
  // dirty once the line is let go, and its writeback must wait for the reader. Tiles of the other
  // banks fill the codec's buffers.
  task automatic test_drain_writeback();
    phase("drain behind a writeback set-up");
    datapath_set_up();
    set_slot(1, depth_word(FUNC_ALWAYS, 0, 1), face_word(FUNC_ALWAYS, OP_REPLACE, OP_REPLACE, OP_REPLACE, 8'hFF, 8'hFF),
             face_word(FUNC_ALWAYS, OP_REPLACE, OP_REPLACE, OP_REPLACE, 8'hFF, 8'hFF));
    set_slot(2, depth_word(FUNC_ALWAYS, 1, 1), face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF),
             face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF));
    set_slot(3, depth_word(FUNC_ALWAYS, 1, 0), face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF),
             face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF));
    for (int bank = 0; bank < 4; bank++)
      drain_behind_writeback(bank);
  endtask

  task automatic drain_behind_writeback(int unsigned bank);
    int unsigned tile_a = 32'h5E00 + 64 * bank + bank;
    int unsigned tile_b = tile_a + 16;
    line_index_t depth_line;
    line_index_t stencil_line;
    string fault;

    phase($sformatf("bank %0d: stencil-dirty tile %0d and raw depth tiles of the other banks", bank, tile_a));
    stimulus.store_cleared(tile_a);
    for (int pos = 0; pos < 16; pos++)
      pipes.pending[0].push_back(stimulus.quad(tile_a, pos, 4'hF, 1, 0));
    for (int n = 0; n < 12; n++) begin
      int unsigned tile = 32'h5F00 + 64 * bank + 4 * (n / 3) + (bank + 1 + n % 3) % 4;
      stimulus.store_cleared(tile);
      for (int pos = 0; pos < 16; pos++)
        pipes.pending[1 + n % 3].push_back(stimulus.quad(tile, pos, 4'hF, 3, 0));
    end
    wait_idle();

    phase($sformatf("bank %0d: quads of tile %0d parked on both its lines", bank, tile_b));
    model.store_depth(tile_b, zsc_tile_format::plane(stimulus.depth_value(), 32'h100, 32'h200), STATE_PLANE);
    model.store_stencil(tile_b, random.line(), STATE_RAW);
    depth_line = model.depth_address(tile_b, 0) >> 6;
    stencil_line = model.stencil_address(tile_b) >> 6;
    l2.held_lines[depth_line] = 1;
    l2.held_lines[stencil_line] = 1;
    for (int pos = 0; pos < 4; pos++)
      pipes.pending[0].push_back(stimulus.quad(tile_b, 4 * pos, 4'hF, 2, 0));
    cycles(200);
    if (pipes.outstanding_on(0) != 4)
      fail($sformatf("pipe 0 has %0d quads outstanding while tile %0d's lines are held; expected its four quads parked",
                     pipes.outstanding_on(0), tile_b));

    phase($sformatf("bank %0d: flush with write credits held back, tile %0d's lines let go one after the other", bank,
                    tile_b));
    l2.starve_write_credits = 1;
    reg_write(ADDR_CONTROL, 32'h1);
    cycles(400);
    l2.held_lines.delete(depth_line);
    cycles(300);
    l2.held_lines.delete(stencil_line);
    cycles(400);
    l2.starve_write_credits = 0;
    wait_not_busy();
    fault = model.check_l2();
    if (fault != "")
      fail($sformatf("after a flush that drained tile %0d's depth plane while tile %0d's writeback waited, and in which its parked quads then wrote it, %s",
                     tile_b, tile_a, fault));
    wait_idle();
  endtask
