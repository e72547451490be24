module zsc_scan_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int PATTERN = 256;
  localparam int MAX_CYCLES = 20000;

  logic clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;

  // every other input floats; with scan_en at 1 only SI reaches a flop
  `SCAN_LEVEL dut (
`ifdef SCAN_FABRIC_CLOCK
    .hclk(clk),
    .hreset_n(1'b1),
`endif
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // expected chains
  int length [WIDTH];
  bit inverting [WIDTH];
  bit listed [WIDTH];
  int cycles;

  // shifted and seen bits, one row a cycle
  bit driven [MAX_CYCLES][WIDTH];
  logic seen [MAX_CYCLES][WIDTH];

  int errors = 0;

  function automatic bit next_bit(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  task automatic fail(string message);
    $display("error: %s", message);
    errors++;
  endtask

  task automatic read_chains(string path);
    int file;
    int line_number = 0;
    int current = -1;
    int positions = 0;
    string line;
    int index;
    int flops;
    int inverts;
    int position;
    string clock_name;
    string in_name;
    string out_name;
    string flop;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("can't read the chain file %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0) continue;
      if ($sscanf(line, "chain %d clock %s in %s out %s flops %d inverting %d",
                  index, clock_name, in_name, out_name, flops, inverts) == 6) begin
        if (current >= 0 && positions != length[current]) begin
          fail($sformatf("chain %0d lists %0d flops, its header %0d", current, positions, length[current]));
        end
        if (index < 0 || index >= WIDTH) begin
          fail($sformatf("%s:%0d: chain %0d is beyond scan_in[%0d:0]", path, line_number, index, WIDTH - 1));
          current = -1;
          continue;
        end
        if (listed[index]) fail($sformatf("%s:%0d: chain %0d listed twice", path, line_number, index));
        if (in_name != $sformatf("scan_in[%0d]", index) || out_name != $sformatf("scan_out[%0d]", index)) begin
          fail($sformatf("%s:%0d: chain %0d runs from %s to %s", path, line_number, index, in_name, out_name));
        end
        if (flops < 1 || inverts < 0 || inverts > 1) begin
          fail($sformatf("%s:%0d: chain %0d has %0d flops, inverting %0d", path, line_number, index, flops, inverts));
        end
        listed[index] = 1'b1;
        length[index] = flops;
        inverting[index] = inverts[0] & flops[0];
        current = index;
        positions = 0;
      end else if ($sscanf(line, "%d %s", position, flop) == 2 && current >= 0 && position == positions) begin
        positions++;
      end else begin
        fail($sformatf("%s:%0d: unparsed line: %s", path, line_number, line));
      end
    end
    $fclose(file);
    if (current >= 0 && positions != length[current]) begin
      fail($sformatf("chain %0d lists %0d flops, its header %0d", current, positions, length[current]));
    end
  endtask

  // delay and sense at which a scan_in bit's pattern shows at an output
  function automatic string diagnose(int chain);
    for (int source = 0; source < WIDTH; source++) begin
      for (int delay = 1; delay + PATTERN <= cycles; delay++) begin
        for (int sense = 0; sense < 2; sense++) begin
          bit match = 1'b1;
          for (int cycle = delay; cycle < cycles && match; cycle++) begin
            if (seen[cycle][chain] !== (driven[cycle - delay][source] ^ sense[0])) match = 1'b0;
          end
          if (match && sense == 1) return $sformatf("it shows scan_in[%0d] inverted after %0d cycles", source, delay);
          if (match) return $sformatf("it shows scan_in[%0d] after %0d cycles", source, delay);
        end
      end
    end
    return "no scan_in pattern shows at it";
  endfunction

  initial begin
    string chains;
    int unsigned state [WIDTH];
    automatic int longest = 0;
    int mismatches;

    if (!$value$plusargs("chains=%s", chains)) begin
      $fatal(1, "no +chains=FILE");
    end
    read_chains(chains);

    for (int chain = 0; chain < WIDTH; chain++) begin
      if (!listed[chain]) fail($sformatf("no chain %0d for scan_in[%0d]", chain, chain));
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h85ebca6b) ^ 32'h1;
    end
    cycles = longest + PATTERN;
    if (cycles > MAX_CYCLES) fail($sformatf("%0d cycles are needed, the bench holds %0d", cycles, MAX_CYCLES));
    if (errors != 0) $fatal(1, "SCAN FAIL");

    // shift: a new bit on each falling edge, the outputs read just before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        seen[cycle][chain] = scan_out[chain];
        driven[cycle][chain] = next_bit(state[chain]);
        scan_in[chain] = driven[cycle][chain];
      end
    end

    // each output shows its input's bits a chain length later
    for (int chain = 0; chain < WIDTH; chain++) begin
      mismatches = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== (driven[cycle - length[chain]][chain] ^ inverting[chain])) mismatches++;
      end
      if (mismatches == 0 && inverting[chain]) begin
        $display("chain %0d: %0d flops, %0d bits shifted through, inverted", chain, length[chain], cycles - length[chain]);
      end else if (mismatches == 0) begin
        $display("chain %0d: %0d flops, %0d bits shifted through", chain, length[chain], cycles - length[chain]);
      end else begin
        fail($sformatf("chain %0d: %0d of %0d bits wrong at scan_out[%0d] after %0d flops; %s", chain, mismatches,
                       cycles - length[chain], chain, length[chain], diagnose(chain)));
      end
    end

    if (errors != 0) $fatal(1, "SCAN FAIL");
    $display("SCAN PASS");
    $finish;
  end

endmodule
