  // park messages seen at the bank pins
  bit park_watch;
  logic [BTILE_W-1:0] park_tiles [4][$];

  // The top does not read a park message's tile, so the test watches the bank pins
  // themselves. Sampled on the falling edge, away from the pin registers' updates.
  always @(negedge clk) begin
    if (park_watch && rst_n === 1'b1) begin
      if (dut.u_bank0.sb_park_valid !== 1'b0)
        park_tiles[0].push_back(dut.u_bank0.sb_park_tile);
      if (dut.u_bank1.sb_park_valid !== 1'b0)
        park_tiles[1].push_back(dut.u_bank1.sb_park_tile);
      if (dut.u_bank2.sb_park_valid !== 1'b0)
        park_tiles[2].push_back(dut.u_bank2.sb_park_tile);
      if (dut.u_bank3.sb_park_valid !== 1'b0)
        park_tiles[3].push_back(dut.u_bank3.sb_park_tile);
    end
  end

  task automatic expect_parks(int unsigned bank, int unsigned tiles [$]);
    if (park_tiles[bank].size() != tiles.size()) begin
      fail($sformatf("bank %0d sent %0d park messages for %0d quads of new tiles; each of them parks once", bank,
                     park_tiles[bank].size(), tiles.size()));
      return;
    end
    foreach (tiles[n])
      if (park_tiles[bank][n] !== BTILE_W'(tiles[n] >> 2))
        fail($sformatf("park message %0d of bank %0d carries tile %h; the quad that parked has tile %h (quad_tile %h)",
                       n, bank, park_tiles[bank][n], BTILE_W'(tiles[n] >> 2), 20'(tiles[n])));
    park_tiles[bank].delete();
  endtask

  // Every bank takes a miss into an empty stage T, then a hit and two misses back to back.
  // Slot 1 enables the stencil, so a tile is present in both planes by the time its first
  // quad returns, under either release term, and the hit cannot park.
  task automatic test_park_message();
    int unsigned first;
    int unsigned second;
    int unsigned third;

    // tiles cached by an earlier test of the run leave with the flush
    phase("park message set-up");
    default_configuration();
    flush_and_check();
    for (int b = 0; b < 4; b++)
      park_tiles[b].delete();
    park_watch = 1;

    for (int b = 0; b < 4; b++) begin
      first = 32'h5A00 + b;
      second = first + 4;
      third = first + 8;

      phase($sformatf("bank %0d: one miss into an empty stage T", b));
      pipes.pending[b].push_back(stimulus.quad(first, 0, 4'hF, 1, 0));
      wait_idle();
      cycles(4);
      expect_parks(b, '{first});

      phase($sformatf("bank %0d: a hit, then two misses behind it", b));
      pipes.pending[b].push_back(stimulus.quad(first, 1, 4'hF, 1, 0));
      pipes.pending[b].push_back(stimulus.quad(second, 0, 4'hF, 1, 1));
      pipes.pending[b].push_back(stimulus.quad(third, 0, 4'hF, 1, 0));
      wait_idle();
      cycles(4);
      expect_parks(b, '{second, third});
    end
    park_watch = 0;

    phase("park message flush");
    flush_and_check();
  endtask
