module zsc_codec_staging
  import zsc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // staging srams
  output logic [2:0] ram_ce,
  output logic [2:0] ram_we,
  output logic [2:0][5:0] ram_addr,
  output logic [2:0][BEAT_W-1:0] ram_wdata,
  input  logic [2:0][BEAT_W-1:0] ram_rdata,

  // l2 read data
  input  logic write_valid,
  input  logic [4:0] write_row,
  input  logic [511:0] write_data,

  // expander
  input  logic read_valid,
  input  logic [4:0] read_row,
  input  logic read_half,
  output logic [BEAT_W-1:0] read_data
);

  // a line takes the two srams that the expander does not read in its
  // arrival cycle, so read data never waits; skip_q remembers which one it left out
  logic [1:0] skip_q [32];
  logic [1:0] read_sram;
  logic [1:0] read_select_q;
  logic [1:0] write_skip;
  logic [1:0] low_sram;

  function automatic logic [1:0] next_sram(input logic [1:0] sram, input logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(sram) + 3'(step);
    return sum >= 3'd3 ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  assign read_sram = next_sram(skip_q[read_row], read_half ? 2'd2 : 2'd1);
  assign write_skip = read_valid ? read_sram : 2'd2;
  assign low_sram = next_sram(write_skip, 2'd1);

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      ram_we[s] = write_valid && write_skip != 2'(s);
      ram_ce[s] = ram_we[s] || (read_valid && read_sram == 2'(s));
      ram_addr[s] = ram_we[s] ? {1'b0, write_row} : {1'b0, read_row};
      ram_wdata[s] = low_sram == 2'(s) ? write_data[255:0] : write_data[511:256];
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      skip_q[write_row] <= write_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select_q <= '0;
    end else if (read_valid) begin
      read_select_q <= read_sram;
    end
  end

  always_comb begin
    case (read_select_q)
      2'd0: read_data = ram_rdata[0];
      2'd1: read_data = ram_rdata[1];
      default: read_data = ram_rdata[2];
    endcase
  end

endmodule
