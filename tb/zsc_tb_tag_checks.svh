  // cycles a held-back quad may take for its result once its bank's stencil writeback goes on
  localparam int unsigned TAG_RESULT_LIMIT = 3000;

  // slot of the tile whose stencil line L2 holds back
  localparam int unsigned HELD_SLOT = 28;

  // slot 0 touches neither plane's content, slot 1 replaces the stencil, slot 2 passes only pixels
  // whose stencil equals sref, and slot 3 writes both planes; only slot 3 makes a depth slot dirty
  task automatic tag_check_slots();
    set_slot(0, depth_word(FUNC_ALWAYS, 0, 0), face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF),
             face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF));
    set_slot(1, depth_word(FUNC_ALWAYS, 0, 1), face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_REPLACE, 8'hFF, 8'hFF),
             face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_REPLACE, 8'hFF, 8'hFF));
    set_slot(2, depth_word(FUNC_ALWAYS, 0, 1), face_word(FUNC_EQUAL, OP_KEEP, OP_KEEP, OP_REPLACE, 8'hFF, 8'hFF),
             face_word(FUNC_EQUAL, OP_KEEP, OP_KEEP, OP_REPLACE, 8'hFF, 8'hFF));
    set_slot(3, depth_word(FUNC_ALWAYS, 1, 1), face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_REPLACE, 8'hFF, 8'hFF),
             face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_REPLACE, 8'hFF, 8'hFF));
  endtask

  task automatic wait_pipe_offered(int p);
    while (pipes.pending[p].size() > 0 || pipes.offering[p])
      @(negedge clk);
  endtask

  task automatic wait_pipe_results(int p, int unsigned left, string moment);
    int unsigned start = cycle;
    wait_pipe_offered(p);
    while (pipes.outstanding_on(p) > left) begin
      @(negedge clk);
      if (cycle - start > TAG_RESULT_LIMIT) begin
        fail($sformatf("%0d quads of pipe %0d have no result %0d cycles after %s; every accepted quad gets one",
                       pipes.outstanding_on(p) - left, p, cycle - start, moment));
        return;
      end
    end
  endtask

  function automatic void hold_tile_lines(int unsigned tile, bit depth, bit held);
    line_index_t lines [$];
    if (depth)
      for (int n = 0; n < 4; n++)
        lines.push_back(model.depth_address(tile, n) >> 6);
    else
      lines.push_back(model.stencil_address(tile) >> 6);
    foreach (lines[n])
      if (held)
        l2.held_lines[lines[n]] = 1;
      else
        l2.held_lines.delete(lines[n]);
  endfunction

  // A bank asks for no stencil fill while a stencil writeback waits for the plane's fills to end, and
  // depth fills go on meanwhile. Each stencil slot number of bank 0 is allocated in one of the windows
  // below while a depth fill lands on the same slot number, and must still be filled afterwards.
  task automatic test_fill_slot_present();
    phase("fill slot set-up");
    default_configuration();
    tag_check_slots();

    // the flush drops the clean stencil of slot 1, so that the first new tile takes it
    stencil_fill_window(2, 1);
    for (int residents = 1; residents <= 25; residents += 3)
      stencil_fill_window(residents);

    // refills first, so that the new tiles take depth slots from 29 up
    stencil_fill_window(28, -1, 1);
    last_slots_window();

    phase("fill slot final flush");
    flush_and_check();
  endtask

  // After an invalidate, bank 0 takes slots 0 to residents - 1 for tiles with a dirty stencil and a
  // clean depth, then a slot for a tile whose L2 lines are held back. A flush drops every depth slot but
  // the held tile's at once, and the first stencil writeback waits for the held stencil fill, so every
  // other stencil slot stays. Three new tiles take the next stencil slots and the lowest depth slots,
  // and a quad of each resident tile allocates a depth slot alone, so that depth fills climb through
  // the slot numbers whose stencil fills wait. The tile of the waiting writeback misses both planes.
  task automatic stencil_fill_window(int unsigned residents, int clean = -1, bit refills_first = 0);
    int unsigned first = 32'h5800;
    int unsigned tiles [$];
    int unsigned held;
    int unsigned fresh [3];

    phase($sformatf("bank 0 with %0d resident tiles and a held tile, then a flush", residents));
    invalidate();
    for (int k = 0; k < residents; k++) begin
      tiles.push_back(first + 4 * k);
      stimulus.store_cleared(tiles[k]);
      pipes.pending[0].push_back(stimulus.quad(tiles[k], 0, 4'hF, k == clean ? 0 : 1, 0));
    end
    held = first + 4 * residents;
    model.store_depth(held, stimulus.depth_tile(), STATE_RAW);
    model.store_stencil(held, random.line(), STATE_RAW);
    for (int k = 0; k < 3; k++) begin
      fresh[k] = held + 4 * (k + 1);
      stimulus.store_cleared(fresh[k]);
    end
    wait_idle();

    // both planes held, so that the flush finds neither present and leaves the parked quad alone
    hold_tile_lines(held, 1, 1);
    hold_tile_lines(held, 0, 1);
    pipes.pending[0].push_back(stimulus.quad(held, 0, 4'hF, 0, 0));
    cycles(100);
    reg_write(ADDR_CONTROL, 32'h1);
    cycles(100 + 12 * residents);

    phase($sformatf("new tiles and refills of bank 0 while its stencil fills wait, %0d resident tiles", residents));
    if (!refills_first) begin
      for (int k = 0; k < 3; k++)
        pipes.pending[1].push_back(stimulus.quad(fresh[k], 0, 4'hF, 1, 0));
      cycles(100);
    end

    // two pipes, since the refill that misses both planes stays outstanding in its pipe's return window
    foreach (tiles[k])
      if (k != clean)
        pipes.pending[2 + k % 2].push_back(stimulus.quad(tiles[k], 1, 4'hF, 0, 0));
    wait_refills(residents);
    cycles(200);
    if (refills_first) begin
      for (int k = 0; k < 3; k++)
        pipes.pending[1].push_back(stimulus.quad(fresh[k], 0, 4'hF, 1, 0));
      cycles(300);
    end

    hold_tile_lines(held, 1, 0);
    hold_tile_lines(held, 0, 0);
    wait_pipe_results(1, 0, $sformatf("the fill of tile %0d was let through, so that bank 0 asks for stencil fills again; new tiles %0d, %0d and %0d took stencil slots while bank 0 held back its stencil fill requests",
                                     held, fresh[0], fresh[1], fresh[2]));
    for (int p = 2; p < 4; p++)
      wait_pipe_results(p, 0, $sformatf("the fill of tile %0d was let through, so that bank 0 asks for stencil fills again; the refills of %0d resident tiles went in while it held back its stencil fill requests",
                                       held, residents));
    wait_idle();
    wait_not_busy();
  endtask

  // every refill but the one that misses both planes
  task automatic wait_refills(int unsigned residents);
    int unsigned start = cycle;
    while (pipes.pending[2].size() > 0 || pipes.offering[2] || pipes.pending[3].size() > 0 || pipes.offering[3]
           || pipes.outstanding_on(2) + pipes.outstanding_on(3) > 1) begin
      @(negedge clk);
      if (cycle - start > TAG_RESULT_LIMIT) begin
        fail($sformatf("%0d depth refills of %0d resident tiles of bank 0 have no result after %0d cycles, while their stencil is present",
                       pipes.outstanding_on(2) + pipes.outstanding_on(3) - 1, residents, cycle - start));
        return;
      end
    end
  endtask

  // Bank 0 takes slots 0 to 27 for tiles dirty in both planes, slot 28 for a tile whose stencil line is
  // held back and slot 29 for a new tile. With two slots free in each plane both victim scans start,
  // and once a stencil writeback waits for the held fill no dirty slot of either plane can go. A depth
  // writeback may end before that; its tile is found in L2 and refilled, so that both planes have
  // slots 30 and 31 free. Two new tiles then take slots 30 and 31 of both planes, and each depth fill
  // lands on the slot number of its own stencil slot, whose fill request waits.
  task automatic last_slots_window();
    int unsigned first = 32'h5C00;
    int unsigned tiles [SLOTS];
    line_t written [HELD_SLOT];

    phase("bank 0 full of dirty tiles but slots 29 to 31, a held tile in slot 28");
    invalidate();
    for (int k = 0; k < SLOTS; k++) begin
      tiles[k] = first + 4 * k;
      stimulus.store_cleared(tiles[k]);
    end
    model.store_stencil(tiles[HELD_SLOT], random.line(), STATE_RAW);
    for (int k = 0; k < HELD_SLOT; k++)
      pipes.pending[0].push_back(stimulus.quad(tiles[k], 0, 4'hF, 3, 0));
    wait_idle();
    for (int k = 0; k < HELD_SLOT; k++)
      written[k] = l2.peek(model.depth_address(tiles[k], 0) >> 6);
    hold_tile_lines(tiles[HELD_SLOT], 0, 1);
    pipes.pending[0].push_back(stimulus.quad(tiles[HELD_SLOT], 0, 4'hF, 0, 0));
    cycles(100);
    pipes.pending[1].push_back(stimulus.quad(tiles[HELD_SLOT + 1], 0, 4'hF, 3, 0));
    cycles(400);

    for (int k = 0; k < HELD_SLOT; k++)
      if (l2.peek(model.depth_address(tiles[k], 0) >> 6) != written[k]) begin
        note($sformatf("the depth of tile %0d (bank 0) was written back before the stencil writeback waited, and is filled again",
                       tiles[k]));
        pipes.pending[1].push_back(stimulus.quad(tiles[k], 1, 4'hF, 3, 0));
      end
    cycles(300);

    phase("two new tiles of bank 0 take slots 30 and 31 while its stencil fills wait");
    for (int k = HELD_SLOT + 2; k < SLOTS; k++)
      pipes.pending[2].push_back(stimulus.quad(tiles[k], 0, 4'hF, 1, 0));
    cycles(300);

    hold_tile_lines(tiles[HELD_SLOT], 0, 0);
    wait_pipe_results(2, 0, $sformatf("the stencil fill of tile %0d was let through, so that bank 0 asks for stencil fills again; new tiles %0d and %0d took slots 30 and 31 of both planes while it held back its stencil fill requests",
                                     tiles[HELD_SLOT], tiles[HELD_SLOT + 2], tiles[HELD_SLOT + 3]));
    wait_idle();
  endtask

  // Each odd stencil slot of bank 0 in turn is made the only free one, so that every aligned pair of
  // slots holds the last free slot once, and two quads of new tiles then come back to back.
  task automatic test_stencil_slot_reserve();
    phase("stencil slot reserve set-up");
    default_configuration();
    tag_check_slots();
    for (int keep = 1; keep < SLOTS; keep += 2)
      last_free_stencil_slot(keep);
    phase("stencil slot reserve flush");
    flush_and_check();
  endtask

  // After an invalidate, bank 0 takes its slots in order. Every tile writes its stencil but the one in
  // slot keep and the one in HELD_SLOT, whose stencil line is held back, and none writes depth. The last
  // three slots are taken back to back, before the victim scan has passed once, so that every tile
  // still counts as recently used. The first stencil victim's writeback then waits for the held fill,
  // and the clean slot keep is the only other one that can go: it ends as the one free stencil slot,
  // while the depth plane keeps three. Of two quads of new tiles back to back on one pipe, the second
  // must wait at the bank's input until a stencil slot is free for it.
  task automatic last_free_stencil_slot(int unsigned keep);
    int unsigned first = 32'h5400;
    int unsigned tiles [SLOTS];
    int unsigned pair [2];
    quad_t q;

    phase($sformatf("bank 0 with stencil slot %0d the last free one", keep));
    invalidate();
    for (int k = 0; k < SLOTS; k++) begin
      tiles[k] = first + 4 * k;
      stimulus.store_cleared(tiles[k]);
    end
    model.store_stencil(tiles[HELD_SLOT], random.line(), STATE_RAW);
    hold_tile_lines(tiles[HELD_SLOT], 0, 1);
    for (int n = 0; n < 2; n++) begin
      pair[n] = first + 4 * (SLOTS + n);
      stimulus.store_cleared(pair[n]);
    end

    for (int k = 0; k <= HELD_SLOT; k++)
      pipes.pending[0].push_back(stimulus.quad(tiles[k], 0, 4'hF, k == keep || k == HELD_SLOT ? 0 : 1, 0));
    wait_pipe_results(0, 1, $sformatf("tiles %0d to %0d took slots 0 to %0d of bank 0", tiles[0], tiles[HELD_SLOT],
                                     HELD_SLOT));
    for (int k = HELD_SLOT + 1; k < SLOTS; k++)
      pipes.pending[0].push_back(stimulus.quad(tiles[k], 0, 4'hF, k == keep ? 0 : 1, 0));
    cycles(400);

    // the second quad passes only on the clear stencil of its own tile
    phase($sformatf("two new tiles of bank 0 back to back with stencil slot %0d the last free one", keep));
    pipes.pending[0].push_back(stimulus.quad(pair[0], 0, 4'hF, 1, 0));
    q = stimulus.quad(pair[1], 0, 4'hF, 2, 0);
    q.sref = model.stencil_clear[7:0];
    pipes.pending[0].push_back(q);
    cycles(100);

    hold_tile_lines(tiles[HELD_SLOT], 0, 0);
    wait_pipe_results(0, 0, $sformatf("the stencil fill of tile %0d was let through; new tiles %0d and %0d came back to back while stencil slot %0d was the last free one of bank 0, so the second had to wait at the bank's input for a slot of its own",
                                     tiles[HELD_SLOT], pair[0], pair[1], keep));
    wait_idle();
  endtask
