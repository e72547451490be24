  // A command's work is fixed when its write completes, so BUSY must fall within this many
  // cycles however quads arrive afterwards.
  localparam int unsigned COMMAND_LIMIT = 3000;

  // a quad waits behind at most 16 quads of another pipe's run, then takes at most a hit's
  // latency limit of 10 cycles, with a few cycles more to pass the pipe input stage
  localparam int unsigned RUN_RESULT_LIMIT = 32;

  task automatic test_command_stream();
    phase("command stream set-up");
    default_configuration();
    set_slot(0, depth_word(FUNC_ALWAYS, 1, 0), face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF),
             face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF));
    set_slot(1, depth_word(FUNC_ALWAYS, 0, 0), face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF),
             face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF));
    set_slot(2, depth_word(FUNC_LESS, 1, 0), face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF),
             face_word(FUNC_ALWAYS, OP_KEEP, OP_KEEP, OP_KEEP, 8'hFF, 8'hFF));

    // FLUSH and INVALIDATE, of a dirty and a clean tile, under a quad every 9 cycles from the
    // write or from 6 cycles after it, and under a quad every cycle
    for (int n = 0; n < 12; n++)
      command_under_stream(n % 2 == 1, n % 4 < 2, n < 8 ? 9 : 1, n < 4 ? 0 : 6, 32'h3400 + 16 * n + n % 4);

    phase("command stream final flush");
    flush_and_check();
  endtask

  // One quad makes the tile cached, dirty through slot 0 or clean through slot 1. From delay
  // cycles after the CONTROL write completes, pipe 0 offers a quad of the tile every gap
  // cycles, in Morton order with full coverage. Under FLUSH every second quad is depth-tested
  // through slot 2, so a refill that missed the write-back changes its result.
  task automatic command_under_stream(bit invalidating, bit dirty, int unsigned gap, int unsigned delay,
                                      int unsigned tile);
    string command = invalidating ? "INVALIDATE" : "FLUSH";
    logic [31:0] status;
    bit streaming;
    bit busy;
    int unsigned start;
    int unsigned took;
    int unsigned sent;
    logic [31:0] misses_before;
    logic [31:0] misses_after;

    phase($sformatf("%s of %s tile %0d (bank %0d) with a quad of it every %0d cycles from cycle %0d", command,
                    dirty ? "a dirty" : "a clean", tile, tile % 4, gap, delay));
    invalidate();
    pipes.pending[0].push_back(stimulus.quad(tile, 0, 4'hF, dirty ? 0 : 1, 0));
    wait_idle();
    reg_read(ADDR_COUNTERS + 12'(16 * (tile % 4) + 4), misses_before);
    cycles(20);

    reg_write(ADDR_CONTROL, invalidating ? 32'h2 : 32'h1);
    start = cycle;
    streaming = 1;
    sent = 0;
    fork
      begin
        cycles(delay);
        while (streaming) begin
          if (gap > 1 || pipes.pending[0].size() == 0) begin
            pipes.pending[0].push_back(stimulus.quad(tile, sent % 16, 4'hF, !invalidating && sent % 2 == 1 ? 2 : 0, 0));
            sent++;
          end
          cycles(gap);
        end
      end
      begin
        busy = 1;
        while (busy && cycle - start < COMMAND_LIMIT) begin
          reg_read(ADDR_STATUS, status);
          busy = status[0];
        end
        took = cycle - start;
        if (busy)
          fail($sformatf("STATUS.BUSY still 1 %0d cycles after the %s write completed, with a quad of tile %0d every %0d cycles from cycle %0d",
                         took, command, tile, gap, delay));
        $display("%s ended %0d cycles after its write, with %0d quads of tile %0d offered", command, took, sent, tile);

        // the tile is evicted, so the quads that follow refill it
        cycles(200);
        streaming = 0;
      end
    join
    wait_idle();
    reg_read(ADDR_COUNTERS + 12'(16 * (tile % 4) + 4), misses_after);
    if (misses_after == misses_before)
      fail($sformatf("no quad of tile %0d missed after the %s, which must drop it", tile, command));

    // the model cannot tell which of an invalidated tile's updates were dropped
    if (invalidating)
      invalidate();
    else
      flush_and_check();
  endtask

  // Pipe 0 stays in tile A of bank 2, which is legal overdraw, while other pipes bring quads of
  // other tiles of the bank.
  task automatic test_run_limit();
    int unsigned tiles [4];
    int unsigned earlier;
    int unsigned offered;
    int unsigned total;
    int unsigned share_start [4];

    // Slot 1 tests the stencil, so each result waits for both planes, and no fill of the bank
    // is left to take its SRAMs while the stream is measured.
    phase("run limit set-up");
    default_configuration();
    for (int p = 0; p < 4; p++) begin
      tiles[p] = 32'h3800 + 4 * p + 2;
      pipes.pending[p].push_back(stimulus.quad(tiles[p], 0, 4'hF, 1, 0));
    end
    wait_idle();
    cycles(20);

    // hits of one pipe alone run at one quad a cycle in Morton order
    phase("pipe 0 alone streams tile A of bank 2");
    pipes.hold[0] = 1;
    for (int n = 0; n < 16 * 16; n++)
      pipes.pending[0].push_back(stimulus.quad(tiles[0], n % 16, 4'hF, n % 4, random.chance(50)));
    @(negedge clk);
    pipes.hold[0] = 0;
    cycles(16);
    earlier = pipes.pipe_bank_accepted[0][2];
    cycles(32);
    if (pipes.pipe_bank_accepted[0][2] - earlier != 32)
      fail($sformatf("pipe 0 alone had %0d quads of one tile of bank 2 accepted in 32 cycles; hits run at one a cycle",
                     pipes.pipe_bank_accepted[0][2] - earlier));

    phase("pipe 1 offers one quad of tile B while pipe 0 streams tile A");
    pipes.pending[1].push_back(stimulus.quad(tiles[1], 5, 4'hF, 1, 0));
    offered = cycle;
    while (!pipes.pipe_idle(1) && cycle - offered < RUN_RESULT_LIMIT)
      @(negedge clk);
    if (!pipes.pipe_idle(1))
      fail($sformatf("pipe 1's quad of tile %0d (bank 2) has no result %0d cycles after it was offered, while pipe 0 streams tile %0d",
                     tiles[1], cycle - offered, tiles[0]));
    $display("pipe 1's quad returned %0d cycles after it was offered", cycle - offered);
    if (pipes.pending[0].size() == 0)
      fail("pipe 0's stream ended before pipe 1's quad returned, so the bank was not contended");
    wait_idle();

    // every pipe stays in its own tile of bank 2, and each gets a fair part of the bank
    phase("four pipes, each in its own tile of bank 2");
    for (int p = 0; p < 4; p++) begin
      pipes.hold[p] = 1;
      for (int n = 0; n < 16 * 12; n++)
        pipes.pending[p].push_back(stimulus.quad(tiles[p], n % 16, 4'hF, n % 4, random.chance(50)));
    end
    @(negedge clk);
    for (int p = 0; p < 4; p++)
      pipes.hold[p] = 0;
    cycles(16);
    for (int p = 0; p < 4; p++)
      share_start[p] = pipes.pipe_bank_accepted[p][2];
    cycles(256);
    total = 0;
    for (int p = 0; p < 4; p++)
      total += pipes.pipe_bank_accepted[p][2] - share_start[p];
    for (int p = 0; p < 4; p++)
      if (8 * (pipes.pipe_bank_accepted[p][2] - share_start[p]) < total)
        fail($sformatf("bank 2 took %0d of %0d quads from pipe %0d while four pipes each stayed in one tile of it",
                       pipes.pipe_bank_accepted[p][2] - share_start[p], total, p));
    $display("bank 2 shared by four pipes in one tile each: %0d quads in 256 cycles", total);
    wait_idle();

    phase("run limit flush");
    flush_and_check();
  endtask

  // rst_n alone falls at steps of 0.4 ns from the edge that ends a read's address phase and
  // is held for ten clk cycles; the read ends with ERROR or with the value of ID
  task automatic test_cut_read();
    logic [31:0] rdata;
    bit error;
    bit dropped;
    int unsigned errors_seen;
    int unsigned values_seen;

    phase("read of ID cut by rst_n");
    errors_seen = 0;
    values_seen = 0;
    for (int step = 0; step <= 35; step++) begin
      real delay = 2.0 + 0.4 * step;
      @(posedge hclk);
      fork
        ahb_transfer(0, ADDR_ID, 3'd2, 0, HTRANS_NONSEQ, rdata, error, dropped);
        begin
          @(posedge hclk);
          #(delay);
          rst_n = 0;
          repeat (10) @(posedge clk);
          @(negedge clk);
          rst_n = 1;
        end
      join
      if (dropped)
        fail("a read of ID was dropped while hreset_n was high");
      if (!error && rdata !== ID_VALUE)
        fail($sformatf("a read of ID cut by rst_n %0.1f ns after its address phase ended OKAY with %h", delay, rdata));
      if (error)
        errors_seen++;
      else
        values_seen++;
      repeat (8) @(posedge hclk);
    end
    $display("reads of ID cut by rst_n: %0d ended with ERROR, %0d with its value", errors_seen, values_seen);
    if (errors_seen == 0 || values_seen == 0)
      fail("the fall of rst_n did not sweep from reads that end with ERROR to reads that end OKAY");

    phase("traffic after reads cut by rst_n");
    reg_check(ADDR_ID);
    default_configuration();
    stimulus.make_pool(32'h3C00, 4);
    stimulus.traffic(40, 4, 10);
    wait_idle();
    flush_and_check();
  endtask
