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
