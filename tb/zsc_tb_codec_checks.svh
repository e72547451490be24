  localparam int unsigned ACK_WAIT_LIMIT = 40000;

  // Acknowledgements come 150 to 250 cycles late, so the tile-state lines and the last writes of a
  // FLUSH trail its writebacks by a long way. A codec that reports the command done before then
  // leaves writes unacknowledged, or tile states unwritten, when BUSY reads 0.
  task automatic test_command_acks();
    int unsigned ack_low = l2.ack_latency_low;
    int unsigned ack_high = l2.ack_latency_high;
    logic [31:0] status;
    bit busy;
    int unsigned start;
    int unsigned count;
    int unsigned tile;
    string fault;

    phase("command acknowledgements set-up");
    default_configuration();
    l2.ack_latency_low = 150;
    l2.ack_latency_high = 250;

    // tiles of one round lie in distinct tile-state lines
    for (int round = 0; round < 4; round++) begin
      count = 2 + 3 * round;
      phase($sformatf("FLUSH of %0d dirty tiles a bank, acknowledgements 150 to 250 cycles late", count));
      for (int n = 0; n < count; n++)
        for (int b = 0; b < 4; b++) begin
          tile = 32'h5000 + 32'h100 * round + 8 * n + b;
          stimulus.store_cleared(tile);
          pipes.pending[b].push_back(stimulus.quad(tile, random.below(16), 4'hF, n % 2, 0));
        end
      wait_idle();

      reg_write(ADDR_CONTROL, 32'h1);
      start = cycle;
      busy = 1;
      while (busy && cycle - start < ACK_WAIT_LIMIT) begin
        reg_read(ADDR_STATUS, status);
        busy = status[0];
      end
      if (busy)
        fail($sformatf("time-out: STATUS.BUSY still 1 %0d cycles after the FLUSH write completed", cycle - start));
      if (l2.unacked_writes() != 0)
        fail($sformatf("STATUS.BUSY read 0 %0d cycles after the FLUSH write with %0d L2 writes unacknowledged; BUSY stays 1 until the command's last L2 write is acknowledged",
                       cycle - start, l2.unacked_writes()));
      fault = model.check_l2();
      if (fault != "")
        fail($sformatf("when STATUS.BUSY read 0 after a flush, %s", fault));
      $display("FLUSH of %0d tiles a bank ended %0d cycles after its write", count, cycle - start);
    end

    l2.ack_latency_low = ack_low;
    l2.ack_latency_high = ack_high;
  endtask

  // In round r, bank b's tiles 0x8000 + 0x40 r + 512 (4 k + b) + b share one tile-state group, so
  // each tile's depth state lies in its own line of one index of the codec's tile-state cache (0, 8
  // and 16 in the three rounds), and the four banks' tiles lie in distinct lines. A FLUSH's updates
  // then evict one dirty line after another while L2 gives no write credit, so an evicted line's
  // write waits, and the next update at that index meets it. Meanwhile fresh tiles are filled,
  // whose tile-state lookups miss at other indexes on clean lines that quads without a passing
  // pixel left there. Every state write must reach L2 once the credits come back.
  task automatic test_starved_flush();
    int unsigned tile;
    int unsigned group;
    quad_t q;
    string fault;

    phase("starved flush set-up");
    default_configuration();
    for (int round = 0; round < 3; round++) begin
      phase($sformatf("round %0d: depth written in eight tiles a bank that share a tile-state index", round));
      for (int k = 0; k < 8; k++)
        for (int b = 0; b < 4; b++) begin
          tile = 32'h8000 + 32'h40 * round + 512 * (4 * k + b) + b;
          stimulus.store_cleared(tile);
          // slot 3 writes depth whatever it holds, so the tile's depth state leaves cleared
          for (int pos = 0; pos < 4; pos++)
            pipes.pending[(b + k) % 4].push_back(stimulus.quad(tile, 4 * pos + random.below(4), 4'hF, 3, 0));
        end
      // slot 0 passes only depths less than the stored one, here the clear value 1.0, so these
      // tiles stay clean
      for (int n = 0; n < 8; n++) begin
        group = 24 + 8 * round + n;
        for (int b = 0; b < 4; b++) begin
          tile = 32'hE000 + 8 * group + b;
          stimulus.store_cleared(tile);
          q = stimulus.quad(tile, random.below(16), 4'hF, 0, 0);
          q.depth = {4{32'h3F80_0000}};
          pipes.pending[b].push_back(q);
        end
      end
      wait_idle();

      phase($sformatf("round %0d: FLUSH with write credits starved, fills of fresh tiles", round));
      l2.starve_write_credits = 1;
      reg_write(ADDR_CONTROL, 32'h1);
      for (int n = 0; n < 8; n++) begin
        cycles(60);
        group = 24 + 8 * round + n;
        for (int b = 0; b < 4; b++) begin
          tile = 32'hC000 + 8 * group + b;
          stimulus.store_cleared(tile);
          pipes.pending[b].push_back(stimulus.quad(tile, random.below(16), 4'hF, 0, 0));
        end
      end
      cycles(100);
      l2.starve_write_credits = 0;
      wait_not_busy();
      wait_idle();

      phase($sformatf("round %0d: flush after the starved one", round));
      reg_write(ADDR_CONTROL, 32'h1);
      wait_not_busy();
      fault = model.check_l2();
      if (fault != "")
        fail($sformatf("after a flush whose writes waited for credits while fresh tiles were filled, %s", fault));
    end
    $display("write credits starved for %0d cycles with writes owed", l2.starved_write_cycles);
  endtask
