`timescale 1ns/1ps

`define EXPECT_KNOWN(signal) if ($isunknown(signal)) unknown(`"signal`", $sformatf("%b", signal));

module zsc_xcheck_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real HCLK_PHASE_NS = 0.37;
  localparam real INPUT_DELAY_NS = 0.2;
  localparam real AHB_INPUT_DELAY_NS = 0.4;
  localparam int RESET_CYCLES = 24;
  localparam int RESET_SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;
  localparam int TILES = 160;
  localparam int L2_CREDITS = 8;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hreset_n;

  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic [3:0] quad_valid;
  logic [3:0] quad_ready;
  logic [79:0] quad_tile;
  logic [15:0] quad_pos;
  logic [15:0] quad_mask;
  logic [511:0] quad_depth;
  logic [31:0] quad_sref;
  logic [7:0] quad_state;
  logic [3:0] quad_face;
  logic [31:0] quad_tag;
  logic [3:0] result_valid;
  logic [31:0] result_tag;
  logic [15:0] result_mask;
  logic l2_rreq_valid;
  logic [31:0] l2_rreq_addr;
  logic [5:0] l2_rreq_id;
  logic l2_rreq_credit;
  logic l2_rdata_valid;
  logic [5:0] l2_rdata_id;
  logic [511:0] l2_rdata;
  logic l2_wreq_valid;
  logic [31:0] l2_wreq_addr;
  logic [63:0] l2_wreq_strb;
  logic [511:0] l2_wreq_data;
  logic l2_wreq_credit;
  logic l2_wack_valid;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  zsc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hreset_n(hreset_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_tile(quad_tile),
    .quad_pos(quad_pos),
    .quad_mask(quad_mask),
    .quad_depth(quad_depth),
    .quad_sref(quad_sref),
    .quad_state(quad_state),
    .quad_face(quad_face),
    .quad_tag(quad_tag),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_mask(result_mask),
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
    .l2_wack_valid(l2_wack_valid),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE_NS);
    forever #(HCLK_PERIOD_NS / 2) hclk = ~hclk;
  end

  // the bench's own random sequence, so that both clocks' processes repeat exactly
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // unknown outputs
  bit checking;
  string phase;
  int unsigned phase_cycle;
  int unsigned checked_cycles;
  int unsigned unknowns;
  int unsigned unknown_cycles [string];

  // first unknown value of each signal
  function automatic void unknown(string name, string value);
    unknowns++;
    if (!unknown_cycles.exists(name))
      $display("unknown: %s = %s %s, cycle %0d", name, value, phase, phase_cycle);
    unknown_cycles[name]++;
  endfunction

  // Outputs are sampled on the falling edge of clk, which never meets an edge of hclk. The
  // partitions' outputs are read on the top's nets that carry them, while every input is driven
  // at the top's ports.
  always @(negedge clk) begin
    phase_cycle++;
    if (checking) begin
      // top ports
      `EXPECT_KNOWN(quad_ready)
      `EXPECT_KNOWN(result_valid)
      `EXPECT_KNOWN(l2_rreq_valid)
      `EXPECT_KNOWN(l2_wreq_valid)
      `EXPECT_KNOWN(ahb_hreadyout)
      `EXPECT_KNOWN(ahb_hresp)
      `EXPECT_KNOWN(scan_out)

      // bank outputs
      `EXPECT_KNOWN(dut.xq_credit)
      `EXPECT_KNOWN(dut.res_valid)
      `EXPECT_KNOWN(dut.frq_valid)
      `EXPECT_KNOWN(dut.wb_req)
      `EXPECT_KNOWN(dut.wb_valid)
      `EXPECT_KNOWN(dut.sb_park_valid)
      `EXPECT_KNOWN(dut.sb_present_valid)
      `EXPECT_KNOWN(dut.sb_evict_valid)
      `EXPECT_KNOWN(dut.evt_hit)
      `EXPECT_KNOWN(dut.evt_miss)
      `EXPECT_KNOWN(dut.evt_wait_full)

      // codec outputs
      `EXPECT_KNOWN(dut.codec_frq_credit)
      `EXPECT_KNOWN(dut.codec_wb_credit)
      `EXPECT_KNOWN(dut.codec_wb_ack)
      `EXPECT_KNOWN(dut.codec_fill_valid)

      // bank and codec busy
      `EXPECT_KNOWN(dut.cfg_busy)
      checked_cycles++;
    end
  end

  function automatic void start_phase(string name);
    phase = name;
    phase_cycle = 0;
    $display("%s", name);
  endfunction

  // quads on every pipe, offered in reset too, each held until the block takes it
  int unsigned quads_accepted;
  int unsigned results;

  task automatic new_quad(int p);
    logic [31:0] word;
    word = next_random();
    quad_tile[20*p +: 20] = 20'h0_1000 + 20'(word % TILES);
    quad_pos[4*p +: 4] = word[11:8];
    quad_mask[4*p +: 4] = word[15:12] | 4'(word[16]);
    for (int i = 0; i < 4; i++)
      quad_depth[128*p + 32*i +: 32] = 32'h3F00_0000 | (next_random() & 32'h00FF_FFFF);
    quad_sref[8*p +: 8] = word[24:17];
    quad_state[2*p +: 2] = word[26:25];
    quad_face[p] = word[27];
    quad_tag[8*p +: 8] = quad_tag[8*p +: 8] + 8'd1;
  endtask

  always @(posedge clk) begin
    logic [3:0] taken;
    for (int p = 0; p < 4; p++) begin
      taken[p] = quad_valid[p] && quad_ready[p] === 1'b1;
      if (taken[p])
        quads_accepted++;
      if (result_valid[p] === 1'b1)
        results++;
    end
    #(INPUT_DELAY_NS);
    for (int p = 0; p < 4; p++)
      if (!quad_valid[p] || taken[p]) begin
        quad_valid[p] = 1'b1;
        new_quad(p);
      end
  end

  // L2 slice: credits from the fourth cycle after rst_n rises, reads returned out of order
  // after 2 to 17 cycles, writes acknowledged in order after 3 to 18 cycles
  typedef struct {
    logic [5:0] id;
    int unsigned due;
  } read_t;

  read_t reads [$];
  int unsigned ack_due [$];
  int unsigned read_credit_due [$];
  int unsigned write_credit_due [$];
  int unsigned initial_credits;
  int unsigned cycles_since_reset;
  int unsigned l2_cycle;
  int unsigned l2_reads;
  int unsigned l2_writes;

  always @(posedge clk) begin
    bit read_taken;
    bit write_taken;
    l2_cycle++;
    read_taken = rst_n && l2_rreq_valid === 1'b1;
    write_taken = rst_n && l2_wreq_valid === 1'b1;
    if (read_taken) begin
      reads.push_back('{id: l2_rreq_id, due: l2_cycle + 2 + next_random() % 16});
      read_credit_due.push_back(l2_cycle + 1 + next_random() % 4);
      l2_reads++;
    end
    if (write_taken) begin
      ack_due.push_back((ack_due.size() > 0 ? ack_due[$] : l2_cycle) + 3 + next_random() % 16);
      write_credit_due.push_back(l2_cycle + 1 + next_random() % 4);
      l2_writes++;
    end
    #(INPUT_DELAY_NS);
    l2_rreq_credit = 1'b0;
    l2_wreq_credit = 1'b0;
    l2_rdata_valid = 1'b0;
    l2_wack_valid = 1'b0;
    if (!rst_n) begin
      reads.delete();
      ack_due.delete();
      read_credit_due.delete();
      write_credit_due.delete();
      initial_credits = L2_CREDITS;
      cycles_since_reset = 0;
    end else begin
      cycles_since_reset++;
      if (cycles_since_reset >= 4 && initial_credits > 0) begin
        l2_rreq_credit = 1'b1;
        l2_wreq_credit = 1'b1;
        initial_credits--;
      end else begin
        if (read_credit_due.size() > 0 && read_credit_due[0] <= l2_cycle) begin
          void'(read_credit_due.pop_front());
          l2_rreq_credit = 1'b1;
        end
        if (write_credit_due.size() > 0 && write_credit_due[0] <= l2_cycle) begin
          void'(write_credit_due.pop_front());
          l2_wreq_credit = 1'b1;
        end
      end
      for (int n = 0; n < reads.size(); n++) begin
        if (reads[n].due <= l2_cycle) begin
          l2_rdata_valid = 1'b1;
          l2_rdata_id = reads[n].id;
          for (int w = 0; w < 16; w++)
            l2_rdata[32*w +: 32] = next_random();
          reads.delete(n);
          break;
        end
      end
      if (ack_due.size() > 0 && ack_due[0] <= l2_cycle) begin
        void'(ack_due.pop_front());
        l2_wack_valid = 1'b1;
      end
    end
  end

  // AHB-Lite master; call right after a rising hclk edge. A transfer ends on hreadyout, on a
  // fabric reset, or after 3000 cycles, since an unknown hreadyout would never end it.
  int unsigned ahb_transfers;
  bit ahb_busy;

  task automatic ahb_access(bit write, logic [11:0] addr, logic [31:0] data);
    int unsigned waited = 0;
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1'b1;
    #(AHB_INPUT_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #(AHB_INPUT_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && hreset_n === 1'b1 && waited < 3000);
    ahb_transfers++;
    ahb_busy = 1'b0;
  endtask

  // bases, clear values and four draw-state slots with random functions and operations
  task automatic configure();
    logic [31:0] word;
    @(posedge hclk);
    ahb_access(1, 12'h010, 32'h1000_0000);
    ahb_access(1, 12'h014, 32'h2000_0000);
    ahb_access(1, 12'h018, 32'h3000_0000);
    ahb_access(1, 12'h01C, 32'h3F80_0000);
    for (int r = 0; r < 12; r++) begin
      word = next_random();
      ahb_access(1, 12'h040 + 12'(16 * (r / 3) + 4 * (r % 3)), r % 3 == 0 ? {27'b0, 2'b11, word[2:0]} : word);
    end
  endtask

  // register reads and a flush now and then, while hreset_n is high
  bit ahb_traffic;

  initial begin
    wait (ahb_traffic);
    forever begin
      @(posedge hclk);
      if (ahb_traffic && hreset_n === 1'b1) begin
        case (next_random() % 4)
          0: ahb_access(0, 12'h008, 0);
          1: ahb_access(0, 12'h100 + 12'(16 * (next_random() % 4)), 0);
          2: ahb_access(1, 12'h004, 32'h1);
          default: ahb_access(0, 12'h000, 0);
        endcase
        repeat (20 + next_random() % 40) @(posedge hclk);
      end
    end
  end

  initial begin
    rst_n = 1'b0;
    hreset_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    quad_valid = '0;
    quad_tile = '0;
    quad_pos = '0;
    quad_mask = '0;
    quad_depth = '0;
    quad_sref = '0;
    quad_state = '0;
    quad_face = '0;
    quad_tag = '0;
    l2_rreq_credit = 1'b0;
    l2_rdata_valid = 1'b0;
    l2_rdata_id = '0;
    l2_rdata = '0;
    l2_wreq_credit = 1'b0;
    l2_wack_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_traffic = 1'b0;
    ahb_busy = 1'b0;
    checking = 1'b0;
    checked_cycles = 0;
    unknowns = 0;

    // Both resets are low from the start, with quads offered on every pipe. The check starts
    // once they have been low for eight cycles of their own clocks, and runs to the end.
    start_phase("in the first reset");
    repeat (RESET_SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - RESET_SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    hreset_n = 1'b1;
    start_phase("after the first reset");
    configure();
    ahb_traffic = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);

    // rst_n alone, between clk edges, with L2 requests outstanding
    for (int n = 0; n < 2000 && reads.size() + ack_due.size() == 0; n++)
      @(posedge clk);
    #(0.3 * CLK_PERIOD_NS);
    start_phase($sformatf("in a core reset that fell with %0d L2 reads and %0d writes outstanding", reads.size(),
                          ack_due.size()));
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    start_phase("after the core reset");
    repeat (2) @(posedge hclk);
    ahb_traffic = 1'b0;
    repeat (40) @(posedge hclk);
    configure();
    ahb_traffic = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);

    // hreset_n alone, after the first wait state of a draw-state write
    ahb_traffic = 1'b0;
    repeat (80) @(posedge hclk);
    while (ahb_busy)
      @(posedge hclk);
    fork
      ahb_access(1, 12'h074, next_random());
      begin
        repeat (2) @(posedge hclk);
        #0.7;
        start_phase($sformatf("in a fabric reset that fell with hreadyout %b", ahb_hreadyout));
        hreset_n = 1'b0;
      end
    join
    repeat (12) @(posedge hclk);
    #0.2;
    hreset_n = 1'b1;
    start_phase("after the fabric reset");
    ahb_traffic = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("%0d clk cycles checked: %0d quads taken, %0d results, %0d L2 reads, %0d L2 writes, %0d AHB-Lite transfers, %0d unknown values",
             checked_cycles, quads_accepted, results, l2_reads, l2_writes, ahb_transfers, unknowns);
    foreach (unknown_cycles[name])
      $display("%s: unknown in %0d cycles", name, unknown_cycles[name]);
    if (unknowns > 0) begin
      $display("XCHECK FAIL");
      $error("%0d unknown control output values", unknowns);
    end else if (quads_accepted < 1000 || l2_reads == 0 || l2_writes == 0) begin
      $display("XCHECK FAIL");
      $error("too little traffic to judge");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
