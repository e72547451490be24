`timescale 1ns/1ps

`define EXPECT_KNOWN(signal) if ($isunknown(signal)) unknown(`"signal`", $sformatf("%b", signal));

module zsc_xcheck_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real HCLK_PHASE_NS = 0.37;
  localparam int RESET_CYCLES = 24;
  localparam int RESET_SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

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

  // unknown outputs
  bit checking;
  bit in_reset;
  int unsigned cycle;
  int unsigned unknowns;
  int unsigned unknown_cycles [string];

  // first unknown value of each signal
  function automatic void unknown(string name, string value);
    unknowns++;
    if (!unknown_cycles.exists(name))
      $display("unknown: %s = %s %s", name, value, in_reset ? "in reset" : $sformatf("%0d cycles after reset", cycle));
    unknown_cycles[name]++;
  endfunction

  // Outputs are sampled on the falling edge of clk, which never meets an edge of hclk. The
  // partitions' outputs are read on the top's nets that carry them, while every input is driven
  // at the top's ports.
  always @(negedge clk) begin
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
      cycle++;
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
    ahb_hready = 1'b1;
    checking = 1'b0;
    cycle = 0;
    unknowns = 0;

    // Both resets have been low for eight cycles of their own clocks before the check starts.
    in_reset = 1'b1;
    repeat (RESET_SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - RESET_SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    hreset_n = 1'b1;
    in_reset = 1'b0;
    cycle = 0;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("%0d cycles checked in reset and %0d after, %0d unknown values", RESET_CYCLES - RESET_SETTLE_CYCLES, cycle,
             unknowns);
    foreach (unknown_cycles[name])
      $display("%s: unknown in %0d cycles", name, unknown_cycles[name]);
    if (unknowns > 0) begin
      $display("XCHECK FAIL");
      $error("%0d unknown control output values", unknowns);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
